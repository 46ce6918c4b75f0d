# After detailed placement: timing, area and the layout for pictures

source $::env(SHARED_FLOW_DIR)/check_supplies.tcl
source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(REPORTS_DIR)/3_5_place_dp_timing.txt
report_design_area > $::env(REPORTS_DIR)/3_5_place_dp_area.txt

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
