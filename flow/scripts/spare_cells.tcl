# Spare-cell clusters, inserted after the first global placement and before the chains are stitched
# A cluster goes to the centre of the placed cells in each bin of a regular grid, and of a finer
# grid over the regions where later changes are likeliest, which are found from the registers
# that the level names. Gates have their inputs on the cluster's own tie cells, open outputs and
# dont-touch. The flop is clocked and left free, so that the tree builder takes it and the
# stitcher puts it on a chain, with its data tied.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 1100 "No cell $name for the spare cells."
  }
  return $master
}

proc short_kind {master_name} {
  regsub {_ASAP7.*$} $master_name {} base
  regsub {x[0-9p]+f?$} $base {} base
  return [string tolower $base]
}

proc signal_pins {master io_type} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$mterm getIoType] == $io_type} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# Net that feeds a port's readers: behind the port buffer, if one was added
proc reader_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    utl::error FLW 1101 "No port $port for the spare flops."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && [llength [signal_pins $master INPUT]] == 1 \
        && [llength [signal_pins $master OUTPUT]] == 1} {
      set out [$inst findITerm [lindex [signal_pins $master OUTPUT] 0]]
      if {[$out getNet] != "NULL"} {
        return [$out getNet]
      }
    }
  }
  return $net
}

# Settings
lassign $::env(SPARE_PITCH) pitch_x pitch_y
lassign $::env(SPARE_DENSE_PITCH) dense_x dense_y
set min_cells $::env(SPARE_MIN_CELLS)
set mix $::env(SPARE_MIX)
set flop_master [spare_master $::env(SPARE_FLOP)]
set tie_master [spare_master $::env(SPARE_TIE)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set tie_pin [lindex [signal_pins $tie_master OUTPUT] 0]

# Placed standard cells, by centre in microns
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] != "CORE"} {
    continue
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $cells] == 0} {
  utl::error FLW 1102 "No placed standard cells for the spare grid."
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Dense regions: the middle 90% in x and y of each group's registers
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

set regions {}
foreach pattern $::env(SPARE_DENSE_GROUPS) {
  set xs {}
  set ys {}
  foreach cell $cells {
    if {[string match $pattern [lindex $cell 0]]} {
      lappend xs [lindex $cell 1]
      lappend ys [lindex $cell 2]
    }
  }
  if {[llength $xs] < 8} {
    utl::error FLW 1103 "Dense spare group $pattern matches [llength $xs] placed cells."
  }
  lappend regions [list $pattern [percentile $xs 0.05] [percentile $ys 0.05] \
    [percentile $xs 0.95] [percentile $ys 0.95]]
}

proc in_region {x y region} {
  lassign $region pattern x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc in_any_region {x y regions} {
  foreach region $regions {
    if {[in_region $x $y $region]} {
      return 1
    }
  }
  return 0
}

# Bins: regular ones outside the dense regions, fine ones inside
array set bin_sum {}
foreach cell $cells {
  lassign $cell name x y
  set dense 0
  foreach region $regions {
    if {[in_region $x $y $region]} {
      set dense 1
      set key "[lindex $region 0] [expr {int(($x - $core_x0) / $dense_x)}] [expr {int(($y - $core_y0) / $dense_y)}]"
      break
    }
  }
  if {!$dense} {
    set key "grid [expr {int(($x - $core_x0) / $pitch_x)}] [expr {int(($y - $core_y0) / $pitch_y)}]"
  }
  if {![info exists bin_sum($key)]} {
    set bin_sum($key) [list 0 0.0 0.0]
  }
  lassign $bin_sum($key) count sum_x sum_y
  set bin_sum($key) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# A bin with few cells gets no cluster, in proportion to its area
set sites {}
foreach key [lsort -dictionary [array names bin_sum]] {
  lassign $bin_sum($key) count sum_x sum_y
  set group [lindex $key 0]
  set needed $min_cells
  if {$group != "grid"} {
    set needed [expr {max(1, int($min_cells * $dense_x * $dense_y / ($pitch_x * $pitch_y)))}]
  }
  if {$count < $needed} {
    continue
  }
  lappend sites [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Fill-in sites
# Bins at the edges and in the narrow channels hold too few cells for a site of their own, so
# the cell farthest from any site gets one at the centre of its neighbours, until every placed
# cell lies within the reach of a site.
set reach $::env(SPARE_REACH)
set distances {}
foreach cell $cells {
  set best Inf
  foreach site $sites {
    set distance [expr {abs([lindex $cell 1] - [lindex $site 1]) + abs([lindex $cell 2] - [lindex $site 2])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  lappend distances $best
}
for {set added 0} {$added < 200} {incr added} {
  set worst 0.0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $cells $worst_index] name far_x far_y
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    if {abs([lindex $cell 1] - $far_x) + abs([lindex $cell 2] - $far_y) <= $reach / 2.0} {
      incr count
      set sum_x [expr {$sum_x + [lindex $cell 1]}]
      set sum_y [expr {$sum_y + [lindex $cell 2]}]
    }
  }
  set site [list fill [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend sites $site
  set updated {}
  foreach cell $cells distance $distances {
    set new [expr {abs([lindex $cell 1] - [lindex $site 1]) + abs([lindex $cell 2] - [lindex $site 2])}]
    lappend updated [expr {min($distance, $new)}]
  }
  set distances $updated
}
if {$worst > $reach} {
  utl::error FLW 1105 "Spare sites leave a cell [format %.1f $worst] um from the nearest."
}

# Rows, for the clusters' y and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [$row getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set rows [lsort -real -index 0 $rows]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc row_at {y rows} {
  set best [lindex $rows 0]
  foreach row $rows {
    if {abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y)} {
      set best $row
    }
  }
  return $best
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
}

set clock_net [reader_net $::env(SPARE_CLOCK_PORT)]
set enable_net [reader_net $::env(SCAN_ENABLE_PORT)]

# Clusters
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "cluster\tgroup\tx_um\ty_um\tcells"
set cluster 0
set total 0
foreach site $sites {
  lassign $site group site_x site_y
  set prefix [format "spare_%03d" $cluster]

  set members {}
  foreach {master_name count} $mix {
    set master [spare_master $master_name]
    set kind [short_kind $master_name]
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list [odb::dbInst_create $block $master "${prefix}_${kind}_$i"] gate]
    }
  }
  lappend members [list [odb::dbInst_create $block $flop_master "${prefix}_[short_kind $::env(SPARE_FLOP)]_0"] flop]

  # Tie cells, each feeding at most tie_fanout inputs
  set inputs {}
  foreach member $members {
    lassign $member inst role
    set master [$inst getMaster]
    if {$role == "flop"} {
      lappend inputs [$inst findITerm $::env(SPARE_FLOP_DATA_PIN)]
      [$inst findITerm $::env(SCAN_CLOCK_PIN)] connect $clock_net
      [$inst findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
    } else {
      foreach pin [signal_pins $master INPUT] {
        lappend inputs [$inst findITerm $pin]
      }
    }
  }
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$t"]
    set net [odb::dbNet_create $block "${prefix}_tielo_$t"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend members [list $tie tie]
  }
  foreach member $members {
    lassign $member inst role
    if {$role == "gate"} {
      $inst setDoNotTouch 1
    }
    $inst setSourceType TIMING
  }

  # Two rows, one above the other, centred on the site; detailed placement legalizes them
  set width 0.0
  foreach member $members {
    set width [expr {$width + [[[lindex $member 0] getMaster] getWidth] / double($dbu)}]
  }
  set row [row_at [expr {$site_y - $row_height}] $rows]
  set x0 [expr {max($core_x0, min($site_x - $width / 4.0, $core_x1 - $width / 2.0 - 2.0))}]
  set x $x0
  set filled 0.0
  set second 0
  set names {}
  foreach member $members {
    set inst [lindex $member 0]
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {!$second && $filled + $cell_width > $width / 2.0 + 0.3} {
      set row [row_at [expr {[lindex $row 0] + $row_height}] $rows]
      set x $x0
      set second 1
    }
    place_at $inst $x [lindex $row 0] [lindex $row 1]
    set x [expr {$x + $cell_width}]
    set filled [expr {$filled + $cell_width}]
    lappend names [short_kind [[$inst getMaster] getName]]
  }
  incr total [llength $members]
  puts $report [format "%s\t%s\t%.2f\t%.2f\t%s" $prefix $group $site_x $site_y [join $names ,]]
  incr cluster
}
close $report

global_connect
utl::info FLW 1104 "Spare cells: $total cells in $cluster clusters, [llength $regions] dense regions."
