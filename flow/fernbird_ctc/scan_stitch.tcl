# Top-level scan chains by location, after the first global placement
# The top's chains follow the banks' on the scan ports. Each clock gets its own chains, in the
# order of SCAN_CLOCK_CHAINS (a clock and its chain count), so no chain mixes clocks. Within a
# clock, flops are cut into strips of equal count from west to east. A chain runs south down the
# west half of its strip and back north up the east half, so that both ends lie at the spine's
# north side, below the scan pins. The kit's scan flops have only QN, so every chain inverts at
# each flop.

set block [ord::get_db_block]
set data_pin $::env(SCAN_DATA_PIN)
set clock_pin $::env(SCAN_CLOCK_PIN)
set max_length $::env(SCAN_MAX_LENGTH)
set first_chain $::env(SCAN_FIRST_CHAIN)

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net that feeds a port's readers: behind the port buffer, if one was added
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 940 "No port $name."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential] == 0 && [llength [signal_inputs $inst]] == 1} {
      set out [signal_output $inst]
      if {$out != "NULL" && [$out getNet] != "NULL"} {
        return [$out getNet]
      }
    }
  }
  return $net
}

# Join a chain's end to a tied output: follow the port's drivers back to the tie cell, cut the
# tie off and feed its last reader, or the port itself, from the chain
proc join_tied_output {name chain_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set reader NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      utl::error FLW 941 "Output $name has no driver."
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 942 "Output $name is driven by logic ([$inst getName]), not by a tie."
    }
    set reader [lindex $inputs 0]
    set net [$reader getNet]
  }
  if {[llength [signal_inputs $inst]] != 0} {
    utl::error FLW 943 "Output $name: no tie cell within 8 cells."
  }
  if {$reader == "NULL"} {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      $bterm connect $chain_net
      odb::dbNet_destroy $net
    } else {
      $bterm disconnect
      $bterm connect $chain_net
    }
    return
  }
  $reader disconnect
  $reader connect $chain_net
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Gate a chain's end with the test mode
# A chain ends on whatever flop lies last in its strip, and most flops have no reset, so without
# the gate scan_out would be unknown after reset and toggle in operation. With test_mode low the
# port reads 0, as in the RTL; in scan test (shift and capture) it passes the chain. test_mode is
# static, where scan_en would put its whole tree on the port's path. The gate sits on the last
# flop.
proc gate_chain_end {chain_net enable_net last_inst name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
  if {$master == "NULL"} {
    utl::error FLW 995 "No cell $::env(SCAN_OUT_GATE_CELL) for the scan-out gates."
  }
  set gate [odb::dbInst_create $block $master "${name}_gate"]
  set out [odb::dbNet_create $block "${name}_gated"]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getIoType] [$mterm getName]
  }
  set inputs [lsort [lmap {dir pin} $pins {expr {$dir == "INPUT" ? $pin : [continue]}}]]
  set outputs [lmap {dir pin} $pins {expr {$dir == "OUTPUT" ? $pin : [continue]}}]
  if {[llength $inputs] != 2 || [llength $outputs] != 1} {
    utl::error FLW 996 "$::env(SCAN_OUT_GATE_CELL) is not a two-input gate."
  }
  [$gate findITerm [lindex $inputs 0]] connect $chain_net
  [$gate findITerm [lindex $inputs 1]] connect $enable_net
  [$gate findITerm [lindex $outputs 0]] connect $out
  lassign [$last_inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate setSourceType TIMING
  return $out
}

# Scan flops by clock
set chain_counts [dict create {*}$::env(SCAN_CLOCK_CHAINS)]
dict for {clock count} $chain_counts {
  dict set flops_of $clock {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] == "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clocks [get_full_name [get_property [get_pins "[$inst getName]/$clock_pin"] clocks]]
  if {[llength $clocks] != 1 || ![dict exists $chain_counts $clocks]} {
    utl::error FLW 944 "Scan flop [$inst getName] is clocked by {$clocks}, which has no chains."
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $clocks [list $inst $x $y]
}

# Scan pins above their chains
# The pin placer put the top's scan pins before the chains existed, so each pair moves to the
# north edge above the middle of its chain's strip, on the nearest free M7 tracks.
set die [$block getDieArea]
set pin_layer [[ord::get_db_tech] findLayer M7]
set pin_tracks [lsort -integer [[$block findTrackGrid $pin_layer] getGridX]]
set taken [dict create]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    dict set taken [lsearch -sorted -integer -bisect $pin_tracks [$box xCenter]] 1
  }
}
proc free_track {x} {
  upvar pin_tracks pin_tracks taken taken
  set index [lsearch -sorted -integer -bisect $pin_tracks $x]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate >= 2 && $candidate < [llength $pin_tracks] - 2 && ![dict exists $taken $candidate] &&
          ![dict exists $taken [expr {$candidate - 1}]] && ![dict exists $taken [expr {$candidate + 1}]]} {
        dict set taken $candidate 1
        return [lindex $pin_tracks $candidate]
      }
    }
  }
  utl::error FLW 939 "No free M7 track on the north edge near $x."
}
proc move_pin {name x} {
  upvar pin_tracks pin_tracks taken taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set track [free_track $x]
  place_pin -pin_name $name -layer M7 -location [list [expr {$track / double($dbu)}] \
    [expr {[[$block getDieArea] yMax] / double($dbu)}]] -force_to_die_boundary
}
suppress_message PPL 70

set enable_net [port_net $::env(SCAN_OUT_GATE_PORT)]

# Chains, numbered on from the banks' last one
set chain $first_chain
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
dict for {clock chains} $chain_counts {
  set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
  set count [llength $flops]
  if {$count > $chains * $max_length} {
    utl::error FLW 945 "$count flops on $clock need more than $chains chains of $max_length."
  }
  if {$count < $chains} {
    utl::error FLW 946 "$count flops on $clock cannot fill $chains chains."
  }

  for {set index 0} {$index < $chains} {incr index} {
    set bit [expr {$chain + $index}]
    set first [expr {$index * $count / $chains}]
    set last [expr {($index + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 2 [lrange $strip $half end]]]

    # A chain must not end on a synchronizer's first stage, whose output the port would see
    # settle late.
    set tail [[lindex $order end 0] getName]
    if {[string match *meta* $tail]} {
      utl::error FLW 947 "Chain $bit would end on the synchronizer stage $tail."
    }

    set middle [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
    move_pin "$::env(SCAN_IN_PORT)\[$bit\]" $middle
    move_pin "$::env(SCAN_OUT_PORT)\[$bit\]" $middle

    set previous [port_net "$::env(SCAN_IN_PORT)\[$bit\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm $data_pin]
      $si disconnect
      $si connect $previous
      set output [signal_output $inst]
      set previous [$output getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
        $output connect $previous
      }
    }
    set previous [gate_chain_end $previous $enable_net [lindex $order end 0] "scan_out_$bit"]
    join_tied_output "$::env(SCAN_OUT_PORT)\[$bit\]" $previous
    puts $report "$bit\t$clock\t[llength $order]\t[[lindex $order 0 0] getName]\t$tail"
  }
  utl::info FLW 948 "Scan stitch: $count flops on $clock in chains $chain to [expr {$chain + $chains - 1}], at most [expr {($count + $chains - 1) / $chains}] each."
  incr chain $chains
}
close $report
unsuppress_message PPL 70

# Supplies of the scan-out gates
global_connect
