# After the first global placement: spare cells, stitch the chains, check, and write the placed layout

source $::env(SHARED_FLOW_DIR)/spare_cells.tcl
source $::env(SHARED_FLOW_DIR)/scan_stitch.tcl
source $::env(SHARED_FLOW_DIR)/check_placed.tcl

source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/3_3_place_gp_timing.txt

# Outputs
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
