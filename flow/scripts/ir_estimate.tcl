# Static IR estimate of a routed block at the typical corner, with a voltage file for each supply
# Macro powers are read from the sign-off configuration's [power.macro_mw] table, so that both
# use the same figures. Every other net switches at IR_ACTIVITY transitions a cycle.

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power

# Macro powers
set macro_mw [dict create]
set section ""
set channel [open $::env(IR_MACRO_POWER_FILE)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $channel
if {[dict size $macro_mw] == 0} {
  utl::error FLW 980 "No \[power.macro_mw\] table in $::env(IR_MACRO_POWER_FILE)."
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    incr count
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 981 "No power given for macro [$inst getName] ($master)."
  }
}
utl::info FLW 982 "Macro powers set on $count instances."

# Drop on each supply, fed at the block's own supply pins as its parent feeds them
foreach {net volts} [list VDD $::env(IR_SUPPLY_V) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(IR_DIR)/$net.csv
}
