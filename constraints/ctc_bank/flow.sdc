# Bank constraints, read alone by the flow and sourced by each sign-off mode

set_units -time ps -capacitance fF

# Core clock
if {![info exists core_period]} {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so their arcs and checks take 10% each way instead of 5%.
# A check is made harder by a late derate for setup and an early one for hold, both above 1.
foreach sram {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$sram]
}

# Drivers and loads
# The top's spine repeaters drive every input, the clock included. Timing views are written
# without drivers (views.sdc), because the model would count the clock port's driver into
# every arc.
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Spine interfaces
# Each spine signal runs between a register at the bank edge and a top register beside the
# bank, and 600 ps of the 1000 ps cycle is left to the top's side. In scan shift every port
# takes 40% of the shift period instead.
set spine_budget [expr {max(600.0, 0.4 * $core_period)}]
set spine_inputs [get_ports {
  req0_* req1_*
  fill_valid fill_set fill_key fill_ctx fill_absent
  age_valid age_set epoch timeout
  vd_credit ob_credit
  bist_valid bist_write bist_addr bist_data bist_compare
  rst_n
}]
set spine_outputs [get_ports {
  req_credit fill_credit age_done
  vd_valid vd_port vd_tag vd_result vd_state vd_dir
  ob_valid ob_type ob_key ob_ctx
  init_done bist_fail
}]
set_input_delay {*}$core_clock -max $spine_budget $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs

# Extra hold margin at the spine inputs, set by the flow for one repair after global route
if {[info exists port_hold_margin]} {
  set_input_delay {*}$core_clock -min [expr {-$port_hold_margin}] $spine_inputs
}
set_output_delay {*}$core_clock -max $spine_budget $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# Scan and test
# The flow times scan_en, test_mode and mbist_mode like other inputs, so that it buffers the
# scan-enable tree and repairs the shift paths. The sign-off modes hold them by case analysis.
set test_budget [expr {0.4 * $core_period}]
set test_inputs [get_ports {scan_in scan_en test_mode mbist_mode}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
