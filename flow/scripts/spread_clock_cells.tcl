# Spread the clock tree's cells so that no two share a square of CLOCK_SPREAD_UM
# Cells of a crowded square move to the nearest free square off the macros and their keep-outs, and
# the next detailed placement legalizes them. Big buffers after neighbouring clock gates land in
# adjacent rows and share a supply rail, which row padding cannot part.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {int($::env(CLOCK_SPREAD_UM) * $dbu)}]
set columns [expr {[$core dx] / $step}]
set rows [expr {[$core dy] / $step}]

proc square_of {x y} {
  upvar core core step step
  return [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
}

# Squares that touch a macro or a hard placement blockage take no clock cell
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
set blocked [dict create]
foreach box $boxes {
  lassign [square_of [$box xMin] [$box yMin]] column_low row_low
  lassign [square_of [$box xMax] [$box yMax]] column_high row_high
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      dict set blocked [list $column $row] 1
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

# The first cell keeps its square; later ones move out to the nearest free one
set taken [dict create]
set moved 0
foreach inst [lsort -unique $clock_cells] {
  lassign [$inst getLocation] x y
  set square [square_of $x $y]
  if {![dict exists $taken $square]} {
    dict set taken $square 1
    continue
  }
  lassign $square column row
  set found {}
  for {set reach 1} {$reach < 8 && $found eq ""} {incr reach} {
    set ring {}
    for {set dc -$reach} {$dc <= $reach} {incr dc} {
      for {set dr -$reach} {$dr <= $reach} {incr dr} {
        if {max(abs($dc), abs($dr)) == $reach} {
          lappend ring [list [expr {abs($dc) + abs($dr)}] [expr {$column + $dc}] [expr {$row + $dr}]]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $ring] {
      lassign $candidate distance c r
      if {$c >= 0 && $r >= 0 && $c < $columns && $r < $rows &&
          ![dict exists $taken [list $c $r]] && ![dict exists $blocked [list $c $r]]} {
        set found [list $c $r]
        break
      }
    }
  }
  if {$found eq ""} {
    continue
  }
  dict set taken $found 1
  lassign $found c r
  $inst setLocation [expr {[$core xMin] + $c * $step + $step / 4}] [expr {[$core yMin] + $r * $step + $step / 4}]
  incr moved
}
utl::info FLW 965 "Clock cells spread: $moved of [llength [lsort -unique $clock_cells]] moved to squares of their own."
