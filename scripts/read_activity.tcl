# Power-virus activity read onto a final netlist, with the share of pins it annotates
foreach library $::env(ACTIVITY_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(ACTIVITY_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ACTIVITY_TOP)

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation -report_unannotated
