# Partition targets of the top and the bank

set target_utilization 56.0
set utilization_margin 2.0
set max_channel 10.0
set max_slvt 35.0
set edge_reach 1.0

set failures 0
proc report {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# Inputs
foreach name {LEF_FILES BANK_LEF TOP_DEF BANK_DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
set missing 0
foreach file [concat $::env(LEF_FILES) $::env(BANK_LEF) $::env(TOP_DEF) $::env(BANK_DEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL inputs: missing $file"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
set db [ord::get_db]

# Bank utilization
# The bank DEF is read as text, because one session holds one block and the top takes it.
# Fillers and decaps are left out, so a routed and filled bank gives the placed figure.
set channel [open $::env(BANK_DEF)]
set units 0
set core {}
set cell_area 0.0
set unknown {}
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
    set site NULL
    foreach lib [$db getLibs] {
      if {[set found [$lib findSite [lindex $line 2]]] ne "NULL"} {
        set site $found
      }
    }
    set width [expr {$site eq "NULL" ? $step_x : [$site getWidth] * $units / [[$db getTech] getDbUnitsPerMicron]}]
    set height [expr {$site eq "NULL" ? 0 : [$site getHeight] * $units / [[$db getTech] getDbUnitsPerMicron]}]
    set box [list $x $y [expr {$x + $count_x * max($step_x, 1) - max($step_x, 1) + $width}] [expr {$y + $height}]]
    if {$core eq ""} {
      set core $box
    } else {
      set core [list [expr {min([lindex $core 0], [lindex $box 0])}] [expr {min([lindex $core 1], [lindex $box 1])}] \
                     [expr {max([lindex $core 2], [lindex $box 2])}] [expr {max([lindex $core 3], [lindex $box 3])}]]
    }
    continue
  }
  if {[regexp {^\s*COMPONENTS \d+} $line]} {
    set in_components 1
    continue
  }
  if {[regexp {^\s*END COMPONENTS} $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
    if {[regexp {^(FILLER|DECAP)} $cell]} {
      continue
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      dict incr unknown $cell
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
close $channel
if {$units == 0 || $core eq ""} {
  puts "FAIL inputs: $::env(BANK_DEF) has no units or rows"
  exit 1
}
if {[dict size $unknown]} {
  puts "FAIL inputs: no LEF for [dict keys $unknown] in $::env(BANK_DEF)"
  exit 1
}
set lef_units [[$db getTech] getDbUnitsPerMicron]
set core_area [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) / $units / $units}]
set cell_um2 [expr {$cell_area / $lef_units / $lef_units}]
set utilization [expr {100.0 * $cell_um2 / $core_area}]
report utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "ctc_bank %.1f%% (%.0f um2 of cells and macros in %.0f um2 of core), target %.0f%% within %.0f points" \
     $utilization $cell_um2 $core_area $target_utilization $utilization_margin]

# Top
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctc_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] == 0} {
  puts "FAIL inputs: no ctc_bank instance in $::env(TOP_DEF)"
  exit 1
}
foreach inst $banks {
  set box [$inst getBBox]
  puts [format "bank %-18s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channels between neighbours of one row
# Banks whose boxes overlap in y share a row, and the gap to the next bank along x is the
# channel. The gap between the rows is the spine, not a channel.
set widest 0.0
set channel_count 0
set channel_ok 1
foreach inst $banks {
  set box [$inst getBBox]
  set nearest {}
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] < [$box xMax]} {
      continue
    }
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [$other getName]]
    }
  }
  if {$nearest ne ""} {
    lassign $nearest gap neighbour
    incr channel_count
    puts [format "channel %s to %s %.3f um" [$inst getName] $neighbour $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $max_channel} {
      set channel_ok 0
    }
  }
}
report channel [expr {$channel_ok && $channel_count > 0}] \
  [format "%d channels, widest %.3f um, limit %.0f um" $channel_count $widest $max_channel]

# SLVT share at every level
# The bank's own share and the top's own share come from the project's SLVT script, and the
# flat share counts the bank once for every copy placed.
set script_dir [file dirname [file normalize [info script]]]
proc flavour_counts {path} {
  catch {exec tclsh [file join $::script_dir check_vt_share.tcl] $path} output
  set counts [dict create]
  foreach line [split $output "\n"] {
    if {[regexp {^(R|L|SL|SRAM)\s+(\d+)\s} $line -> flavour count]} {
      dict set counts $flavour $count
    }
  }
  if {[dict size $counts] != 4} {
    puts "FAIL inputs: no cell counts from $path"
    puts $output
    exit 1
  }
  return $counts
}
proc share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
}
set bank_counts [flavour_counts $::env(BANK_DEF)]
set top_counts [flavour_counts $::env(TOP_DEF)]
set flat_counts [dict create]
foreach flavour {R L SL SRAM} {
  dict set flat_counts $flavour [expr {[dict get $top_counts $flavour] + [llength $banks] * [dict get $bank_counts $flavour]}]
}
foreach {level counts} [list ctc_bank $bank_counts fernbird_ctc $top_counts flat $flat_counts] {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "vt %-12s R %6d L %6d SL %6d SRAM %3d" $level [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [dict get $counts SRAM]]
  report "vt_share $level" [expr {$total > 0 && [share $counts] <= $max_slvt}] \
    [format "SLVT %.2f%% of %d cells, limit %.0f%%" [share $counts] $total $max_slvt]
}

# Bank pins on the edge that faces the spine
# The spine runs between the rows, so a bank above the die's middle must have its signal pins
# on its south edge and a bank below it on its north edge.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [expr {int($edge_reach * $dbu)}]
set pins_checked 0
set stray {}
foreach inst $banks {
  set box [$inst getBBox]
  set faces_south [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pins_checked
    if {$faces_south} {
      set distance [expr {[$pin_box yMin] - [$box yMin]}]
    } else {
      set distance [expr {[$box yMax] - [$pin_box yMax]}]
    }
    if {$distance > $reach} {
      lappend stray "[$inst getName]/[$mterm getName]"
    }
  }
}
report "pin_side banks" [expr {$pins_checked > 0 && [llength $stray] == 0}] \
  "[expr {$pins_checked - [llength $stray]}] of $pins_checked bank pins face the spine[expr {[llength $stray] ? ", first stray [lindex $stray 0]" : ""}]"

# Top ports by interface
proc port_side {name} {
  switch -regexp -- $name {
    {^(lookup|verdict)} { return west }
    {^ft_} { return east }
    {^scan_(in|out)} { return {north south} }
    default { return north }
  }
}
set wrong {}
set ports_checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$bterm getBBox]
  set gaps [dict create \
    west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}] \
    south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  incr ports_checked
  if {$side ni [port_side [$bterm getName]]} {
    lappend wrong "[$bterm getName] on $side"
  }
}
report "pin_side top" [expr {$ports_checked > 0 && [llength $wrong] == 0}] \
  "[expr {$ports_checked - [llength $wrong]}] of $ports_checked ports on their interface's edge[expr {[llength $wrong] ? ", first stray [lindex $wrong 0]" : ""}]"

if {$failures} {
  exit 1
}
exit 0
