# Pin sides of the top, from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return $names
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# Spine mouths, from the rows that the spine keeps
# Port 0's lookup and verdict pins take the upper half of the west mouth and port 1's the
# lower half. Flow-table records leave from the upper half of the east mouth, fills enter below.
set spine_bottom Inf
set spine_top -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($dbu))}]
  set spine_top [expr {max($spine_top, [$box yMax] / double($dbu))}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

set_io_pin_constraint -region left:[span $spine_middle $spine_top] \
  -pin_names [port_names {lookup0_* verdict0_*}]
set_io_pin_constraint -region left:[span $spine_bottom $spine_middle] \
  -pin_names [port_names {lookup1_* verdict1_*}]
set_io_pin_constraint -region right:[span $spine_middle $spine_top] -pin_names [port_names {ft_out_*}]
set_io_pin_constraint -region right:[span $spine_bottom $spine_middle] -pin_names [port_names {ft_in_*}]

# Clock at the centre of the north edge, with resets, test inputs and the ring beside it
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $middle $die_height] -force_to_die_boundary
set_io_pin_constraint -region top:[span [expr {$middle - 60}] [expr {$middle + 60}]] \
  -pin_names [port_names {rst_n ring_clk ring_rst_n test_mode scan_en mbist_mode ring_in_* ring_out_* ring_node_id*}]

# Scan pins on the outer edge beside each bank, the top's own chains above the middle banks
set chains_per_bank 0
foreach mterm [[[ord::get_db] findMaster ctc_bank] getMTerms] {
  if {[string match "scan_in*" [$mterm getName]]} {
    incr chains_per_bank
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctc_bank"} {
    continue
  }
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  set edge [expr {[$inst getOrient] eq "R0" ? "top" : "bottom"}]
  set box [$inst getBBox]
  set names {}
  for {set chain 0} {$chain < $chains_per_bank} {incr chain} {
    set bit [expr {$index * $chains_per_bank + $chain}]
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region $edge:[span [expr {[$box xMin] / double($dbu) + 10}] \
    [expr {[$box xMax] / double($dbu) - 10}]] -pin_names $names
}

set top_bits {}
set first_top_bit [expr {$::env(NUM_BANKS) * $chains_per_bank}]
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> bit
  if {$bit >= $first_top_bit} {
    lappend top_bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set_io_pin_constraint -region top:[span [expr {$middle - 180}] [expr {$middle + 180}]] -pin_names $top_bits
