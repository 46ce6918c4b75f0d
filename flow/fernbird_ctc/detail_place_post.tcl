# After detailed placement: timing at the slow corner with ideal clocks, area and the layout

source $::env(SHARED_FLOW_DIR)/timing_summary.tcl
write_timing_summary $::env(REPORTS_DIR)/3_5_place_dp_timing.txt 40
report_design_area > $::env(REPORTS_DIR)/3_5_place_dp_area.txt

# The scan enable must reach its pins through a buffer tree: no net of the tree may drive more
# than 64 pins.
set nets [list [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
set widest 0
set enable_pins 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential] && [llength [$inst getITerms]] == 4} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } else {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan enable tree: $enable_pins end pins, widest net $widest loads"
if {$widest > 64} {
  utl::error FLW 949 "A net of the scan enable tree drives $widest pins."
}

# Input port buffers kept
# Timing repair after the tree folded the buffers of ft_in_valid and ft_out_ready into the AND
# gates of their clock-gate enables, which left the ports driving logic directly.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" ||
      [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "input port buffers kept: $kept"

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
