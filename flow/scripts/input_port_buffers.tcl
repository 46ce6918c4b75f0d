# A buffer behind every input port whose net reaches a cell other than a buffer
# The repairs after the tree and at global route remove buffers, the flow's input buffers among
# them, and at eight banks they left two inputs wired straight into logic. We put a buffer back
# beside the pin and route only the nets that this and the legalization change.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc bare_input {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net != "NULL" && [bare_input $net]} {
    lappend bare $bterm
  }
}

if {[llength $bare] > 0} {
  global_route -start_incremental

  set added 0
  foreach bterm $bare {
    set net [$bterm getNet]
    set feed [odb::dbNet_create $block "input_feed_$added"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $feed
    }
    set buffer [odb::dbInst_create $block $buffer_master "input_buffer_$added"]
    set pin_box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $feed
      }
    }
    utl::info FLW 971 "Input [$bterm getName] had no buffer: [$buffer getName] placed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um."
    incr added
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  write_guides $::env(RESULTS_DIR)/route.guide
}
utl::info FLW 972 "Buffers put behind [llength $bare] input ports."
