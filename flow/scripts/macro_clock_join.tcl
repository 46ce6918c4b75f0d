# Hang the macros' clock pins on the register tree
# Each pin gets a copy of the leaf cell nearest to it, fed from the same net, so that the macro
# is clocked about when the flops beside it are. The copy is placed at the pin and legalized
# with the next detailed placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [llength [$inst getITerms]] == 4}]
}

# A net is on the free-running clock if buffers and inverters alone lead back to a port.
# Nets behind a clock gate are never used, since the macro would be gated with them.
proc free_running {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[signal_input_of [$driver getInst]] getNet]
  }
  return 0
}

# Leaf cells: buffers and inverters of the free-running tree that drive register clock pins
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver == "NULL" || [dict exists $leaves [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  if {[is_repeater $inst] && [free_running [[signal_input_of $inst] getNet]]} {
    dict set leaves [$inst getName] $inst
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 961 "No leaf buffers of a free-running clock tree found."
}

set joined 0
foreach entry $::detached_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set macro_pin [$macro findITerm $pin_name]
  set box [$macro_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest leaf
  set best NULL
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[signal_input_of $best] getNet]

  # Copy of the leaf at the pin
  set copy [odb::dbInst_create $block [$best getMaster] "${inst_name}.clock_leaf"]
  set width [[$best getMaster] getWidth]
  set x [expr {[[$macro getBBox] xMin] == [$box xMin] ? $pin_x - $width : $pin_x}]
  $copy setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [[$best getMaster] getHeight])}]
  $copy setPlacementStatus PLACED
  [signal_input_of $copy] connect $feed
  set net [odb::dbNet_create $block "${inst_name}.clock"]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $macro_pin connect $net
  utl::info FLW 962 [format "%s/%s on %s (leaf %s, %.1f um away)." $inst_name $pin_name [$feed getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr joined
}
global_connect
utl::info FLW 963 "Macro clock pins joined to the register tree: $joined."
