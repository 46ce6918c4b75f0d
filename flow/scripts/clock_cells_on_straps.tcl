# Place each clock cell over a via stack of the CLOCK_STRAP_LAYER straps, one to a slot
# A slot is one strap pair's column, CLOCK_SPREAD_UM tall. A cell halfway between two straps
# draws its current through some 2.7 um of the thin M1 and M2 rails, which for a big SLVT buffer
# is most of its drop, while over the straps it reaches a via stack at once.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {int($::env(CLOCK_SPREAD_UM) * $dbu)}]
set rows [expr {[$core dy] / $step}]

# Strap pairs
# Each column sits halfway between a power strap and the ground strap beside it.
set strap_layer $::env(CLOCK_STRAP_LAYER)
set centres [dict create POWER {} GROUND {}]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        dict lappend centres $type [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set power_x [lsort -integer -unique [dict get $centres POWER]]
set ground_x [lsort -integer -unique [dict get $centres GROUND]]
if {[llength $power_x] < 2 || [llength $ground_x] < 2} {
  utl::error FLW 966 "No vertical $strap_layer straps found on both supplies."
}
set columns {}
foreach x $power_x {
  set nearest [lindex $ground_x 0]
  foreach g $ground_x {
    if {abs($g - $x) < abs($nearest - $x)} {
      set nearest $g
    }
  }
  lappend columns [expr {($x + $nearest) / 2}]
}
set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]

proc column_of {x} {
  upvar columns columns
  set best 0
  for {set c 1} {$c < [llength $columns]} {incr c} {
    if {abs([lindex $columns $c] - $x) < abs([lindex $columns $best] - $x)} {
      set best $c
    }
  }
  return $best
}

# Blocked slots
# A slot is judged by its middle half, where its cell lands, and is blocked when that strip
# leaves the core or touches a macro or a hard placement blockage.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
  }
}
set reach_x [expr {$pitch / 4}]
set blocked [dict create]
for {set c 0} {$c < [llength $columns]} {incr c} {
  set x_low [expr {[lindex $columns $c] - $reach_x}]
  set x_high [expr {[lindex $columns $c] + $reach_x}]
  for {set r 0} {$r < $rows} {incr r} {
    set y_low [expr {[$core yMin] + $r * $step}]
    set y_high [expr {$y_low + $step}]
    if {$x_low < [$core xMin] || $x_high > [$core xMax]} {
      dict set blocked [list $c $r] 1
      continue
    }
    foreach box $boxes {
      if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
        dict set blocked [list $c $r] 1
        break
      }
    }
  }
}

# Clock cells: the drivers of clock nets, clock gates included
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK" && [$net getFirstOutput] != "NULL"} {
    lappend clock_cells [[$net getFirstOutput] getInst]
  }
}

# Every cell goes to the free slot nearest to it, over the strap pair's middle.
# The widest cells choose first, because they draw the most current.
set ordered {}
foreach inst [lsort -unique $clock_cells] {
  lappend ordered [list [[$inst getMaster] getWidth] $inst]
}
set taken [dict create]
set moved 0
set unplaced 0
set travel 0
foreach entry [lsort -integer -decreasing -index 0 $ordered] {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set centre_x [expr {$x + $width / 2}]
  set column [column_of $centre_x]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $step))}]
  set found {}
  for {set reach 0} {$reach < 8 && $found eq ""} {incr reach} {
    set ring {}
    for {set dc -$reach} {$dc <= $reach} {incr dc} {
      for {set dr -$reach} {$dr <= $reach} {incr dr} {
        if {max(abs($dc), abs($dr)) == $reach} {
          set c [expr {$column + $dc}]
          set r [expr {$row + $dr}]
          if {$c < 0 || $r < 0 || $c >= [llength $columns] || $r >= $rows} {
            continue
          }
          set distance [expr {abs([lindex $columns $c] - $centre_x) + abs([$core yMin] + $r * $step + $step / 4 - $y)}]
          lappend ring [list $distance $c $r]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $ring] {
      lassign $candidate distance c r
      if {![dict exists $taken [list $c $r]] && ![dict exists $blocked [list $c $r]]} {
        set found [list $c $r]
        break
      }
    }
  }
  if {$found eq ""} {
    incr unplaced
    continue
  }
  dict set taken $found 1
  lassign $found c r
  set new_x [expr {[lindex $columns $c] - $width / 2}]
  set new_y [expr {[$core yMin] + $r * $step + $step / 4}]
  set travel [expr {$travel + abs($new_x - $x) + abs($new_y - $y)}]
  $inst setLocation $new_x $new_y
  incr moved
}
set count [llength [lsort -unique $clock_cells]]
utl::info FLW 967 [format "Clock cells on straps: %d of %d moved, %d left where they were, %.2f um mean move." \
  $moved $count $unplaced [expr {$moved ? double($travel) / $moved / $dbu : 0}]]
