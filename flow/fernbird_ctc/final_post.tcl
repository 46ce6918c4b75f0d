# Final figures on extracted wires, one parasitics file read for each corner

# The kit's extraction rules hold one model, so each corner reads the same file.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

source $::env(SHARED_FLOW_DIR)/stage_report.tcl
write_stage_report $::env(REPORTS_DIR)/6_final_summary.txt
source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(REPORTS_DIR)/6_final_timing.txt
report_checks -path_delay min -scene [[lindex [sta::scenes] end] name] -group_path_count 3 \
  -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_final_hold.paths

source $::env(TOP_FLOW_DIR)/block_clock_report.tcl
write_block_clock_report $::env(REPORTS_DIR)/6_final_block_clock.txt
