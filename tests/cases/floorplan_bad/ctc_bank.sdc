# Two clocks, so that a chain that mixes them can be found
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk2 -period 1000 [get_ports clk2]
