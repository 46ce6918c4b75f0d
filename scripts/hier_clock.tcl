# Insertion delay and skew of clk at every register, top and bank copies together

foreach name {CORNER LIB_FILES SDC_FILE TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL hier_clock: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set max_insertion 600.0
set max_skew 100.0
set missing 0
foreach file [concat $::env(LIB_FILES) $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                $::env(BANK_NETLIST) $::env(BANK_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL hier_clock: missing input $file"
    set missing 1
  }
}
if {$missing} {
  exit 1
}
file mkdir $::env(REPORT_DIR)

# Flat design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fernbird_ctc -hier

set bank_names [lmap cell [get_cells -quiet -filter "ref_name == ctc_bank" *] { get_full_name $cell }]
if {[llength $bank_names] == 0} {
  puts "FAIL hier_clock: no ctc_bank instance in the top netlist"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach name $bank_names {
  read_spef -path $name $::env(BANK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Arrivals
# Each sink's arrival is taken midway between its early and late arrival, as the sign-off
# reports a level's own latency, so the 5% derate does not count as skew. The late arrival is
# kept beside it for the record. SRAM clock pins are sinks, because they join the register tree.
set groups [dict create]
set rows {}
set latest_late 0.0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "FAIL hier_clock: no clock arrival at $name"
    exit 1
  }
  set arrival [expr {($early + $late) / 2.0}]
  set latest_late [expr {max($latest_late, $late)}]
  set group top
  foreach bank $bank_names {
    if {[string first "$bank/" $name] == 0} {
      set group $bank
      break
    }
  }
  dict lappend groups $group $arrival
  lappend rows [list $arrival $name]
}
if {[llength $rows] == 0} {
  puts "FAIL hier_clock: no register is clocked by clk"
  exit 1
}

# Per level
set report [open [file join $::env(REPORT_DIR) clock_$corner.rpt] w]
set header [format "%-20s %7s %9s %9s %9s %9s" level sinks mean_ps min_ps max_ps spread_ps]
puts $header
puts $report $header
foreach group [concat top $bank_names] {
  if {![dict exists $groups $group]} {
    puts "FAIL hier_clock: no clk register in $group"
    exit 1
  }
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $mean $low $high [expr {$high - $low}]]
  puts $line
  puts $report $line
}

# Whole tree
set sorted [lsort -real -index 0 $rows]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
set summary [format "hier_clock %s sinks %d insertion_ps %.1f skew_ps %.1f latest_late_ps %.1f" \
  $corner [llength $rows] $latest $skew $latest_late]
puts $summary
puts "earliest: [format %.1f $earliest] ps at $earliest_pin"
puts "latest: [format %.1f $latest] ps at $latest_pin"
puts $report $summary
puts $report "earliest: [format %.1f $earliest] ps at $earliest_pin"
puts $report "latest: [format %.1f $latest] ps at $latest_pin"
close $report

set status 0
if {$latest > $max_insertion} {
  puts [format "FAIL hier_clock: insertion delay %.1f ps at %s, over %.0f ps" $latest $corner $max_insertion]
  set status 1
}
if {$skew > $max_skew} {
  puts [format "FAIL hier_clock: skew %.1f ps at %s, over %.0f ps" $skew $corner $max_skew]
  set status 1
}
if {$status == 0} {
  puts "PASS hier_clock: $corner"
}
exit $status
