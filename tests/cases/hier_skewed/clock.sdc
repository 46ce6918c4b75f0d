# Core clock and ports of the skewed test design

set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 400 [get_ports din]
set_output_delay -clock clk 450 [get_ports {dout0 dout1}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports din]
set_load 4 [get_ports {dout0 dout1}]
