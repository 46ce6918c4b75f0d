# ctc_bank_eco1, the bank partition of release 1.2.1: eco1 in metal alone on release 1.2
include = "signoff/ctc_bank.limits.toml"
design = "designs/ctc_bank_eco1.json"

# The ECO's layout, and the patched RTL's synthesis
[files]
synth = "build/eco1/ctc_bank/synth/ctc_bank.v"
def = "build/eco1/ctc_bank/final/ctc_bank.def"
gds = "build/eco1/ctc_bank/final/ctc_bank.gds"

# The ECO's start, release 1.2's routed bank: eco1 changes pins and wires alone, so ports, pin
# shapes and order, outline, every cell's place and the layers below the first metal stay.
[frozen]
start = "build/ctc_bank/final/ctc_bank.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ctc_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ctc_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_bank/shift.sdc"]

# Spine ports, the bank's side of the top-to-bank split
# Every spine signal runs between a register at the bank edge and a top register placed beside
# the bank on the spine, so each is one register-to-register path of 1000 ps at SS. At SS in RVT
# the top's side needs about 65 ps of clock to output, 150 ps for two repeaters over up to
# 150 um of spine and channel, and 60 ps for its skew share and the view's error against the
# routed bank, some 300 ps with derates. The bank's side needs about 60 ps for a pin buffer,
# 31 ps of setup, 30 ps of uncertainty and 40 ps for its skew share, some 180 ps. That leaves
# about 500 ps spare, and we give the top 600 ps of each cycle (and the bank 400 ps) because
# the crowded spine is the likelier place for a detour. Minimum delays are 0, and hold across
# the boundary, with both levels' skew, is judged in flat timing.
[[timing.port]]
name = ["req0_*", "req1_*", "req_credit", "fill_*", "age_*", "epoch", "timeout", "vd_*", "ob_*", "init_done", "bist_*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan and test ports, and every port in scan shift, as at the top
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SRAMs, simulated with our own models because the kit's model ORs its writes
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
[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "test_mode is set for scan test only, and mbist_mode changes only while the top holds the bank in reset"

# Activity from the top's power-virus run, over the window in which it measures throughput.
# Each SRAM is taken as accessed every cycle.
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[power.macro_mw]
fakeram_256x128 = 2.4
fakeram_256x64 = 1.4

# Structure
[[allow]]
what = "constant_output"
names = ["ob_ctx[175]", "ob_ctx[176]", "ob_ctx[177]", "ob_ctx[178]", "ob_ctx[179]", "ob_ctx[180]", "ob_ctx[181]", "ob_ctx[182]", "ob_ctx[183]", "ob_ctx[184]", "ob_ctx[185]", "ob_ctx[186]", "ob_ctx[187]", "ob_ctx[188]", "ob_ctx[189]", "ob_ctx[190]", "ob_ctx[191]"]
reason = "state B bits 63:47 of every record's context are zero by the line layout, so the bank drives them low"

[[allow]]
what = "unread_input"
names = ["fill_ctx[173]", "fill_ctx[174]", "fill_ctx[175]", "fill_ctx[176]", "fill_ctx[177]", "fill_ctx[178]", "fill_ctx[179]", "fill_ctx[180]", "fill_ctx[181]", "fill_ctx[182]", "fill_ctx[183]", "fill_ctx[184]", "fill_ctx[185]", "fill_ctx[186]", "fill_ctx[187]", "fill_ctx[188]", "fill_ctx[189]", "fill_ctx[190]", "fill_ctx[191]"]
reason = "a fill's resync bits are set by the bank whatever the engine sends, and state B bits 63:47 are zero by the line layout, so these context bits are not stored"
