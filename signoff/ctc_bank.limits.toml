# ctc_bank, the bank partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned 24,000 cells; synthesis settings alone move the count by half, so the ceiling is twice that
cells = 48000

# 3% per rail at 1.25 times power-virus power, shared 1.0% to the bank and 2.0% to the top.
# Static drop is linear in current, so at the virus power itself the bank's share is 1.0 / 1.25.
[limits]
ir_drop_pct = 0.8

# Partitions route signals on M1 to M6; M7 and above over the bank belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 187.704 x 125.28 um, which the frozen bank fills to the
# specification's 56% utilization (routed 55.0%)
[[goal]]
figure = "die_area_um2"
max = 23520.0
