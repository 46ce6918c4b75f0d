# Spine congestion and slow-corner timing of the placed top, from a global route

foreach lib $::env(TOP_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(TOP_FLOW_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/congestion.rpt w]

# Spine utilization
set row_area 0
set spine_bottom Inf
set spine_top -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}
set cell_area 0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts $report [format "placed cells %d, flops %d, cell area %.1f um2 in %.1f um2 of spine rows: %.1f%%" \
  $cells $flops [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
  [expr {100.0 * $cell_area / $row_area}]]

# Wires across vertical cuts of the spine, by each net's pin box
# A net whose pins lie on both sides of a cut crosses it at least once, so these counts are
# the least number of horizontal wires that the spine must carry there.
set cut_step [expr {8 * $dbu}]
set die [$block getDieArea]
set cuts {}
for {set x [expr {[$die xMin] + $cut_step}]} {$x < [$die xMax]} {incr x $cut_step} {
  lappend cuts $x
}
set crossings [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set left Inf
  set right -Inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  set index 0
  foreach x $cuts {
    if {$left < $x && $right > $x} {
      lset crossings $index [expr {[lindex $crossings $index] + 1}]
    }
    incr index
  }
}
set busiest 0
set busiest_x 0
foreach x $cuts count $crossings {
  if {$count > $busiest} {
    set busiest $count
    set busiest_x $x
  }
}
set height [expr {double($spine_top - $spine_bottom) / $dbu}]
set tracks 0
foreach layer {M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitchY]
  set tracks [expr {$tracks + int(($spine_top - $spine_bottom) / $pitch)}]
}
puts $report [format "busiest spine cut at x %.0f um: %d nets across it, against %d tracks on M4 and M6 in %.1f um of spine" \
  [expr {double($busiest_x) / $dbu}] $busiest $tracks $height]
puts -nonewline $report "nets across cuts every 8 um, west to east:"
foreach count $crossings {
  puts -nonewline $report " $count"
}
puts $report ""

# Global route
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# Timing at the slow corner, ideal clocks
puts $report "\nslow corner, ideal clocks, global-route parasitics"
close $report
report_wns >> $::env(REPORTS_DIR)/congestion.rpt
report_tns >> $::env(REPORTS_DIR)/congestion.rpt
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/congestion_timing.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $::env(REPORTS_DIR)/congestion_timing.rpt

write_def $::env(RESULTS_DIR)/3_place.def
