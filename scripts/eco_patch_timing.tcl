# Setup estimate of a gate-level patch on the routed bank, with wires estimated from placement
# The same estimate runs before and after the patch, so that the two compare. The routed
# database's own parasitics hold no wires for the patch's nets.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      continue
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL"} {
        return 0
      }
    }
    return 1
  }
  return 0
}

proc worst_slack {} {
  return [format %.1f [get_property [lindex [find_timing_paths -path_delay max] 0] slack]]
}

proc slack_after {instance} {
  set paths [find_timing_paths -through [get_pins -of_objects [get_cells $instance] -filter "direction == output"] \
    -path_delay max]
  if {[llength $paths] == 0} {
    return unconstrained
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Patch rows, and the design cells whose pins move off a net that is not a tie's
set rows {}
set moved {}
set patch [open $::env(PATCH_FILE)]
gets $patch header
while {[gets $patch line] >= 0} {
  lassign [split $line "\t"] action instance pin net
  lappend rows [list $action $instance $pin $net]
  if {$action == "disconnect" && ![driven_by_tie [$block findNet $net]]} {
    lappend moved $instance
  }
}
close $patch

set report [open $::env(TIMING_REPORT) w]
puts $report "stage\tpoint\tslack_ps"
estimate_parasitics -placement
puts $report "release\tworst\t[worst_slack]"
foreach instance $moved {
  puts $report "release\t$instance\t[slack_after $instance]"
}

# Spares and their tie nets are dont-touch in the database, so each touched cell and net is
# freed before its pin moves.
foreach row $rows {
  lassign $row action instance pin net
  set inst [$block findInst $instance]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  if {$action == "disconnect"} {
    $iterm disconnect
  } else {
    set target [$block findNet $net]
    if {$target == "NULL"} {
      set target [odb::dbNet_create $block $net]
    }
    $iterm connect $target
  }
}

estimate_parasitics -placement
puts $report "patched\tworst\t[worst_slack]"
foreach instance $moved {
  puts $report "patched\t$instance\t[slack_after $instance]"
}
close $report
report_checks -path_delay max -through [get_nets eco1_*] -format full_clock_expanded
