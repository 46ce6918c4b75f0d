# Revision tie cells: kept by dont-touch from the floorplan on, and once placed, the unused tie of
# each bit moved beside the one in use, so that a metal-only change can swap them
# Without dont-touch the floorplan's tie repair would rebuild them under new names.

set block [ord::get_db_block]
set pairs 0
foreach high [$block getInsts] {
  set name [$high getName]
  if {![string match $::env(REVISION_TIE_PATTERN) $name] || ![string match *u_tie_high $name]} {
    continue
  }
  set low [$block findInst [string range $name 0 end-4]low]
  if {$low == "NULL"} {
    utl::error FLW 1110 "Revision tie $name has no partner."
  }
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  if {[$high isPlaced] && [$low isPlaced]} {
    set used $high
    set spare $low
    if {[[$high findITerm H] getNet] == "NULL"} {
      set used $low
      set spare $high
    }
    lassign [$used getLocation] x y
    $spare setOrient [$used getOrient]
    $spare setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  }
  incr pairs
}
if {$pairs != $::env(REVISION_TIE_PAIRS)} {
  utl::error FLW 1111 "Found $pairs revision tie pairs, expected $::env(REVISION_TIE_PAIRS)."
}
utl::info FLW 1112 "Revision ties: $pairs pairs kept."
