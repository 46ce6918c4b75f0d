# Constraints with the tree built: port budgets from the registers' mean clock arrival

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
