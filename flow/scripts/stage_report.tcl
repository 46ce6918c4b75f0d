# Stage figures: setup at the slow corner, hold at the fast one, the clock tree, cells by Vt

# One path comes back for each path group, in no order of slack, so the worst is taken over all.
proc worst_path_slack {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.1f $worst]
}

# Arrival of a clock's rising edge at each register clock pin, midway between early and late
proc register_arrivals {clock scene} {
  set head "($clock ^) r "
  set block [ord::get_db_block]
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set text [sta::redirect_string_begin; report_arrival -scene $scene -digits 3 $pin; sta::redirect_string_end]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc write_stage_report {file} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [lindex $scenes 0]
  set fast [lindex $scenes end]
  set out [open $file w]

  # Timing
  puts $out "setup_wns_ps $slow [worst_path_slack max $slow]"
  puts $out [format "setup_tns_ps %s %.1f" $slow [sta::total_negative_slack -max]]
  puts $out "hold_wns_ps $fast [worst_path_slack min $fast]"
  puts $out "hold_wns_ps $slow [worst_path_slack min $slow]"

  # Cells by Vt
  # Taps, fill and decaps have no function and are left out of the shares.
  set counts [dict create L 0 R 0 SL 0 physical 0 macro 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  set logic [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts $out "cells $logic"
  foreach vt {L R SL} {
    puts $out [format "cells_%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
  }
  puts $out "cells_physical [dict get $counts physical]"
  puts $out "macros [dict get $counts macro]"
  puts $out "area [string trim [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]]"

  # Clock tree
  # Arrivals are taken midway between early and late, as the port budgets take them, at the
  # registers' clock pins. Macros and clock gates are no registers here.
  set port_cells [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]
  # A cell in a port's fanout with no clock pin (a scan-out gate) adds nothing.
  set port_pins [get_fanin -to [all_outputs] -startpoints_only]
  foreach cell $port_cells {
    lappend port_pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
  }
  set port_names [lsort -unique [lmap pin $port_pins {get_full_name $pin}]]
  foreach scene $scenes {
    set arrivals [register_arrivals clk $scene]
    set times [dict values $arrivals]
    if {[llength $times] == 0} {
      puts $out "clock_insertion_ps $scene none"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts $out [format "clock_insertion_ps %s max %.1f mean %.1f min %.1f" $scene $latest $mean $earliest]
    puts $out [format "clock_skew_ps %s %.1f over %d registers" $scene [expr {$latest - $earliest}] [llength $times]]
    set offset 0.0
    foreach name $port_names {
      if {[dict exists $arrivals $name]} {
        set offset [expr {max($offset, abs([dict get $arrivals $name] - $mean))}]
      }
    }
    puts $out [format "port_register_offset_ps %s %.1f" $scene $offset]
  }
  foreach scene $scenes {
    puts $out "\nclock latency with derates at $scene"
    puts $out [sta::redirect_string_begin; report_clock_latency -scenes $scene -digits 1; sta::redirect_string_end]
  }
  close $out
}
