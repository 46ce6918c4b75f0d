# Manifest of the hand-off folder: every file with its size, SHA-256 and purpose

set folder [lindex $argv 0]
set manifest [lindex $argv 1]

# Purpose by file name, first match wins
set purposes {
  fernbird_ctc8/fernbird_ctc8.gds "Layout of the eight-bank top with the eight bank layouts merged in (SRAM cells empty, as in the kit)"
  fernbird_ctc8/*.v "Netlist of the routed eight-bank top, the banks as ctc_bank cells"
  fernbird_ctc/fernbird_ctc.gds "Layout of the top with the six bank layouts merged in (SRAM cells empty, as in the kit)"
  ctc_bank/ctc_bank.gds "Layout of the bank partition (SRAM cells empty, as in the kit)"
  */*.lef "Abstract: outline, signal pins and routing blockages"
  */*_slow.lib "Timing model at SS, 0.63 V, 100 C, from the routed layout"
  */*_typical.lib "Timing model at TT, 0.70 V, 25 C, from the routed layout"
  */*_fast.lib "Timing model at FF, 0.77 V, 0 C, from the routed layout"
  fernbird_ctc/*.v "Netlist of the routed top, the banks as ctc_bank cells"
  ctc_bank/*.v "Netlist of the routed bank"
  */*_slow.spef "Parasitics of the sign-off run for SS (the one extraction of the kit's rules)"
  */*_typical.spef "Parasitics of the sign-off run for TT, the same extraction as SS"
  */*_fast.spef "Parasitics of the sign-off run for FF, the same extraction as SS"
  */*_func.sdc "Constraints, functional mode, budgets resolved to a reference register"
  */*_mbist.sdc "Constraints, memory BIST mode, budgets resolved to a reference register"
  */*_shift.sdc "Constraints, scan shift mode, budgets resolved to a reference register"
  */*_signoff.json "Sign-off report of the level, with the figures that the trial compares"
  *activity* "Switching activity of the power-virus workload"
  *.saif "Switching activity of the power-virus workload"
  *.vcd "Switching activity of the power-virus workload"
  signoff_summary.rst "One-page summary of the sign-off runs and own checks"
  worst_paths.rst "Worst setup and hold path of each level, mode and corner"
  ir_maps/*.png "IR drop map with its scale and worst point (flat map an estimate)"
  ir_maps/ir_maps.rpt "Peaks of the IR maps and the cells under them"
}

set files {}
foreach path [lsort [exec find $folder -type f]] {
  set name [string range $path [string length $folder]+1 end]
  if {$name ne [file tail $manifest]} {
    lappend files $name
  }
}

set unknown {}
set lines {}
foreach name $files {
  set purpose ""
  foreach {pattern text} $purposes {
    if {[string match $pattern $name]} {
      set purpose $text
      break
    }
  }
  if {$purpose eq ""} {
    lappend unknown $name
    continue
  }
  set hash [lindex [exec sha256sum [file join $folder $name]] 0]
  lappend lines [format "%-38s %11d  %s  %s" $name [file size [file join $folder $name]] $hash $purpose]
}

# A file with no stated purpose stops the hand-off, so that nothing leaves undescribed.
if {[llength $unknown]} {
  puts stderr "no purpose known for: [join $unknown {, }]"
  exit 1
}

set out [open $manifest w]
puts $out [format "%-38s %11s  %-64s  %s" File Bytes SHA-256 Purpose]
puts $out [join $lines \n]
close $out
puts "[llength $lines] files listed in $manifest"
