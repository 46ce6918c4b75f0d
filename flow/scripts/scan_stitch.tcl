# Stitch scan chains by location, after the first global placement
# Flops are cut into strips of equal count from west to east, one strip a chain. A chain runs
# north up the west half of its strip and back south down the east half, so that both of its
# ends lie near the south edge, where its scan_in and scan_out pins are. The kit's scan flops
# have only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set data_pin $::env(SCAN_DATA_PIN)
set clock_pin $::env(SCAN_CLOCK_PIN)
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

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
  set net [[[ord::get_db_block] findBTerm $name] getNet]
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
      utl::error FLW 930 "Output $name has no driver."
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 931 "Output $name is driven by logic ([$inst getName]), not by a tie."
    }
    set reader [lindex $inputs 0]
    set net [$reader getNet]
  }
  if {[llength [signal_inputs $inst]] != 0} {
    utl::error FLW 932 "Output $name: no tie cell within 8 cells."
  }
  if {$reader == "NULL"} {
    odb::dbInst_destroy $inst
    $bterm connect $chain_net
    odb::dbNet_destroy $net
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
    utl::error FLW 993 "No cell $::env(SCAN_OUT_GATE_CELL) for the scan-out gates."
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
    utl::error FLW 994 "$::env(SCAN_OUT_GATE_CELL) is not a two-input gate."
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

# Scan flops and their clocks
if {[llength $::env(SCAN_CLOCKS)] != 1} {
  utl::error FLW 934 "Chains for one clock only; $::env(SCAN_CLOCKS) would need chains of their own."
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $data_pin] == "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clocks [get_full_name [get_property [get_pins "[$inst getName]/$clock_pin"] clocks]]
  if {$clocks != $::env(SCAN_CLOCKS)} {
    utl::error FLW 933 "Scan flop [$inst getName] is clocked by {$clocks}, not by $::env(SCAN_CLOCKS)."
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count > $chains * $max_length} {
  utl::error FLW 935 "$count scan flops need more than $chains chains of $max_length."
}

set enable_net [port_net $::env(SCAN_OUT_GATE_PORT)]

# Strips and chain order
set flops [lsort -integer -index 1 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tflops\tfirst\tlast"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm $data_pin] connect $previous
    set output [signal_output $inst]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
      $output connect $previous
    }
  }

  set previous [gate_chain_end $previous $enable_net [lindex $order end 0] "scan_out_$chain"]
  join_tied_output "$::env(SCAN_OUT_PORT)\[$chain\]" $previous
  puts $report "$chain\t[llength $order]\t[[lindex [lindex $order 0] 0] getName]\t[[lindex [lindex $order end] 0] getName]"
}
close $report
utl::info FLW 936 "Scan stitch: $count flops in $chains chains of at most [expr {($count + $chains - 1) / $chains}]."

# Supplies of the scan-out gates
global_connect
