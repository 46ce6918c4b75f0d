# Power grid of the top: spine rails and straps, M7 over the banks, M8 and M9 mesh under the bumps

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps stand on a 48 um grid centred on the die, 16 um pads kept inside it, VDD and VSS
# alternating in both directions. The M8 and M9 straps repeat every 8 um, a sixth of the
# bump pitch, with VDD 2 um before and VSS 2 um after each bump's centre line, so that every
# pad covers exactly two straps of its own net on M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# The bump array is global, because bumps.tcl reads it after pdngen.
set ::bump_pitch $::env(BUMP_PITCH)
set ::bump_pad $::env(BUMP_PAD)
set ::bump_columns [expr {int(($die_width - $::bump_pad) / $::bump_pitch) + 1}]
set ::bump_rows [expr {int(($die_height - $::bump_pad) / $::bump_pitch) + 1}]
set ::bump_x0 [expr {($die_width - ($::bump_columns - 1) * $::bump_pitch) / 2.0}]
set ::bump_y0 [expr {($die_height - ($::bump_rows - 1) * $::bump_pitch) / 2.0}]

set mesh_pitch [expr {$::bump_pitch / double($::env(MESH_PAIRS_PER_BUMP))}]
set mesh_width $::env(MESH_WIDTH)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
proc mesh_offset {centre origin pitch} {
  # pdngen counts a strap's offset to its centre line, from the core's edge
  set first [expr {$centre - $pitch / 4.0}]
  return [expr {$first - $origin - floor(($first - $origin) / $pitch) * $pitch}]
}
set m9_offset [mesh_offset $::bump_x0 $core_left $mesh_pitch]
set m8_offset [mesh_offset $::bump_y0 $core_bottom $mesh_pitch]
puts [format "bumps: %d x %d from (%.3f, %.3f), mesh offsets M8 %.3f M9 %.3f" \
  $::bump_columns $::bump_rows $::bump_x0 $::bump_y0 $m8_offset $m9_offset]

# Core grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# Spine rails and straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Block-wide straps and mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $::env(M7_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -extend_to_boundary

# Cut pitches: the kit's deck wants 45 nm between V6 cuts and rejects the default M8 to M9 array
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks: their M6 supply pins take the M7 straps that pass over them
define_pdn_grid -name bank -macro -cells ctc_bank -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.08 0.08}
