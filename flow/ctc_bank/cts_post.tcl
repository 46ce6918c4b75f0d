# After the tree: SRAM clocks on the register tree, constraints at the built tree, repair

source $::env(SHARED_FLOW_DIR)/macro_clock_join.tcl

# Clock cell spreading
# Buffers after neighbouring clock gates landed in a cluster, under the worst supply drop of the
# bank, so every clock cell gets a square of its own. The IR trial (BANK_IR_FIX=1) puts each one
# over a strap pair's via stacks instead.
if {$::env(BANK_IR_FIX) == 1} {
  source $::env(SHARED_FLOW_DIR)/clock_cells_on_straps.tcl
} else {
  source $::env(SHARED_FLOW_DIR)/spread_clock_cells.tcl
}
detailed_placement
source $::env(SHARED_FLOW_DIR)/tree_constraints.tcl
estimate_parasitics -placement

# The moves cost the tree some of its balance, which it gets back here.
repair_clock_tree -max_skew 40
detailed_placement
estimate_parasitics -placement

source $::env(SHARED_FLOW_DIR)/stage_report.tcl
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
