#!/usr/bin/env tclsh
# SLVT share of the standard cells in a DEF or a Verilog netlist

set usage "usage: check_vt_share.tcl FILE(.def|.v)\[.gz\] ?LIMIT_PERCENT?"
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr $usage
  exit 2
}
set path [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? double([lindex $argv 1]) : 35.0}]

if {![file isfile $path]} {
  puts "FAIL vt_share: no file $path"
  exit 1
}
set channel [open $path r]
if {[string match *.gz $path]} {
  zlib push gunzip $channel
}
set name [regsub {\.gz$} $path {}]

# Instances as cell names, read a line at a time
set cells {}
if {[string match *.def $name]} {
  set section 0
  set found 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set section 1
      set found 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section 0
    } elseif {$section && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
      lappend cells $cell
    }
  }
  if {!$found} {
    puts "FAIL vt_share: $path has no COMPONENTS section"
    exit 1
  }
} elseif {[string match *.v $name] || [string match *.sv $name]} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 parameter localparam}
  set comment 0
  while {[gets $channel line] >= 0} {
    if {$comment} {
      if {[set close [string first "*/" $line]] < 0} {
        continue
      }
      set line [string range $line [expr {$close + 2}] end]
      set comment 0
    }
    regsub {//.*} $line {} line
    regsub -all {/\*.*?\*/} $line {} line
    if {[set open [string first "/*" $line]] >= 0} {
      set line [string range $line 0 [expr {$open - 1}]]
      set comment 1
    }
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(|\\\S+\s*\(|[A-Za-z_][A-Za-z0-9_$]*\s*\()} $line -> cell]
        && $cell ni $keywords} {
      lappend cells $cell
    }
  }
} else {
  puts "FAIL vt_share: $path is neither DEF nor Verilog"
  exit 1
}
close $channel

# Count by flavour
# Taps, fillers and decaps are counted apart, because they carry no logic and would dilute the
# share. Macros, partitions and any other cell without a kit suffix are listed apart too.
array set flavour_count {R 0 L 0 SL 0 SRAM 0}
array set aside {}
set physical 0
foreach cell $cells {
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> flavour]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      incr physical
    } else {
      incr flavour_count($flavour)
    }
  } else {
    incr aside($cell)
  }
}
set standard [expr {$flavour_count(R) + $flavour_count(L) + $flavour_count(SL) + $flavour_count(SRAM)}]

puts "Threshold flavours in $path"
puts [format "%-8s %8s %7s" flavour cells share]
foreach flavour {R L SL SRAM} {
  set share [expr {$standard ? 100.0 * $flavour_count($flavour) / $standard : 0.0}]
  puts [format "%-8s %8d %6.1f%%" $flavour $flavour_count($flavour) $share]
}
puts [format "%-8s %8d" total $standard]
puts "left out: $physical taps, fillers and decaps"
foreach cell [lsort [array names aside]] {
  puts "left out: $aside($cell) $cell"
}

if {$standard == 0} {
  puts "FAIL vt_share: no standard cells found"
  exit 1
}
set slvt_share [expr {100.0 * $flavour_count(SL) / $standard}]
if {$slvt_share > $limit} {
  puts [format "FAIL vt_share: SLVT %.2f%% of %d standard cells, over the limit of %.0f%%" $slvt_share $standard $limit]
  exit 1
}
puts [format "PASS vt_share: SLVT %.2f%% of %d standard cells (limit %.0f%%)" $slvt_share $standard $limit]
