# Top-level cells only in the spine and its mouths
# The top routes over the banks on M7 alone, so nothing of its own may sit above or beside a
# bank. Rows outside the spine are removed, because the short ones in the channels and margins
# would get no tap cells, and hard blockages keep the global placer out of the same area.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spine edges from the banks' facing edges
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ctc_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
puts [format "spine from y %.3f to %.3f um, %.3f um high" [expr {$spine_bottom / double($dbu)}] \
  [expr {$spine_top / double($dbu)}] [expr {($spine_top - $spine_bottom) / double($dbu)}]]

# Rows
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows outside the spine, [llength [$block getRows]] remain"

# Placement blockages over both bank rows
odb::dbBlockage_create $block [$core xMin] $spine_top [$core xMax] [$core yMax]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $spine_bottom
