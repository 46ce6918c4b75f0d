# After the first global placement: revision ties, spare cells, the top's chains, then timing and
# the placed layout

source $::env(SHARED_FLOW_DIR)/revision_ties.tcl
source $::env(SHARED_FLOW_DIR)/spare_cells.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/3_3_place_gp_timing.txt

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
