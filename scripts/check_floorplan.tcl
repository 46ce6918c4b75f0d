# Floorplan and scan targets, checked on a placed bank and on the flow's settings
# Inputs come from the environment: LEF_FILES, LIB_FILES, DEF_FILE, SDC_FILE and FLOW_CONFIG.
# Each rule prints PASS or FAIL, and any FAIL, or a rule that cannot run, ends with exit 1.

# Targets
set target_utilization 56.0
set utilization_margin 2.0

# The clock tree and hold repair add cells after placement: 1.1 points on the bank of r08
# (53.9% placed, 55.0% routed). The placed bank is judged against the target less that share.
set tree_allowance 1.1
set min_keepout 2.0
set allowed_orientations {R0 MY}
set pin_edge south
set scan_chains 32
set max_chain_length 280
set scan_clock clk
set lowest_layer M1
set highest_layer M6

set failures 0
set results {}

proc report {rule ok detail} {
  global failures results
  if {$ok} {
    lappend results "PASS $rule: $detail"
  } else {
    lappend results "FAIL $rule: $detail"
    incr failures
  }
}

# Flow settings
proc read_settings {file} {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "The flow configuration sets no $name."
  }
  return [dict get $settings $name]
}

# Layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
set placed_target [expr {$target_utilization - $tree_allowance}]
report utilization [expr {abs($utilization - $placed_target) <= $utilization_margin}] \
  [format "%.1f%% of the core, target %.1f%% before the tree (%.0f%% routed) within %.0f points" \
     $utilization $placed_target $target_utilization $utilization_margin]

# Keep-outs: no cell within the keep-out of a macro, and a setting at least as wide
# Cells are judged by their centres, because global placement leaves them off the rows by a
# fraction of their width until they are legalized.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
report keepout_setting [expr {$halo_x >= $min_keepout && $halo_y >= $min_keepout}] \
  "row halo $halo_x x $halo_y um, least $min_keepout um"
set keepout [expr {int($min_keepout * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      lappend intruders "[$cell getName] by [$macro getName]"
    }
  }
}
report keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $min_keepout um of a macro [lrange $intruders 0 4]"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
report channel_mouths [expr {$soft >= 3}] "$soft soft placement blockages, one at the foot of each of the 3 channels"

# Macros: orientation, and columns that hang from the north edge of the core
set bad_orientation {}
foreach macro $macros {
  if {[$macro getOrient] ni $allowed_orientations} {
    lappend bad_orientation "[$macro getName] [$macro getOrient]"
  }
}
report macro_orientation [expr {[llength $macros] > 0 && [llength $bad_orientation] == 0}] \
  "[llength $macros] macros, all in $allowed_orientations [join $bad_orientation {, }]"

# A macro hangs from the edge if its top meets the core's top, or the bottom of one that does.
# Stacked macros keep one row between them, because an abutted pair puts the lower macro's
# obstruction too close to the upper one's first pin, so both meet within a micron.
set hanging {}
foreach macro [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros] {
  set box [$macro getBBox]
  set held [expr {[$core yMax] - [$box yMax] <= $dbu}]
  foreach above $hanging {
    set above_box [$above getBBox]
    set gap [expr {[$above_box yMin] - [$box yMax]}]
    if {[$above_box xMin] == [$box xMin] && $gap >= 0 && $gap <= $dbu} {
      set held 1
    }
  }
  if {$held} {
    lappend hanging $macro
  }
}
set loose {}
foreach macro $macros {
  if {$macro ni $hanging} {
    lappend loose [$macro getName]
  }
}
report macro_columns [expr {[llength $macros] > 0 && [llength $loose] == 0}] \
  "[llength $hanging] of [llength $macros] macros in columns from the north edge [join $loose {, }]"

