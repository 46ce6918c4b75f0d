# Clock feed to the hardened blocks, so that their registers clock with the top's own
# The tree was built for the top's registers alone, with the blocks' clock pins taken off the
# clock net (macro_clock_detach.tcl). Each block pin now gets a driver in front of it in the
# spine, fed by a trunk of two buffers below the clock port. The pins must clock BLOCK_CLOCK_LATENCY
# (the block's mean register latency at SS) before the top's registers, so delay buffers go
# in front of the trunk, or of the register tree where the trunk is too slow already. The
# tree builder ignores set_clock_latency on pins, so this is done in cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latency $::env(BLOCK_CLOCK_LATENCY)
set trunk_cell BUFx16f_ASAP7_75t_SL
set driver_cell BUFx12_ASAP7_75t_SL
set ::block_clock_delay_cell BUFx4_ASAP7_75t_R
set scene [lindex [lmap each [sta::scenes] {$each name}] 0]

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Rising arrival at a pin, midway between early and late, as the port budgets take it
proc pin_arrival {name scene} {
  set text [sta::redirect_string_begin; report_arrival -scene $scene -digits 3 [get_pins $name]; sta::redirect_string_end]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 980 "No clock arrival at $name."
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival at the top's registers, from every fifth one
proc register_mean {scene} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[incr index] % 5 != 0} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [pin_arrival [get_full_name $pin] $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc block_pins {} {
  return [lmap entry $::detached_macro_clocks {format "%s/%s" [lindex $entry 0] [lindex $entry 1]}]
}

proc block_arrivals {scene} {
  return [lmap name [block_pins] {pin_arrival $name $scene}]
}

# New cells are legalized once at the end; until then they time where they were put.
proc time_again {} {
  estimate_parasitics -placement
}

# Spine from its rows
set spine_bottom Inf
set spine_top -Inf
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [[$row getBBox] yMin])}]
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Trunk below the clock port, one buffer for each half of the spine, so that neither drives
# more than half of its length
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_x [[$port getBBox] xCenter]
set tree_loads [lmap iterm [$port_net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
foreach side {west east} {
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] block_clock_trunk_$side]
  $trunk setLocation $port_x [expr {$spine_top - 4 * $row_height}]
  $trunk setPlacementStatus PLACED
  [input_of $trunk] connect $port_net
  # A net never shares its name with a cell, which the parasitics reader would take for a pin.
  set trunk_net($side) [odb::dbNet_create $block block_clock_$side]
  $trunk_net($side) setSigType CLOCK
  [output_of $trunk] connect $trunk_net($side)
}

# Repeaters at the bank columns
# A trunk buffer reaches the drivers of three banks a side over about 196 um. Where the
# farthest bank column lies further than BLOCK_CLOCK_TRUNK_REACH from the port (four columns a
# side, 294 um), each column gets a repeater in the middle of the spine, chained outward from
# the trunk, so that no trunk net is longer than one column pitch and the drivers hang on their
# own column's repeater.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [[$inst getBBox] xCenter]
  }
}
set columns [lsort -integer -unique $columns]
set reach [tcl::mathfunc::max {*}[lmap x $columns {expr {abs($x - $port_x)}}]]
set column_repeaters [expr {$reach > $::env(BLOCK_CLOCK_TRUNK_REACH) * $dbu}]
if {$column_repeaters} {
  set spine_middle [expr {($spine_top + $spine_bottom) / 2}]
  foreach side {west east} {
    set side_columns {}
    foreach x $columns {
      if {($x < $port_x) == ($side eq "west")} {
        lappend side_columns $x
      }
    }
    set side_columns [lsort -integer [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $side_columns]
    set feed $trunk_net($side)
    foreach x $side_columns {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] block_clock_column_$x]
      $repeater setLocation $x $spine_middle
      $repeater setPlacementStatus PLACED
      [input_of $repeater] connect $feed
      set column_net($x) [odb::dbNet_create $block block_clock_column_net_$x]
      $column_net($x) setSigType CLOCK
      [output_of $repeater] connect $column_net($x)
      set feed $column_net($x)
    }
  }
  utl::info FLW 983 [format "Block clock feed: %d column repeaters, farthest column %.1f um from the port." \
    [llength $columns] [expr {$reach / double($dbu)}]]
}

# A driver in front of each block pin
set index 0
foreach entry $::detached_macro_clocks {
  lassign $entry inst_name pin_name
  set bank [$block findInst $inst_name]
  set pin [$bank findITerm $pin_name]
  set box [$pin getBBox]
  set y [expr {[$box yCenter] > ($spine_top + $spine_bottom) / 2 ? $spine_top - 2 * $row_height : $spine_bottom + $row_height}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] "block_clock_driver_$index"]
  $driver setLocation [$box xCenter] $y
  $driver setPlacementStatus PLACED
  if {$column_repeaters} {
    [input_of $driver] connect $column_net([[$bank getBBox] xCenter])
  } else {
    [input_of $driver] connect $trunk_net([expr {[$box xCenter] < $port_x ? "west" : "east"}])
  }
  set net [odb::dbNet_create $block "block_clock_$index"]
  $net setSigType CLOCK
  [output_of $driver] connect $net
  $pin connect $net
  incr index
}
global_connect
time_again

# Delay buffers, each returning its input pin
set ::block_clock_delays 0
proc delay_before {pins location} {
  set name "block_clock_delay_$::block_clock_delays"
  set made [insert_buffer -buffer_cell $::block_clock_delay_cell -load_pins $pins -location $location \
    -buffer_name $name -net_name "${name}_net"]
  incr ::block_clock_delays
  if {[catch {$made getName} made_name]} {
    set made_name [get_full_name $made]
  }
  return "$made_name/A"
}

# Even out the block pins first, with delay buffers in front of the early pins' drivers,
# where a step is about 30 ps, then set their common offset
for {set round 0} {$round < 4} {incr round} {
  set arrivals [block_arrivals $scene]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set moved 0
  set index 0
  foreach arrival $arrivals {
    if {$latest - $arrival > 22.0} {
      set driver [$block findInst "block_clock_driver_$index"]
      lassign [$driver getLocation] x y
      delay_before [list "block_clock_driver_$index/A"] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr moved
    }
    incr index
  }
  if {$moved == 0} {
    break
  }
  time_again
}

set trunk_xy [list [expr {$port_x / double($dbu)}] [expr {($spine_top - 6 * $row_height) / double($dbu)}]]
for {set round 0} {$round < 16} {incr round} {
  set arrivals [block_arrivals $scene]
  set pins_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers [register_mean $scene]
  set offset [expr {$registers - $pins_mean - $latency}]
  utl::info FLW 981 [format "Block clock pins at %.1f ps (%.1f to %.1f), top registers at %.1f ps: %.1f ps off." \
    $pins_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $registers $offset]
  if {abs($offset) < 12.0} {
    break
  }
  if {$offset > 0} {
    # Pins too early: delay the whole trunk
    delay_before {block_clock_trunk_west/A block_clock_trunk_east/A} $trunk_xy
  } else {
    # Register tree too early: delay its root
    set tree_loads [list [delay_before $tree_loads $trunk_xy]]
  }
  time_again
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 982 "Block clock feed: [llength [block_pins]] pins, $::block_clock_delays delay buffers."
