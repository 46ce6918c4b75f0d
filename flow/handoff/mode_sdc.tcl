# Constraints of one mode with every port budget resolved against the routed clock tree

define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)
foreach corner $::env(SDC_CORNERS) {
  read_spef -corner $corner $::env(SDC_SPEF_$corner)
}

# The budgets count from the clock arrival at the register nearest the mean at every corner,
# which the constraints can find only on a built tree. write_sdc names that register as the
# reference pin of each budget, so the file needs neither the sign-off command's procedures nor the layout.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
