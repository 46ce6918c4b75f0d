# Static IR map of a supply net, as a PNG, from analyze_power_grid's voltage file
# tclsh ir_map.tcl VOLTAGES.csv NET_V SUPPLY_V LIMIT_PCT OUT.png, with NET_V 0 for ground
# Each pixel is one square micron, coloured by the worst drop of the cell pins in it, from blue
# (no drop) through green and yellow to red at the limit. Squares without pins stay black.

lassign $argv csv_file net_volts supply limit_pct png_file
set limit [expr {$supply * $limit_pct / 100.0}]
set scale 4

# Worst drop in each square micron
set channel [open $csv_file]
gets $channel
set worst [dict create]
set width 0
set height 0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] instance terminal layer x y volts
  set drop [expr {abs($net_volts - $volts)}]
  set key [list [expr {int($x)}] [expr {int($y)}]]
  if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
    dict set worst $key $drop
  }
  set width [expr {max($width, int($x) + 1)}]
  set height [expr {max($height, int($y) + 1)}]
}
close $channel

proc colour {share} {
  set share [expr {min(1.0, max(0.0, $share))}]
  if {$share < 0.5} {
    set t [expr {$share / 0.5}]
    return [list 0 [expr {int(255 * $t)}] [expr {int(255 * (1 - $t))}]]
  }
  set t [expr {($share - 0.5) / 0.5}]
  return [list [expr {int(255 * $t)}] [expr {int(255 * (1 - $t))}] 0]
}

# Rows from the top edge down, each scaled and led by PNG's filter byte
set pixels ""
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $width} {incr column} {
    set rgb {0 0 0}
    if {[dict exists $worst [list $column $row]]} {
      set rgb [colour [expr {[dict get $worst [list $column $row]] / $limit}]]
    }
    append line [string repeat [binary format c3 $rgb] $scale]
  }
  append pixels [string repeat $line $scale]
}

proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set out [open $png_file wb]
puts -nonewline $out [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $out [chunk IHDR [binary format IIccccc [expr {$width * $scale}] [expr {$height * $scale}] 8 2 0 0 0]]
puts -nonewline $out [chunk IDAT [zlib compress $pixels]]
puts -nonewline $out [chunk IEND ""]
close $out

set peak [tcl::mathfunc::max {*}[dict values $worst]]
puts [format "%s: worst drop %.2f mV (%.2f%% of %.2f V), red at %.2f%%" [file tail $png_file] \
  [expr {1000 * $peak}] [expr {100 * $peak / $supply}] $supply $limit_pct]
