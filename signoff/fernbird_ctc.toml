# fernbird_ctc, the top level
include = "signoff/fernbird_ctc.limits.toml"
design = "designs/fernbird_ctc.json"

# Flow outputs
[files]
synth = "build/fernbird_ctc/synth/fernbird_ctc.v"
def = "build/fernbird_ctc/final/fernbird_ctc.def"
gds = "build/fernbird_ctc/final/fernbird_ctc.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fernbird_ctc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fernbird_ctc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernbird_ctc/shift.sdc"]

# The hardened bank, timed by the views that its own flow writes for each corner
[[macro]]
name = "ctc_bank"
lef = "build/ctc_bank/views/ctc_bank.lef"
gds = "build/ctc_bank/final/ctc_bank.gds"
lib = { slow = "build/ctc_bank/views/ctc_bank_slow.lib", typical = "build/ctc_bank/views/ctc_bank_typical.lib", fast = "build/ctc_bank/views/ctc_bank_fast.lib" }

# SRAMs inside the banks, simulated with our own models because the kit's model ORs its writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Test logic that the RTL lacks or that stays off in operation
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[inserted]]
hold = { test_mode = 0 }
stage = "synthesis"
reason = "the clock gates' test enable holds every gate open in scan test only"

# Crossings
# Raw resets reach only the first stage of their own reset synchronizer and the clears of the
# two-flop synchronizers in their domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "raw resets, each taken into its own clock by ctc_reset_sync"

[[crossing]]
scheme = "static"
from = ["ring_node_id", "test_mode", "mbist_mode"]
reason = "ring_node_id is a strap, test_mode is set for scan test only, and mbist_mode changes only while rst_n is asserted"

# Ring handshake, with the request into clk and the acknowledge and core state back
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*u_request_sync*meta*", "*u_ack_sync*meta*", "*u_core_sync*meta*"]
reason = "request, acknowledge and core-ready levels of the ring handshake, each through ctc_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_ring*", "*u_regs*"]
reason = "request fields held by the ring node until acknowledged, and response fields held by the registers until the request drops"

# Activity from the power-virus run, over the window in which it measures throughput
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
