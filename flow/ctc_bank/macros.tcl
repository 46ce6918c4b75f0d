# Bank macros: five columns along the north edge, each facing its channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Roles
set key0 [macro_of fakeram_256x128 $::env(MACRO_KEY0)]
set key1 [macro_of fakeram_256x128 $::env(MACRO_KEY1)]
set state_a0 [macro_of fakeram_256x128 $::env(MACRO_STATE_A0)]
set state_a1 [macro_of fakeram_256x128 $::env(MACRO_STATE_A1)]
set state_b0 [macro_of fakeram_256x64 $::env(MACRO_STATE_B0)]
set state_b1 [macro_of fakeram_256x64 $::env(MACRO_STATE_B1)]

# Channel widths
# The macro pins all lie on one edge, so R0 faces its pins west and MY east. The columns
# are, west to east: key 0 (MY), compare channel, key 1 (R0), state A 0 (MY) back to back
# with it, update channel, state A 1 (R0), state B channel, state B stack (R0). The room
# left over is shared by the number of macro pins that open into each channel.
set column [width_of $key0]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set free [expr {$core_right - $core_left - 5 * $column}]
set key_pins [expr {2 * [llength [$key0 getITerms]]}]
set state_a_pins [expr {2 * [llength [$state_a0 getITerms]]}]
set state_b_pins [expr {[llength [$state_b0 getITerms]] + [llength [$state_b1 getITerms]]}]
set all_pins [expr {$key_pins + $state_a_pins + $state_b_pins}]
set compare_channel [expr {$free * $key_pins / $all_pins}]
set update_channel [expr {$free * $state_a_pins / $all_pins}]

# Row grid
# Macro bottoms sit on a row boundary, so rows are cut cleanly around them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_origin [expr {[$core yMin] / double($dbu)}]
set rows_below [expr {floor(($core_top - [height_of $key0] - $row_origin) / $row_height + 1e-6)}]
set bottom [expr {$row_origin + $rows_below * $row_height}]

# Columns
# Each west edge of a free column sits a fixed step past an M5 strap pitch, so that no strap
# pair straddles a macro edge, where it would get no via to the macro's M4 pins.
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_step 1.0
set x [expr {$core_left + $strap_step}]
place_macro -macro_name [$key0 getName] -location [list $x $bottom] -orientation MY
set x [expr {$x + $column + $compare_channel}]
set x [expr {$x - fmod($x - $core_left - $strap_step, $strap_pitch)}]
place_macro -macro_name [$key1 getName] -location [list $x $bottom] -orientation R0
set x [expr {$x + $column}]
place_macro -macro_name [$state_a0 getName] -location [list $x $bottom] -orientation MY
set x [expr {$x + $column + $update_channel}]
set x [expr {$x - fmod($x - $core_left - $strap_step, $strap_pitch)}]
place_macro -macro_name [$state_a1 getName] -location [list $x $bottom] -orientation R0

# The state B stack keeps one row between its two macros. The upper macro has a read data pin
# 48 nm above its bottom edge on M4, and the lower macro's M4 obstruction, being wide metal,
# needs 72 nm of spacing, so the two cannot abut. The upper macro keeps the column's top.
set x [expr {$core_right - $column}]
set stack_gap $row_height
place_macro -macro_name [$state_b0 getName] -location [list $x [expr {$bottom - $stack_gap}]] -orientation R0
place_macro -macro_name [$state_b1 getName] -location [list $x [expr {$bottom + [height_of $state_b0]}]] -orientation R0

foreach inst [list $key0 $key1 $state_a0 $state_a1 $state_b0 $state_b1] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows are cut 2 um around each macro after this step, but the global placer does not read
# rows, so a hard blockage over the same ring keeps it from spilling cells into the gap.
foreach inst [list $key0 $key1 $state_a0 $state_a1 $state_b0 $state_b1] {
  set box [$inst getBBox]
  set margin_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set margin_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin_x, [$core xMin])}] [expr {max([$box yMin] - $margin_y, [$core yMin])}] \
    [expr {min([$box xMax] + $margin_x, [$core xMax])}] [expr {min([$box yMax] + $margin_y, [$core yMax])}]
}

# Channel mouths
# Every wire out of a channel turns into the south band at its foot, and the placer tends to
# pack that stretch with cells. A soft blockage leaves it to buffers, so the turn keeps its
# tracks.
set mouth 4.0
foreach {left right} [list $key0 $key1 $state_a0 $state_a1 $state_a1 $state_b0] {
  set x1 [expr {[[$left getBBox] xMax] + int(2 * $::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set x2 [expr {[[$right getBBox] xMin] - int(2 * $::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set y1 [expr {[[$left getBBox] yMin] - int($mouth * $dbu)}]
  set y2 [expr {[[$left getBBox] yMin] + int($mouth * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

proc gap {west east} {
  return [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
utl::info FLW 911 [format "Channels: compare %.2f um, update %.2f um, state B %.2f um." \
  [gap $key0 $key1] [gap $state_a0 $state_a1] [gap $state_a1 $state_b0]]
