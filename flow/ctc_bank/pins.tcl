# Bank pins: every port on the south edge, which faces the spine

# Hooks run inside a procedure, so what the procedures below share lives in a namespace.
namespace eval bank_pins {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable layer M5
  variable tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]]
}
set block $bank_pins::block
set dbu $bank_pins::dbu
set tracks $bank_pins::tracks

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Groups from west to east
# The request and verdict buses face the lookup end of the spine and the flow-table buses its
# east end. Control sits on both sides of the clock pin, which takes the middle track.
set west [concat \
  [ports_of {vd_valid vd_port vd_tag* vd_result* vd_state* vd_dir vd_credit* req_credit}] \
  [ports_of {req0_*}] \
  [ports_of {req1_*}] \
  [ports_of {age_valid age_set* age_done epoch* timeout* init_done}] \
  [ports_of {bist_*}]]
set east [concat \
  [ports_of {rst_n test_mode scan_en mbist_mode}] \
  [ports_of {fill_*}] \
  [ports_of {ob_*}]]

# Slots
# Bus pins take every second track out from the middle. Scan pins take the odd tracks between
# them, one pair for each chain, spread evenly so that each chain starts and ends below its own
# strip of flops.
set middle [expr {[[$block getDieArea] xMax] / 2}]
set center 0
foreach x $tracks {
  if {abs($x - $middle) < abs([lindex $tracks $center] - $middle)} {
    set center [lsearch -exact $tracks $x]
  }
}

proc place_at {name index} {
  set tracks $bank_pins::tracks
  if {$index < 0 || $index >= [llength $tracks]} {
    utl::error FLW 900 "No track left on the south edge for $name."
  }
  set x [expr {[lindex $tracks $index] / double($bank_pins::dbu)}]
  place_pin -pin_name $name -layer $bank_pins::layer -location [list $x 0] -force_to_die_boundary
}

# The pins are put on the edge by the command, which says so for each one.
suppress_message PPL 70
place_at clk $center

set index $center
foreach name [lreverse $west] {
  incr index -2
  place_at $name $index
}
set west_end $index

set index $center
foreach name $east {
  incr index 2
  place_at $name $index
}
set east_end $index

# Scan pins
set core [$block getCoreArea]
set chains [llength [get_ports scan_in*]]
set strip [expr {double([$core dx]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {[$core xMin] + ($chain + 0.5) * $strip}]
  set index [lsearch -sorted -integer -bisect $tracks [expr {int($target)}]]
  if {($index - $center) % 2 == 0} {
    incr index
  }
  place_at "scan_in\[$chain\]" $index
  place_at "scan_out\[$chain\]" [expr {$index + 2}]
}

unsuppress_message PPL 70

# Every port placed, and only on the south edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 901 "Port [$bterm getName] is in no pin group."
  }
}
utl::info FLW 902 "South edge pins from [expr {[lindex $tracks $west_end] / double($dbu)}] to [expr {[lindex $tracks $east_end] / double($dbu)}] um, clock at [expr {[lindex $tracks $center] / double($dbu)}] um."
