# After global route, antenna repair and timing repair: figures and the layout

# Hold at the spine inputs
# Extraction after detailed routing reads these ports' hold at FF 5 to 8 ps below the estimate
# here, where the flow's repair leaves them at its margin, so they are repaired once more with
# their minimum input delay PORT_HOLD_MARGIN earlier. The constraints are then read as they are.
set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
source $::env(SHARED_FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
unset ::port_hold_margin

# The flow's reference-period report redefines the clock, so the constraints are read again.
source $::env(SHARED_FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -global_routing

source $::env(SHARED_FLOW_DIR)/stage_report.tcl
write_stage_report $::env(REPORTS_DIR)/5_1_grt_summary.txt
source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(REPORTS_DIR)/5_1_grt_timing.txt
write_def $::env(RESULTS_DIR)/5_1_grt.def
