# After the tree: bank clock feed, constraints at the built tree, repair

source $::env(SHARED_FLOW_DIR)/stage_report.tcl
write_stage_report $::env(REPORTS_DIR)/4_cts_tree_only.txt
source $::env(TOP_FLOW_DIR)/block_clock_feed.tcl
source $::env(SHARED_FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -placement
write_stage_report $::env(REPORTS_DIR)/4_cts_tree.txt

# Repair
# Hold repair may use the kit's delay cells, which the platform bars with every other cell of
# under one drive, because they take about a quarter fewer cells than buffers on scan paths.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports and outputs
write_stage_report $::env(REPORTS_DIR)/4_cts_summary.txt
source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(REPORTS_DIR)/4_cts_timing.txt
write_def $::env(RESULTS_DIR)/4_cts.def
