# Bank rows about the spine
# Banks 0 up to the north row's count go west to east along the north edge in R0, so that their
# ports on the south edge face the spine. The rest go west to east along the south edge in MX,
# which turns their port edge up to the spine too. With seven banks the south-east place is empty.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin $::env(DIE_MARGIN)
set west [expr {[$die xMin] / double($dbu) + $margin}]
set south [expr {[$die yMin] / double($dbu) + $margin}]
set north [expr {[$die yMax] / double($dbu) - $margin}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctc_bank"} {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend banks [list $index [$inst getName]]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $::env(NUM_BANKS)} {
  error "found [llength $banks] banks, NUM_BANKS is $::env(NUM_BANKS)"
}

set master [[ord::get_db] findMaster ctc_bank]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set step [expr {$bank_width + $::env(BANK_CHANNEL)}]
set north_count [expr {[llength $banks] - [llength $banks] / 2}]

foreach bank $banks {
  lassign $bank index name
  if {$index < $north_count} {
    set x [expr {$west + $index * $step}]
    set y [expr {$north - $bank_height}]
    set orientation R0
  } else {
    set x [expr {$west + ($index - $north_count) * $step}]
    set y $south
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach bank $banks {
  set inst [$block findInst [lindex $bank 1]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %-18s %-2s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
