# fernbird_ctc8, the top level of the eight-bank derivative: limits from the specification.
# The same requirements hold as for the six-bank top; the planned size at the top was given
# for eight banks.
kind = "block"
kit = "asap7"

# Planned 18,000 cells at the top level alone. The setting is twice that, because synthesis
# settings alone move the count by half, and the size check allows 1.5 times the setting.
cells = 36000

# 3% per rail at 1.25 times power-virus power, shared 1.0% to each bank and 2.0% to the top.
# Static drop is linear in current, so at the virus power itself the top's share is 2.0 / 1.25.
[limits]
ir_drop_pct = 1.6

# The top routes signals up to M7; M8 and M9 carry power alone
[routing]
top_layer = "M7"

# Core clock, 1.0 GHz in operation and memory BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Register ring, 100 MHz and asynchronous to clk, in every mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Lookup ports: the parser abuts
[[timing.port]]
name = ["lookup0_*", "lookup1_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Verdict ports
[[timing.port]]
name = ["verdict0_*", "verdict1_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Flow-table links: the engine sits across the cluster
[[timing.port]]
name = ["ft_out_*", "ft_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Register ring, 16 bits each way on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every other port, and every port in scan shift: 40% of its clock's period each way
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and occupancy from the power-virus run, latency from the uncontended run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.98

[[goal]]
figure = "bench_slot_busy_pct"
min = 50.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline: eight banks of 187.704 x 125.28 um in two rows of four about an 80 um spine, with
# 8 um channels and 4 um to the die edge (782.816 x 338.56 um)
[[goal]]
figure = "die_area_um2"
max = 265100.0
