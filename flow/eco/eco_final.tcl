# Final database of a metal-only ECO: fill, database, DEF, netlist and parasitics

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set final $::env(ECO_FINAL_DIR)
set design $::env(ECO_DESIGN)

# Fill
# No cell has moved, so the rows have no gap that the release's fill left open, and any filler
# placed here would be a base-layer change.
set cell_count [llength [$block getInsts]]
filler_placement $::env(ECO_FILL_CELLS)
set added [expr {[llength [$block getInsts]] - $cell_count}]
if {$added != 0} {
  utl::error ECO 20 "Fill placed $added cells."
}
utl::info ECO 21 "Fill placed no cell, $cell_count cells as before."

write_db $final/$design.odb
write_def $final/$design.def

# Netlist without the cells that have no signal pin (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final/$design.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $final/$design.spef
