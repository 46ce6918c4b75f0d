# Timing view of a routed block for one corner, and on the slow corner its abstract
# Run once for each corner, in a session of its own: with several corners loaded, the fast
# view takes the slow corner's clock to output and hides hold misses at the top.

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib

# The block covers M1 to M6 over its whole outline, which leaves M7 and above to its parent.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
