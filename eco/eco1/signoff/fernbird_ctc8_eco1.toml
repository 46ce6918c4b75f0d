# fernbird_ctc8_eco1, the eight-bank top of release 1.2.1: eco1 in metal alone on release 1.2
include = "signoff/fernbird_ctc8.limits.toml"
design = "designs/fernbird_ctc8_eco1.json"

# The flat design is a third larger than the six-bank top, whose DRC, IR and mutant runs
# already took up to 90 minutes at 12 cores, so each tool gets three times its time-out.
patience = 3

# Flow outputs of the eight-bank level
[files]
synth = "build/eco1/fernbird_ctc8/synth/fernbird_ctc.v"
def = "build/eco1/fernbird_ctc8/final/fernbird_ctc.def"
gds = "build/eco1/fernbird_ctc8/final/fernbird_ctc.gds"

# The ECO's start, release 1.2's routed top: eco1 changes pins and wires alone, so ports, pin
# shapes and order, outline, every cell's place and the layers below the first metal stay.
[frozen]
start = "build/fernbird_ctc8/final/fernbird_ctc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

# Modes, with the six-bank top's constraints, which find the banks and scan ports by query
[[mode]]
name = "func"
sdc = ["constraints/fernbird_ctc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fernbird_ctc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernbird_ctc/shift.sdc"]

# The signed-off bank, the same partition as at six banks
[[macro]]
name = "ctc_bank"
lef = "build/eco1/ctc_bank/views/ctc_bank.lef"
gds = "build/eco1/ctc_bank/final/ctc_bank.gds"
lib = { slow = "build/eco1/ctc_bank/views/ctc_bank_slow.lib", typical = "build/eco1/ctc_bank/views/ctc_bank_typical.lib", fast = "build/eco1/ctc_bank/views/ctc_bank_fast.lib" }
report = "build/signoff/ctc_bank_eco1/report.json"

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

