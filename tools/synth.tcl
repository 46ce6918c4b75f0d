# Synthesis of one level, driven by the variables that tools/tools.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
# The first Liberty file sets the units (ps, fF), and the macros' views, in ns and pF, come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)

# Register and clock gate rules
# Registers pair by name with the RTL, so that the sign-off's RTL check and the equivalence
# checker can follow every flop. No flop may hold the complement of its register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Constraints
# SYNTH_SDC_DIR is a further folder that the constraints may source files from.
if {[info exists ::env(SYNTH_SDC_DIR)]} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

# The wrapper's ICG would be dropped where its enable is constant, so every one is kept.
set gates [get_cells -hierarchical -quiet $::env(SYNTH_CLOCK_GATES)]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Build
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Results
if {[info exists ::env(SYNTH_NETLIST)]} {
  write_netlist $::env(SYNTH_NETLIST)
} else {
  write_netlist $out/netlist.v
}
