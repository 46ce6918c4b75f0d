# Top-level constraints, read alone by the flow and sourced by each sign-off mode

set_units -time ps -capacitance fF

# Core clock
# The mode constraints set the period before they source this file. Read alone, by synthesis
# and the layout flow, it times the functional period and the test inputs as in shift.
if {![info exists core_period]} {
  set core_period 1000
  set layout_constraints 1
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, 100 MHz in every mode
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Ring crossing
# The clocks are asynchronous. Words cross by a request and acknowledge handshake through
# two-flop synchronizers, with the data held until the other side has taken them. Every path
# between the clocks is bounded to one core period, the shorter one, so that held data have
# settled before the synchronized request can act on them, and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {lookup0_* lookup1_* verdict0_* verdict1_* scan_out}]
set_load 10 [get_ports -filter "direction == output" {ft_out_* ft_in_* ring_in_* ring_out_*}]

# Budgets from the mean clock arrival at each clock's registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Both directions of an interface take one budget
proc interface_budget {clock budget ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# Core interfaces
# In scan shift every core port takes 40% of the shift period instead.
set shift_budget [expr {0.4 * $core_period}]
interface_budget $core_clock [expr {max(400.0, $shift_budget)}] {lookup0_* lookup1_*}
interface_budget $core_clock [expr {max(450.0, $shift_budget)}] {verdict0_* verdict1_*}
interface_budget $core_clock [expr {max(550.0, $shift_budget)}] {ft_out_* ft_in_*}

# Register ring
interface_budget $ring_clock 4000 {ring_in_* ring_out_*}

# Scan and test
# The last chain holds the ring's flops and shifts on ring_clk, so its ports take that clock.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan_ports [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]
set core_scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] ni $ring_scan_ports} {
    lappend core_scan_ports [get_full_name $port]
  }
}
interface_budget $core_clock $shift_budget [concat $core_scan_ports {scan_en test_mode mbist_mode}]
interface_budget $ring_clock 4000 $ring_scan_ports

# Every sign-off mode holds scan_en, test_mode and mbist_mode by case analysis. Synthesis and
# the layout flow leave them free, so that the scan-enable tree is buffered and shift paths get
# hold repair, and then give their paths the shift period of ten core cycles, because the
# inputs are static in func and mbist and change only between shift cycles. Hold keeps the
# launch edge.
if {[info exists layout_constraints]} {
  set shift_cycles [expr {10000 / $core_period}]
  set_multicycle_path -setup $shift_cycles -from [get_ports {scan_en test_mode mbist_mode}]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports {scan_en test_mode mbist_mode}]

  # Into the ring the bound between the clocks would win over the multicycle, so the same
  # shift period is given there as a bound of its own.
  set_max_delay -from [get_ports {scan_en test_mode mbist_mode}] -to [get_clocks ring_clk] 10000
}

# Tied bank outputs
set tied_context {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == ctc_bank"]] {
  if {[regexp {/ob_ctx\[(\d+)\]$} [get_full_name $pin] -> bit] && $bit >= 175 && $bit <= 191} {
    lappend tied_context $pin
  }
}
# State B bits 63:47 of every outbound record are zero by the line layout, so each bank ties
# ob_ctx[191:175] low, and its timing view has no arc to them. Case analysis states that value,
# so the registers that take them read as constant instead of unconstrained.
set_case_analysis 0 $tied_context

# Asynchronous and static inputs
# rst_n and ring_rst_n are raw resets, taken into their clocks by reset synchronizers, and
# ring_node_id is a strap that never changes in operation. Each is bounded to one core period
# from its pin, which keeps the wire to every first stage short, and has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports {ring_rst_n ring_node_id}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n ring_node_id}] 1000
set_false_path -hold -from [get_ports {rst_n ring_rst_n ring_node_id}]
