# A buffer of its own in front of every output port that switches and lacks one
# Scan chains are stitched after the flow has buffered the ports, and a chain whose end took a
# tied output's place drives its port straight from the last flop.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set core [$block getCoreArea]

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

set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set driver_name [[[$driver getInst] getMaster] getName]
  if {[regexp {^TIE} $driver_name] || ([llength [$net getITerms]] == 1 && [regexp {^BUF} $driver_name])} {
    continue
  }

  # Buffer at the pin
  # The port keeps its net, and with it the net's name. A new net takes the driver and the
  # other readers, so that no inner net is left with the port's name.
  set feed [odb::dbNet_create $block "port_feed_$added"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  [input_of $buffer] connect $feed
  [output_of $buffer] connect $net
  incr added
}
global_connect
utl::info FLW 970 "Buffers put in front of $added output ports."
