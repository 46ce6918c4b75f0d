# Take the macros' clock pins off the clock nets before the tree is built
# The tree builder would give the macros a tree of their own, clocked well before the flops
# around them. macro_clock_join.tcl hangs each pin on the register tree once it stands.

set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port != "NULL" && [$port getNet] != "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

set ::detached_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getName] ni $clock_nets} {
      continue
    }
    lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "Macro clock pins taken off the tree: [llength $::detached_macro_clocks]."