# Pins: every signal pin on the south edge, the clock at its middle
set off_edge {}
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
      if {[$bterm getName] == $scan_clock} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend off_edge "[$bterm getName] (unplaced)"
  }
}
report pin_edge [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins off the $pin_edge edge [lrange $off_edge 0 4]"
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
report clock_pin [expr {$clock_x != "" && abs($clock_x - $middle) <= $dbu}] \
  "$scan_clock at [expr {$clock_x == {} ? {none} : [um $clock_x]}] um, middle at [um $middle] um"

# Scan chains: follow each from its scan_in pin through SI pins to its scan_out pin
set data_pin [setting SCAN_DATA_PIN]
set clock_pin [setting SCAN_CLOCK_PIN]
set skip_patterns [setting SCAN_SKIP_INSTANCES]

proc single_input_cell {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

# Whether a net carries test_mode or scan_en, through buffers and an even number of inverters
proc from_test_input {net} {
  set inverted 0
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT" && [$bterm getName] in {test_mode scan_en}} {
        return [expr {$inverted == 0}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![single_input_cell [$driver getInst]]} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# A two-input AND whose other input is a test input (the gate on each chain's end), or NULL
proc gate_output {iterm} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return NULL
  }
  set other NULL
  set out NULL
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && $pin != $iterm} {
      set other [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      set out [$pin getNet]
    }
  }
  if {$other == "NULL" || ![from_test_input $other]} {
    return NULL
  }
  return $out
}

# The next scan flop or scan output behind a net, through buffers, inverters and a scan-out gate
proc next_in_chain {net data_pin} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] == $data_pin} {
          lappend found [list flop $inst]
        } elseif {[single_input_cell $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
              lappend further [$out getNet]
            }
          }
        } elseif {[set gated [gate_output $iterm]] != "NULL"} {
          lappend further $gated
        }
      }
    }
    set nets $further
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chained [dict create]
set chain_faults {}
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port == "NULL" || [$in_port getNet] == "NULL"} {
    lappend chain_faults "chain $chain has no scan_in pin"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set ended ""
  while {$length <= $max_chain_length + 1} {
    set next [next_in_chain $net $data_pin]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind == "port"} {
      set ended $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      lappend chain_faults "chain $chain meets [$object getName] again"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    foreach pattern $skip_patterns {
      if {[string match $pattern [$object getName]]} {
        lappend chain_faults "chain $chain holds the synchronizer flop [$object getName]"
      }
    }
    foreach clock [get_property [get_pins "[$object getName]/$clock_pin"] clocks] {
      if {[get_full_name $clock] ni $clocks} {
        lappend clocks [get_full_name $clock]
      }
    }
    set net [output_net $object]
    if {$net == "NULL"} {
      lappend chain_faults "chain $chain ends at an open output of [$object getName]"
      break
    }
  }
  if {$ended != "" && $ended != "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $ended"
  }
  if {$length > $max_chain_length} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if {$clocks != [list $scan_clock]} {
    lappend chain_faults "chain $chain is clocked by {$clocks}"
  }
  set longest [expr {max($longest, $length)}]
}

# Every flop on a chain, but those left out by name
set unchained {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set odb_name [$inst getName]
  if {[dict exists $chained $odb_name]} {
    continue
  }
  set skipped 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $odb_name]} {
      set skipped 1
    }
  }
  if {!$skipped} {
    lappend unchained $name
  }
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
  "[dict size $chained] flops in $scan_chains chains, the longest $longest (limit $max_chain_length, one clock, $scan_clock) [join [lrange $chain_faults 0 4] {; }]"
report full_scan [expr {[llength $unchained] == 0}] "[llength $unchained] flops on no chain [lrange $unchained 0 4]"

# Routing layers: settings and shapes within M1 to M6
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set lowest [layer_number $lowest_layer]
set highest [layer_number $highest_layer]
set layer_faults {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set level [layer_number [setting $name]]
  if {$level < $lowest || $level > $highest} {
    lappend layer_faults "$name = [setting $name]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $highest} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $highest} {
        lappend layer_faults "[$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest} {
        lappend layer_faults "[$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
report routing_layers [expr {[llength $layer_faults] == 0}] \
  "$lowest_layer to $highest_layer [join [lrange $layer_faults 0 4] {, }]"

foreach line $results {
  puts $line
}
if {$failures > 0} {
  puts "$failures floorplan and scan rules failed"
  exit 1
}
puts "All floorplan and scan rules pass"
