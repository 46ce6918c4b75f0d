# Flat timing of the top with every bank copy linked in, one mode and corner a run

set failures {}
proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL flat_timing: $reason"
}

# Inputs
foreach name {MODE CORNER LIB_FILES SDC_FILE TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL flat_timing: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set missing 0
foreach file [concat $::env(LIB_FILES) $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                $::env(BANK_NETLIST) $::env(BANK_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL flat_timing: missing input $file"
    set missing 1
  }
}
if {$missing} {
  exit 1
}
file mkdir $::env(REPORT_DIR)
set report_base [file join $::env(REPORT_DIR) ${mode}_${corner}]

# Netlists
# The bank netlist is read first and no bank Liberty view is loaded, so link resolves every
# ctc_bank instance to the bank's own gates instead of its timing view.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fernbird_ctc -hier

set bank_names [lmap cell [get_cells -quiet -filter "ref_name == ctc_bank" *] { get_full_name $cell }]
if {[llength $bank_names] == 0} {
  puts "FAIL flat_timing: no ctc_bank instance in the top netlist"
  exit 1
}
puts "banks: [llength $bank_names] ([join $bank_names {, }])"

# Parasitics
read_spef $::env(TOP_SPEF)
foreach name $bank_names {
  read_spef -path $name $::env(BANK_SPEF)
}

# Annotation
# The report also lists driver pins with no net at all (the unused CON output of a full adder),
# so a driver only counts when its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set in_list 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set in_list 2
    continue
  }
  set pin_name [string trim $line]
  if {!$in_list || $pin_name eq ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend unannotated [list [expr {$in_list == 1 ? "none" : "partial"}] $pin_name [get_full_name $net]]
  }
}

# Nets into the banks
# A net that crosses a bank pin counts as annotated once the bank's half is read, so every top
# net on a bank pin must also have its own entry in the top's SPEF.
set spef_nets [dict create]
set name_map [dict create]
set channel [open $::env(TOP_SPEF)]
while {[gets $channel line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set name [lindex [split $line] 1]
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    dict set spef_nets [string map {\\ {}} $name] 1
  } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set name_map $index $name
  }
}
close $channel
set boundary_nets [dict create]
foreach pin [get_pins -of_objects [get_cells $bank_names]] {
  foreach net [get_nets -quiet -of_objects $pin] {
    dict set boundary_nets [get_full_name $net] [get_full_name $pin]
  }
}
dict for {net pin} $boundary_nets {
  if {![dict exists $spef_nets [string map {\\ {}} $net]]} {
    lappend unannotated [list boundary $pin $net]
  }
}
puts "bank pin nets: [dict size $boundary_nets], [dict size $spef_nets] nets in the top's SPEF"

set channel [open $report_base.annotation.rpt w]
foreach entry $unannotated {
  puts $channel [join $entry " "]
}
close $channel
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without full parasitics, first [lindex $unannotated 0]"
}

# Constraints
# With clock_tree_built set, the SDC's arrival procedures propagate the clocks and take port delays
# from the mean clock arrival of this flat design.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Setup and hold
proc ps {value} {
  return [format %.1f [expr {$value * 1e12}]]
}
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_base.hold.rpt

# Paths across the bank boundary
set boundary [get_pins -of_objects [get_cells $bank_names]]
report_checks -path_delay max -through $boundary -group_path_count 20 -digits 1 > $report_base.boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -digits 1 > $report_base.boundary_hold.rpt
set boundary_setup [sta::find_timing_paths -path_delay max -through $boundary -group_path_count 1]
set boundary_hold [sta::find_timing_paths -path_delay min -through $boundary -group_path_count 1]

proc worst_path {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  return "[ps [$path slack]] ps from $start to $end"
}

# Summary
set summary [format "flat_timing %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s unannotated %d" \
  $mode $corner [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] [llength $unannotated]]
puts $summary
puts "boundary setup: [worst_path $boundary_setup]"
puts "boundary hold: [worst_path $boundary_hold]"
set channel [open $report_base.summary w]
puts $channel $summary
puts $channel "boundary setup: [worst_path $boundary_setup]"
puts $channel "boundary hold: [worst_path $boundary_hold]"
close $channel

if {$setup_wns < 0} {
  fail "setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps in $mode at $corner"
}
if {$hold_wns < 0} {
  fail "hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps in $mode at $corner"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS flat_timing: $mode at $corner"
exit 0
