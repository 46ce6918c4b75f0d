# After global route, antenna repair and timing repair: figures and the layout

source $::env(SHARED_FLOW_DIR)/input_port_buffers.tcl

# The flow's reference-period report redefines the clock, so the constraints are read again.
source $::env(SHARED_FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -global_routing

source $::env(SHARED_FLOW_DIR)/stage_report.tcl
write_stage_report $::env(REPORTS_DIR)/5_1_grt_summary.txt
source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(REPORTS_DIR)/5_1_grt_timing.txt
write_def $::env(RESULTS_DIR)/5_1_grt.def