# Activity from the power-virus run, over the window in which it measures throughput. Each bump
# feeds its own net's two M9 straps under its pad. The feed points below are the ones that
# flow/fernbird_ctc/bumps.tcl writes at the eight-bank floorplan (16 x 7 bumps at 48 um, 16 um
# pads, VDD and VSS alternating), and are copied in again whenever the grid changes.
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["M9", 37.408, 19.280],
  ["M9", 37.408, 23.280],
  ["M9", 37.408, 27.280],
  ["M9", 37.408, 31.280],
  ["M9", 29.408, 19.280],
  ["M9", 29.408, 23.280],
  ["M9", 29.408, 27.280],
  ["M9", 29.408, 31.280],
  ["M9", 37.408, 115.280],
  ["M9", 37.408, 119.280],
  ["M9", 37.408, 123.280],
  ["M9", 37.408, 127.280],
  ["M9", 29.408, 115.280],
  ["M9", 29.408, 119.280],
  ["M9", 29.408, 123.280],
  ["M9", 29.408, 127.280],
  ["M9", 37.408, 211.280],
  ["M9", 37.408, 215.280],
  ["M9", 37.408, 219.280],
  ["M9", 37.408, 223.280],
  ["M9", 29.408, 211.280],
  ["M9", 29.408, 215.280],
  ["M9", 29.408, 219.280],
  ["M9", 29.408, 223.280],
  ["M9", 37.408, 307.280],
  ["M9", 37.408, 311.280],
  ["M9", 37.408, 315.280],
  ["M9", 37.408, 319.280],
  ["M9", 29.408, 307.280],
  ["M9", 29.408, 311.280],
  ["M9", 29.408, 315.280],
  ["M9", 29.408, 319.280],
  ["M9", 85.408, 67.280],
  ["M9", 85.408, 71.280],
  ["M9", 85.408, 75.280],
  ["M9", 85.408, 79.280],
  ["M9", 77.408, 67.280],
  ["M9", 77.408, 71.280],
  ["M9", 77.408, 75.280],
  ["M9", 77.408, 79.280],
  ["M9", 85.408, 163.280],
  ["M9", 85.408, 167.280],
  ["M9", 85.408, 171.280],
  ["M9", 85.408, 175.280],
  ["M9", 77.408, 163.280],
  ["M9", 77.408, 167.280],
  ["M9", 77.408, 171.280],
  ["M9", 77.408, 175.280],
  ["M9", 85.408, 259.280],
  ["M9", 85.408, 263.280],
  ["M9", 85.408, 267.280],
  ["M9", 85.408, 271.280],
  ["M9", 77.408, 259.280],
  ["M9", 77.408, 263.280],
  ["M9", 77.408, 267.280],
  ["M9", 77.408, 271.280],
  ["M9", 133.408, 19.280],
  ["M9", 133.408, 23.280],
  ["M9", 133.408, 27.280],
  ["M9", 133.408, 31.280],
  ["M9", 125.408, 19.280],
  ["M9", 125.408, 23.280],
  ["M9", 125.408, 27.280],
  ["M9", 125.408, 31.280],
  ["M9", 133.408, 115.280],
  ["M9", 133.408, 119.280],
  ["M9", 133.408, 123.280],
  ["M9", 133.408, 127.280],
  ["M9", 125.408, 115.280],
  ["M9", 125.408, 119.280],
  ["M9", 125.408, 123.280],
  ["M9", 125.408, 127.280],
  ["M9", 133.408, 211.280],
  ["M9", 133.408, 215.280],
  ["M9", 133.408, 219.280],
  ["M9", 133.408, 223.280],
  ["M9", 125.408, 211.280],
  ["M9", 125.408, 215.280],
  ["M9", 125.408, 219.280],
  ["M9", 125.408, 223.280],
  ["M9", 133.408, 307.280],
  ["M9", 133.408, 311.280],
  ["M9", 133.408, 315.280],
  ["M9", 133.408, 319.280],
  ["M9", 125.408, 307.280],
  ["M9", 125.408, 311.280],
  ["M9", 125.408, 315.280],
  ["M9", 125.408, 319.280],
  ["M9", 181.408, 67.280],
  ["M9", 181.408, 71.280],
  ["M9", 181.408, 75.280],
  ["M9", 181.408, 79.280],
  ["M9", 173.408, 67.280],
  ["M9", 173.408, 71.280],
  ["M9", 173.408, 75.280],
  ["M9", 173.408, 79.280],
  ["M9", 181.408, 163.280],
  ["M9", 181.408, 167.280],
  ["M9", 181.408, 171.280],
  ["M9", 181.408, 175.280],
  ["M9", 173.408, 163.280],
  ["M9", 173.408, 167.280],
  ["M9", 173.408, 171.280],
  ["M9", 173.408, 175.280],
  ["M9", 181.408, 259.280],
  ["M9", 181.408, 263.280],
  ["M9", 181.408, 267.280],
  ["M9", 181.408, 271.280],
  ["M9", 173.408, 259.280],
  ["M9", 173.408, 263.280],
  ["M9", 173.408, 267.280],
  ["M9", 173.408, 271.280],
  ["M9", 229.408, 19.280],
  ["M9", 229.408, 23.280],
  ["M9", 229.408, 27.280],
  ["M9", 229.408, 31.280],
  ["M9", 221.408, 19.280],
  ["M9", 221.408, 23.280],
  ["M9", 221.408, 27.280],
  ["M9", 221.408, 31.280],
  ["M9", 229.408, 115.280],
  ["M9", 229.408, 119.280],
  ["M9", 229.408, 123.280],
  ["M9", 229.408, 127.280],
  ["M9", 221.408, 115.280],
  ["M9", 221.408, 119.280],
  ["M9", 221.408, 123.280],
  ["M9", 221.408, 127.280],
  ["M9", 229.408, 211.280],
  ["M9", 229.408, 215.280],
  ["M9", 229.408, 219.280],
  ["M9", 229.408, 223.280],
  ["M9", 221.408, 211.280],
  ["M9", 221.408, 215.280],
  ["M9", 221.408, 219.280],
  ["M9", 221.408, 223.280],
  ["M9", 229.408, 307.280],
  ["M9", 229.408, 311.280],
  ["M9", 229.408, 315.280],
  ["M9", 229.408, 319.280],
  ["M9", 221.408, 307.280],
  ["M9", 221.408, 311.280],
  ["M9", 221.408, 315.280],
  ["M9", 221.408, 319.280],
  ["M9", 277.408, 67.280],
  ["M9", 277.408, 71.280],
  ["M9", 277.408, 75.280],
  ["M9", 277.408, 79.280],
  ["M9", 269.408, 67.280],
  ["M9", 269.408, 71.280],
  ["M9", 269.408, 75.280],
  ["M9", 269.408, 79.280],
  ["M9", 277.408, 163.280],
  ["M9", 277.408, 167.280],
  ["M9", 277.408, 171.280],
  ["M9", 277.408, 175.280],
  ["M9", 269.408, 163.280],
  ["M9", 269.408, 167.280],
  ["M9", 269.408, 171.280],
  ["M9", 269.408, 175.280],
  ["M9", 277.408, 259.280],
  ["M9", 277.408, 263.280],
  ["M9", 277.408, 267.280],
  ["M9", 277.408, 271.280],
  ["M9", 269.408, 259.280],
  ["M9", 269.408, 263.280],
  ["M9", 269.408, 267.280],
  ["M9", 269.408, 271.280],
  ["M9", 325.408, 19.280],
  ["M9", 325.408, 23.280],
  ["M9", 325.408, 27.280],
  ["M9", 325.408, 31.280],
  ["M9", 317.408, 19.280],
  ["M9", 317.408, 23.280],
  ["M9", 317.408, 27.280],
  ["M9", 317.408, 31.280],
  ["M9", 325.408, 115.280],
  ["M9", 325.408, 119.280],
  ["M9", 325.408, 123.280],
  ["M9", 325.408, 127.280],
  ["M9", 317.408, 115.280],
  ["M9", 317.408, 119.280],
  ["M9", 317.408, 123.280],
  ["M9", 317.408, 127.280],
  ["M9", 325.408, 211.280],
  ["M9", 325.408, 215.280],
  ["M9", 325.408, 219.280],
  ["M9", 325.408, 223.280],
  ["M9", 317.408, 211.280],
  ["M9", 317.408, 215.280],
  ["M9", 317.408, 219.280],
  ["M9", 317.408, 223.280],
  ["M9", 325.408, 307.280],
  ["M9", 325.408, 311.280],
  ["M9", 325.408, 315.280],
  ["M9", 325.408, 319.280],
  ["M9", 317.408, 307.280],
  ["M9", 317.408, 311.280],
  ["M9", 317.408, 315.280],
  ["M9", 317.408, 319.280],
  ["M9", 373.408, 67.280],
  ["M9", 373.408, 71.280],
  ["M9", 373.408, 75.280],
  ["M9", 373.408, 79.280],
  ["M9", 365.408, 67.280],
  ["M9", 365.408, 71.280],
  ["M9", 365.408, 75.280],
  ["M9", 365.408, 79.280],
  ["M9", 373.408, 163.280],
  ["M9", 373.408, 167.280],
  ["M9", 373.408, 171.280],
  ["M9", 373.408, 175.280],
  ["M9", 365.408, 163.280],
  ["M9", 365.408, 167.280],
  ["M9", 365.408, 171.280],
  ["M9", 365.408, 175.280],
  ["M9", 373.408, 259.280],
  ["M9", 373.408, 263.280],
  ["M9", 373.408, 267.280],
  ["M9", 373.408, 271.280],
  ["M9", 365.408, 259.280],
  ["M9", 365.408, 263.280],
  ["M9", 365.408, 267.280],
  ["M9", 365.408, 271.280],
  ["M9", 421.408, 19.280],
  ["M9", 421.408, 23.280],
  ["M9", 421.408, 27.280],
  ["M9", 421.408, 31.280],
  ["M9", 413.408, 19.280],
  ["M9", 413.408, 23.280],
  ["M9", 413.408, 27.280],
  ["M9", 413.408, 31.280],
  ["M9", 421.408, 115.280],
  ["M9", 421.408, 119.280],
  ["M9", 421.408, 123.280],
  ["M9", 421.408, 127.280],
  ["M9", 413.408, 115.280],
  ["M9", 413.408, 119.280],
  ["M9", 413.408, 123.280],
  ["M9", 413.408, 127.280],
  ["M9", 421.408, 211.280],
  ["M9", 421.408, 215.280],
  ["M9", 421.408, 219.280],
  ["M9", 421.408, 223.280],
  ["M9", 413.408, 211.280],
  ["M9", 413.408, 215.280],
  ["M9", 413.408, 219.280],
  ["M9", 413.408, 223.280],
  ["M9", 421.408, 307.280],
  ["M9", 421.408, 311.280],
  ["M9", 421.408, 315.280],
  ["M9", 421.408, 319.280],
  ["M9", 413.408, 307.280],
  ["M9", 413.408, 311.280],
  ["M9", 413.408, 315.280],
  ["M9", 413.408, 319.280],
  ["M9", 469.408, 67.280],
  ["M9", 469.408, 71.280],
  ["M9", 469.408, 75.280],
  ["M9", 469.408, 79.280],
  ["M9", 461.408, 67.280],
  ["M9", 461.408, 71.280],
  ["M9", 461.408, 75.280],
  ["M9", 461.408, 79.280],
  ["M9", 469.408, 163.280],
  ["M9", 469.408, 167.280],
  ["M9", 469.408, 171.280],
  ["M9", 469.408, 175.280],
  ["M9", 461.408, 163.280],
  ["M9", 461.408, 167.280],
  ["M9", 461.408, 171.280],
  ["M9", 461.408, 175.280],
  ["M9", 469.408, 259.280],
  ["M9", 469.408, 263.280],
  ["M9", 469.408, 267.280],
  ["M9", 469.408, 271.280],
  ["M9", 461.408, 259.280],
  ["M9", 461.408, 263.280],
  ["M9", 461.408, 267.280],
  ["M9", 461.408, 271.280],
  ["M9", 517.408, 19.280],
  ["M9", 517.408, 23.280],
  ["M9", 517.408, 27.280],
  ["M9", 517.408, 31.280],
  ["M9", 509.408, 19.280],
  ["M9", 509.408, 23.280],
  ["M9", 509.408, 27.280],
  ["M9", 509.408, 31.280],
  ["M9", 517.408, 115.280],
  ["M9", 517.408, 119.280],
  ["M9", 517.408, 123.280],
  ["M9", 517.408, 127.280],
  ["M9", 509.408, 115.280],
  ["M9", 509.408, 119.280],
  ["M9", 509.408, 123.280],
  ["M9", 509.408, 127.280],
  ["M9", 517.408, 211.280],
  ["M9", 517.408, 215.280],
  ["M9", 517.408, 219.280],
  ["M9", 517.408, 223.280],
  ["M9", 509.408, 211.280],
  ["M9", 509.408, 215.280],
  ["M9", 509.408, 219.280],
  ["M9", 509.408, 223.280],
  ["M9", 517.408, 307.280],
  ["M9", 517.408, 311.280],
  ["M9", 517.408, 315.280],
  ["M9", 517.408, 319.280],
  ["M9", 509.408, 307.280],
  ["M9", 509.408, 311.280],
  ["M9", 509.408, 315.280],
  ["M9", 509.408, 319.280],
  ["M9", 565.408, 67.280],
  ["M9", 565.408, 71.280],
  ["M9", 565.408, 75.280],
  ["M9", 565.408, 79.280],
  ["M9", 557.408, 67.280],
  ["M9", 557.408, 71.280],
  ["M9", 557.408, 75.280],
  ["M9", 557.408, 79.280],
  ["M9", 565.408, 163.280],
  ["M9", 565.408, 167.280],
  ["M9", 565.408, 171.280],
  ["M9", 565.408, 175.280],
  ["M9", 557.408, 163.280],
  ["M9", 557.408, 167.280],
  ["M9", 557.408, 171.280],
  ["M9", 557.408, 175.280],
  ["M9", 565.408, 259.280],
  ["M9", 565.408, 263.280],
  ["M9", 565.408, 267.280],
  ["M9", 565.408, 271.280],
  ["M9", 557.408, 259.280],
  ["M9", 557.408, 263.280],
  ["M9", 557.408, 267.280],
  ["M9", 557.408, 271.280],
  ["M9", 613.408, 19.280],
  ["M9", 613.408, 23.280],
  ["M9", 613.408, 27.280],
  ["M9", 613.408, 31.280],
  ["M9", 605.408, 19.280],
  ["M9", 605.408, 23.280],
  ["M9", 605.408, 27.280],
  ["M9", 605.408, 31.280],
  ["M9", 613.408, 115.280],
  ["M9", 613.408, 119.280],
  ["M9", 613.408, 123.280],
  ["M9", 613.408, 127.280],
  ["M9", 605.408, 115.280],
  ["M9", 605.408, 119.280],
  ["M9", 605.408, 123.280],
  ["M9", 605.408, 127.280],
  ["M9", 613.408, 211.280],
  ["M9", 613.408, 215.280],
  ["M9", 613.408, 219.280],
  ["M9", 613.408, 223.280],
  ["M9", 605.408, 211.280],
  ["M9", 605.408, 215.280],
  ["M9", 605.408, 219.280],
  ["M9", 605.408, 223.280],
  ["M9", 613.408, 307.280],
  ["M9", 613.408, 311.280],
  ["M9", 613.408, 315.280],
  ["M9", 613.408, 319.280],
  ["M9", 605.408, 307.280],
  ["M9", 605.408, 311.280],
  ["M9", 605.408, 315.280],
  ["M9", 605.408, 319.280],
  ["M9", 661.408, 67.280],
  ["M9", 661.408, 71.280],
  ["M9", 661.408, 75.280],
  ["M9", 661.408, 79.280],
  ["M9", 653.408, 67.280],
  ["M9", 653.408, 71.280],
  ["M9", 653.408, 75.280],
  ["M9", 653.408, 79.280],
  ["M9", 661.408, 163.280],
  ["M9", 661.408, 167.280],
  ["M9", 661.408, 171.280],
  ["M9", 661.408, 175.280],
  ["M9", 653.408, 163.280],
  ["M9", 653.408, 167.280],
  ["M9", 653.408, 171.280],
  ["M9", 653.408, 175.280],
  ["M9", 661.408, 259.280],
  ["M9", 661.408, 263.280],
  ["M9", 661.408, 267.280],
  ["M9", 661.408, 271.280],
  ["M9", 653.408, 259.280],
  ["M9", 653.408, 263.280],
  ["M9", 653.408, 267.280],
  ["M9", 653.408, 271.280],
  ["M9", 709.408, 19.280],
  ["M9", 709.408, 23.280],
  ["M9", 709.408, 27.280],
  ["M9", 709.408, 31.280],
  ["M9", 701.408, 19.280],
  ["M9", 701.408, 23.280],
  ["M9", 701.408, 27.280],
  ["M9", 701.408, 31.280],
  ["M9", 709.408, 115.280],
  ["M9", 709.408, 119.280],
  ["M9", 709.408, 123.280],
  ["M9", 709.408, 127.280],
  ["M9", 701.408, 115.280],
  ["M9", 701.408, 119.280],
  ["M9", 701.408, 123.280],
  ["M9", 701.408, 127.280],
  ["M9", 709.408, 211.280],
  ["M9", 709.408, 215.280],
  ["M9", 709.408, 219.280],
  ["M9", 709.408, 223.280],
  ["M9", 701.408, 211.280],
  ["M9", 701.408, 215.280],
  ["M9", 701.408, 219.280],
  ["M9", 701.408, 223.280],
  ["M9", 709.408, 307.280],
  ["M9", 709.408, 311.280],
  ["M9", 709.408, 315.280],
  ["M9", 709.408, 319.280],
  ["M9", 701.408, 307.280],
  ["M9", 701.408, 311.280],
  ["M9", 701.408, 315.280],
  ["M9", 701.408, 319.280],
  ["M9", 757.408, 67.280],
  ["M9", 757.408, 71.280],
  ["M9", 757.408, 75.280],
  ["M9", 757.408, 79.280],
  ["M9", 749.408, 67.280],
  ["M9", 749.408, 71.280],
  ["M9", 749.408, 75.280],
  ["M9", 749.408, 79.280],
  ["M9", 757.408, 163.280],
  ["M9", 757.408, 167.280],
  ["M9", 757.408, 171.280],
  ["M9", 757.408, 175.280],
  ["M9", 749.408, 163.280],
  ["M9", 749.408, 167.280],
  ["M9", 749.408, 171.280],
  ["M9", 749.408, 175.280],
  ["M9", 757.408, 259.280],
  ["M9", 757.408, 263.280],
  ["M9", 757.408, 267.280],
  ["M9", 757.408, 271.280],
  ["M9", 749.408, 259.280],
  ["M9", 749.408, 263.280],
  ["M9", 749.408, 267.280],
  ["M9", 749.408, 271.280]
]
sources.VSS = [
  ["M9", 33.408, 67.280],
  ["M9", 33.408, 71.280],
  ["M9", 33.408, 75.280],
  ["M9", 33.408, 79.280],
  ["M9", 25.408, 67.280],
  ["M9", 25.408, 71.280],
  ["M9", 25.408, 75.280],
  ["M9", 25.408, 79.280],
  ["M9", 33.408, 163.280],
  ["M9", 33.408, 167.280],
  ["M9", 33.408, 171.280],
  ["M9", 33.408, 175.280],
  ["M9", 25.408, 163.280],
  ["M9", 25.408, 167.280],
  ["M9", 25.408, 171.280],
  ["M9", 25.408, 175.280],
  ["M9", 33.408, 259.280],
  ["M9", 33.408, 263.280],
  ["M9", 33.408, 267.280],
  ["M9", 33.408, 271.280],
  ["M9", 25.408, 259.280],
  ["M9", 25.408, 263.280],
  ["M9", 25.408, 267.280],
  ["M9", 25.408, 271.280],
  ["M9", 81.408, 19.280],
  ["M9", 81.408, 23.280],
  ["M9", 81.408, 27.280],
  ["M9", 81.408, 31.280],
  ["M9", 73.408, 19.280],
  ["M9", 73.408, 23.280],
  ["M9", 73.408, 27.280],
  ["M9", 73.408, 31.280],
  ["M9", 81.408, 115.280],
  ["M9", 81.408, 119.280],
  ["M9", 81.408, 123.280],
  ["M9", 81.408, 127.280],
  ["M9", 73.408, 115.280],
  ["M9", 73.408, 119.280],
  ["M9", 73.408, 123.280],
  ["M9", 73.408, 127.280],
  ["M9", 81.408, 211.280],
  ["M9", 81.408, 215.280],
  ["M9", 81.408, 219.280],
  ["M9", 81.408, 223.280],
  ["M9", 73.408, 211.280],
  ["M9", 73.408, 215.280],
  ["M9", 73.408, 219.280],
  ["M9", 73.408, 223.280],
  ["M9", 81.408, 307.280],
  ["M9", 81.408, 311.280],
  ["M9", 81.408, 315.280],
  ["M9", 81.408, 319.280],
  ["M9", 73.408, 307.280],
  ["M9", 73.408, 311.280],
  ["M9", 73.408, 315.280],
  ["M9", 73.408, 319.280],
  ["M9", 129.408, 67.280],
  ["M9", 129.408, 71.280],
  ["M9", 129.408, 75.280],
  ["M9", 129.408, 79.280],
  ["M9", 121.408, 67.280],
  ["M9", 121.408, 71.280],
  ["M9", 121.408, 75.280],
  ["M9", 121.408, 79.280],
  ["M9", 129.408, 163.280],
  ["M9", 129.408, 167.280],
  ["M9", 129.408, 171.280],
  ["M9", 129.408, 175.280],
  ["M9", 121.408, 163.280],
  ["M9", 121.408, 167.280],
  ["M9", 121.408, 171.280],
  ["M9", 121.408, 175.280],
  ["M9", 129.408, 259.280],
  ["M9", 129.408, 263.280],
  ["M9", 129.408, 267.280],
  ["M9", 129.408, 271.280],
  ["M9", 121.408, 259.280],
  ["M9", 121.408, 263.280],
  ["M9", 121.408, 267.280],
  ["M9", 121.408, 271.280],
  ["M9", 177.408, 19.280],
  ["M9", 177.408, 23.280],
  ["M9", 177.408, 27.280],
  ["M9", 177.408, 31.280],
  ["M9", 169.408, 19.280],
  ["M9", 169.408, 23.280],
  ["M9", 169.408, 27.280],
  ["M9", 169.408, 31.280],
  ["M9", 177.408, 115.280],
  ["M9", 177.408, 119.280],
  ["M9", 177.408, 123.280],
  ["M9", 177.408, 127.280],
  ["M9", 169.408, 115.280],
  ["M9", 169.408, 119.280],
  ["M9", 169.408, 123.280],
  ["M9", 169.408, 127.280],
  ["M9", 177.408, 211.280],
  ["M9", 177.408, 215.280],
  ["M9", 177.408, 219.280],
  ["M9", 177.408, 223.280],
  ["M9", 169.408, 211.280],
  ["M9", 169.408, 215.280],
  ["M9", 169.408, 219.280],
  ["M9", 169.408, 223.280],
  ["M9", 177.408, 307.280],
  ["M9", 177.408, 311.280],
  ["M9", 177.408, 315.280],
  ["M9", 177.408, 319.280],
  ["M9", 169.408, 307.280],
  ["M9", 169.408, 311.280],
  ["M9", 169.408, 315.280],
  ["M9", 169.408, 319.280],
  ["M9", 225.408, 67.280],
  ["M9", 225.408, 71.280],
  ["M9", 225.408, 75.280],
  ["M9", 225.408, 79.280],
  ["M9", 217.408, 67.280],
  ["M9", 217.408, 71.280],
  ["M9", 217.408, 75.280],
  ["M9", 217.408, 79.280],
  ["M9", 225.408, 163.280],
  ["M9", 225.408, 167.280],
  ["M9", 225.408, 171.280],
  ["M9", 225.408, 175.280],
  ["M9", 217.408, 163.280],
  ["M9", 217.408, 167.280],
  ["M9", 217.408, 171.280],
  ["M9", 217.408, 175.280],
  ["M9", 225.408, 259.280],
  ["M9", 225.408, 263.280],
  ["M9", 225.408, 267.280],
  ["M9", 225.408, 271.280],
  ["M9", 217.408, 259.280],
  ["M9", 217.408, 263.280],
  ["M9", 217.408, 267.280],
  ["M9", 217.408, 271.280],
  ["M9", 273.408, 19.280],
  ["M9", 273.408, 23.280],
  ["M9", 273.408, 27.280],
  ["M9", 273.408, 31.280],
  ["M9", 265.408, 19.280],
  ["M9", 265.408, 23.280],
  ["M9", 265.408, 27.280],
  ["M9", 265.408, 31.280],
  ["M9", 273.408, 115.280],
  ["M9", 273.408, 119.280],
  ["M9", 273.408, 123.280],
  ["M9", 273.408, 127.280],
  ["M9", 265.408, 115.280],
  ["M9", 265.408, 119.280],
  ["M9", 265.408, 123.280],
  ["M9", 265.408, 127.280],
  ["M9", 273.408, 211.280],
  ["M9", 273.408, 215.280],
  ["M9", 273.408, 219.280],
  ["M9", 273.408, 223.280],
  ["M9", 265.408, 211.280],
  ["M9", 265.408, 215.280],
  ["M9", 265.408, 219.280],
  ["M9", 265.408, 223.280],
  ["M9", 273.408, 307.280],
  ["M9", 273.408, 311.280],
  ["M9", 273.408, 315.280],
  ["M9", 273.408, 319.280],
  ["M9", 265.408, 307.280],
  ["M9", 265.408, 311.280],
  ["M9", 265.408, 315.280],
  ["M9", 265.408, 319.280],
  ["M9", 321.408, 67.280],
  ["M9", 321.408, 71.280],
  ["M9", 321.408, 75.280],
  ["M9", 321.408, 79.280],
  ["M9", 313.408, 67.280],
  ["M9", 313.408, 71.280],
  ["M9", 313.408, 75.280],
  ["M9", 313.408, 79.280],
  ["M9", 321.408, 163.280],
  ["M9", 321.408, 167.280],
  ["M9", 321.408, 171.280],
  ["M9", 321.408, 175.280],
  ["M9", 313.408, 163.280],
  ["M9", 313.408, 167.280],
  ["M9", 313.408, 171.280],
  ["M9", 313.408, 175.280],
  ["M9", 321.408, 259.280],
  ["M9", 321.408, 263.280],
  ["M9", 321.408, 267.280],
  ["M9", 321.408, 271.280],
  ["M9", 313.408, 259.280],
  ["M9", 313.408, 263.280],
  ["M9", 313.408, 267.280],
  ["M9", 313.408, 271.280],
  ["M9", 369.408, 19.280],
  ["M9", 369.408, 23.280],
  ["M9", 369.408, 27.280],
  ["M9", 369.408, 31.280],
  ["M9", 361.408, 19.280],
  ["M9", 361.408, 23.280],
  ["M9", 361.408, 27.280],
  ["M9", 361.408, 31.280],
  ["M9", 369.408, 115.280],
  ["M9", 369.408, 119.280],
  ["M9", 369.408, 123.280],
  ["M9", 369.408, 127.280],
  ["M9", 361.408, 115.280],
  ["M9", 361.408, 119.280],
  ["M9", 361.408, 123.280],
  ["M9", 361.408, 127.280],
  ["M9", 369.408, 211.280],
  ["M9", 369.408, 215.280],
  ["M9", 369.408, 219.280],
  ["M9", 369.408, 223.280],
  ["M9", 361.408, 211.280],
  ["M9", 361.408, 215.280],
  ["M9", 361.408, 219.280],
  ["M9", 361.408, 223.280],
  ["M9", 369.408, 307.280],
  ["M9", 369.408, 311.280],
  ["M9", 369.408, 315.280],
  ["M9", 369.408, 319.280],
  ["M9", 361.408, 307.280],
  ["M9", 361.408, 311.280],
  ["M9", 361.408, 315.280],
  ["M9", 361.408, 319.280],
  ["M9", 417.408, 67.280],
  ["M9", 417.408, 71.280],
  ["M9", 417.408, 75.280],
  ["M9", 417.408, 79.280],
  ["M9", 409.408, 67.280],
  ["M9", 409.408, 71.280],
  ["M9", 409.408, 75.280],
  ["M9", 409.408, 79.280],
  ["M9", 417.408, 163.280],
  ["M9", 417.408, 167.280],
  ["M9", 417.408, 171.280],
  ["M9", 417.408, 175.280],
  ["M9", 409.408, 163.280],
  ["M9", 409.408, 167.280],
  ["M9", 409.408, 171.280],
  ["M9", 409.408, 175.280],
  ["M9", 417.408, 259.280],
  ["M9", 417.408, 263.280],
  ["M9", 417.408, 267.280],
  ["M9", 417.408, 271.280],
  ["M9", 409.408, 259.280],
  ["M9", 409.408, 263.280],
  ["M9", 409.408, 267.280],
  ["M9", 409.408, 271.280],
  ["M9", 465.408, 19.280],
  ["M9", 465.408, 23.280],
  ["M9", 465.408, 27.280],
  ["M9", 465.408, 31.280],
  ["M9", 457.408, 19.280],
  ["M9", 457.408, 23.280],
  ["M9", 457.408, 27.280],
  ["M9", 457.408, 31.280],
  ["M9", 465.408, 115.280],
  ["M9", 465.408, 119.280],
  ["M9", 465.408, 123.280],
  ["M9", 465.408, 127.280],
  ["M9", 457.408, 115.280],
  ["M9", 457.408, 119.280],
  ["M9", 457.408, 123.280],
  ["M9", 457.408, 127.280],
  ["M9", 465.408, 211.280],
  ["M9", 465.408, 215.280],
  ["M9", 465.408, 219.280],
  ["M9", 465.408, 223.280],
  ["M9", 457.408, 211.280],
  ["M9", 457.408, 215.280],
  ["M9", 457.408, 219.280],
  ["M9", 457.408, 223.280],
  ["M9", 465.408, 307.280],
  ["M9", 465.408, 311.280],
  ["M9", 465.408, 315.280],
  ["M9", 465.408, 319.280],
  ["M9", 457.408, 307.280],
  ["M9", 457.408, 311.280],
  ["M9", 457.408, 315.280],
  ["M9", 457.408, 319.280],
  ["M9", 513.408, 67.280],
  ["M9", 513.408, 71.280],
  ["M9", 513.408, 75.280],
  ["M9", 513.408, 79.280],
  ["M9", 505.408, 67.280],
  ["M9", 505.408, 71.280],
  ["M9", 505.408, 75.280],
  ["M9", 505.408, 79.280],
  ["M9", 513.408, 163.280],
  ["M9", 513.408, 167.280],
  ["M9", 513.408, 171.280],
  ["M9", 513.408, 175.280],
  ["M9", 505.408, 163.280],
  ["M9", 505.408, 167.280],
  ["M9", 505.408, 171.280],
  ["M9", 505.408, 175.280],
  ["M9", 513.408, 259.280],
  ["M9", 513.408, 263.280],
  ["M9", 513.408, 267.280],
  ["M9", 513.408, 271.280],
  ["M9", 505.408, 259.280],
  ["M9", 505.408, 263.280],
  ["M9", 505.408, 267.280],
  ["M9", 505.408, 271.280],
  ["M9", 561.408, 19.280],
  ["M9", 561.408, 23.280],
  ["M9", 561.408, 27.280],
  ["M9", 561.408, 31.280],
  ["M9", 553.408, 19.280],
  ["M9", 553.408, 23.280],
  ["M9", 553.408, 27.280],
  ["M9", 553.408, 31.280],
  ["M9", 561.408, 115.280],
  ["M9", 561.408, 119.280],
  ["M9", 561.408, 123.280],
  ["M9", 561.408, 127.280],
  ["M9", 553.408, 115.280],
  ["M9", 553.408, 119.280],
  ["M9", 553.408, 123.280],
  ["M9", 553.408, 127.280],
  ["M9", 561.408, 211.280],
  ["M9", 561.408, 215.280],
  ["M9", 561.408, 219.280],
  ["M9", 561.408, 223.280],
  ["M9", 553.408, 211.280],
  ["M9", 553.408, 215.280],
  ["M9", 553.408, 219.280],
  ["M9", 553.408, 223.280],
  ["M9", 561.408, 307.280],
  ["M9", 561.408, 311.280],
  ["M9", 561.408, 315.280],
  ["M9", 561.408, 319.280],
  ["M9", 553.408, 307.280],
  ["M9", 553.408, 311.280],
  ["M9", 553.408, 315.280],
  ["M9", 553.408, 319.280],
  ["M9", 609.408, 67.280],
  ["M9", 609.408, 71.280],
  ["M9", 609.408, 75.280],
  ["M9", 609.408, 79.280],
  ["M9", 601.408, 67.280],
  ["M9", 601.408, 71.280],
  ["M9", 601.408, 75.280],
  ["M9", 601.408, 79.280],
  ["M9", 609.408, 163.280],
  ["M9", 609.408, 167.280],
  ["M9", 609.408, 171.280],
  ["M9", 609.408, 175.280],
  ["M9", 601.408, 163.280],
  ["M9", 601.408, 167.280],
  ["M9", 601.408, 171.280],
  ["M9", 601.408, 175.280],
  ["M9", 609.408, 259.280],
  ["M9", 609.408, 263.280],
  ["M9", 609.408, 267.280],
  ["M9", 609.408, 271.280],
  ["M9", 601.408, 259.280],
  ["M9", 601.408, 263.280],
  ["M9", 601.408, 267.280],
  ["M9", 601.408, 271.280],
  ["M9", 657.408, 19.280],
  ["M9", 657.408, 23.280],
  ["M9", 657.408, 27.280],
  ["M9", 657.408, 31.280],
  ["M9", 649.408, 19.280],
  ["M9", 649.408, 23.280],
  ["M9", 649.408, 27.280],
  ["M9", 649.408, 31.280],
  ["M9", 657.408, 115.280],
  ["M9", 657.408, 119.280],
  ["M9", 657.408, 123.280],
  ["M9", 657.408, 127.280],
  ["M9", 649.408, 115.280],
  ["M9", 649.408, 119.280],
  ["M9", 649.408, 123.280],
  ["M9", 649.408, 127.280],
  ["M9", 657.408, 211.280],
  ["M9", 657.408, 215.280],
  ["M9", 657.408, 219.280],
  ["M9", 657.408, 223.280],
  ["M9", 649.408, 211.280],
  ["M9", 649.408, 215.280],
  ["M9", 649.408, 219.280],
  ["M9", 649.408, 223.280],
  ["M9", 657.408, 307.280],
  ["M9", 657.408, 311.280],
  ["M9", 657.408, 315.280],
  ["M9", 657.408, 319.280],
  ["M9", 649.408, 307.280],
  ["M9", 649.408, 311.280],
  ["M9", 649.408, 315.280],
  ["M9", 649.408, 319.280],
  ["M9", 705.408, 67.280],
  ["M9", 705.408, 71.280],
  ["M9", 705.408, 75.280],
  ["M9", 705.408, 79.280],
  ["M9", 697.408, 67.280],
  ["M9", 697.408, 71.280],
  ["M9", 697.408, 75.280],
  ["M9", 697.408, 79.280],
  ["M9", 705.408, 163.280],
  ["M9", 705.408, 167.280],
  ["M9", 705.408, 171.280],
  ["M9", 705.408, 175.280],
  ["M9", 697.408, 163.280],
  ["M9", 697.408, 167.280],
  ["M9", 697.408, 171.280],
  ["M9", 697.408, 175.280],
  ["M9", 705.408, 259.280],
  ["M9", 705.408, 263.280],
  ["M9", 705.408, 267.280],
  ["M9", 705.408, 271.280],
  ["M9", 697.408, 259.280],
  ["M9", 697.408, 263.280],
  ["M9", 697.408, 267.280],
  ["M9", 697.408, 271.280],
  ["M9", 753.408, 19.280],
  ["M9", 753.408, 23.280],
  ["M9", 753.408, 27.280],
  ["M9", 753.408, 31.280],
  ["M9", 745.408, 19.280],
  ["M9", 745.408, 23.280],
  ["M9", 745.408, 27.280],
  ["M9", 745.408, 31.280],
  ["M9", 753.408, 115.280],
  ["M9", 753.408, 119.280],
  ["M9", 753.408, 123.280],
  ["M9", 753.408, 127.280],
  ["M9", 745.408, 115.280],
  ["M9", 745.408, 119.280],
  ["M9", 745.408, 123.280],
  ["M9", 745.408, 127.280],
  ["M9", 753.408, 211.280],
  ["M9", 753.408, 215.280],
  ["M9", 753.408, 219.280],
  ["M9", 753.408, 223.280],
  ["M9", 745.408, 211.280],
  ["M9", 745.408, 215.280],
  ["M9", 745.408, 219.280],
  ["M9", 745.408, 223.280],
  ["M9", 753.408, 307.280],
  ["M9", 753.408, 311.280],
  ["M9", 753.408, 315.280],
  ["M9", 753.408, 319.280],
  ["M9", 745.408, 307.280],
  ["M9", 745.408, 311.280],
  ["M9", 745.408, 315.280],
  ["M9", 745.408, 319.280]
]
