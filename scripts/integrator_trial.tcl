# Timing of the top from its hand-off folder alone, compared with the sign-off figures
# Run by openroad. HANDOFF_DIR is the hand-off folder, PLATFORM_DIR the kit's ASAP7 platform
# and TRIAL_DIR a folder for logs. TRIAL_LEVEL names the top's folder and files (fernbird_ctc8
# for the eight-bank derivative), whose module is fernbird_ctc either way. Without TRIAL_MODE the
# script starts one session of itself for each mode and corner, TRIAL_JOBS at a time, and then
# compares.

package require json

set script [file normalize [info script]]
set handoff [file normalize $::env(HANDOFF_DIR)]
set platform $::env(PLATFORM_DIR)
set work [file normalize $::env(TRIAL_DIR)]
set design fernbird_ctc
set level [expr {[info exists ::env(TRIAL_LEVEL)] ? $::env(TRIAL_LEVEL) : $design}]
set bank ctc_bank
set modes {func mbist shift}
set signoff_corners {slow SS fast FF}

# Kit views
proc kit_libraries {corner} {
  set code [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {L R SL} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libraries $::platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $code]
    }
  }
  return $libraries
}
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# One session: a mode at a corner
if {[info exists ::env(TRIAL_MODE)]} {
  set mode $::env(TRIAL_MODE)
  set corner $::env(TRIAL_CORNER)

  foreach lef $kit_lefs {
    read_lef $lef
  }
  read_lef $handoff/$bank/$bank.lef
  foreach lib [kit_libraries $corner] {
    read_liberty $lib
  }
  read_liberty $handoff/$bank/${bank}_$corner.lib
  read_verilog $handoff/$level/$level.v
  link_design $design
  read_spef $handoff/$level/${level}_$corner.spef
  read_sdc $handoff/$level/${level}_$mode.sdc

  # Worst path of every group, gathered by capture clock
  set out [open $work/${mode}_$corner.tsv w]
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set slack [get_property $path slack]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      puts "$check $clock [format %.1f $slack] ps: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    dict for {clock slack} $worst {
      puts $out [join [list $mode $corner $check $clock $slack] \t]
    }
  }
  close $out
  exit 0
}

# Inputs
set needed [concat $kit_lefs [kit_libraries slow] [kit_libraries fast] [list $handoff/$bank/$bank.lef $handoff/$level/$level.v \
  $handoff/$level/${level}_signoff.json]]
foreach corner {slow fast} {
  lappend needed $handoff/$bank/${bank}_$corner.lib $handoff/$level/${level}_$corner.spef
}
foreach mode $modes {
  lappend needed $handoff/$level/${level}_$mode.sdc
}
set missing [lmap file $needed { expr {[file exists $file] ? [continue] : $file} }]
if {[llength $missing]} {
  puts "FAIL missing: [join $missing {, }]"
  exit 1
}

# Sign-off figures, in ns
set report [json::json2dict [read [set channel [open $handoff/$level/${level}_signoff.json]]]]
close $channel
set failures {}
foreach section {figures checks} {
  if {![dict exists $report $section]} {
    lappend failures "the sign-off report has no $section section"
  }
}
if {![dict exists $report checks slack items]} {
  lappend failures "the sign-off report has no slack check"
}
if {[llength $failures]} {
  puts "FAIL [join $failures "\nFAIL "]"
  exit 1
}

# Sessions
file mkdir $work
set jobs {}
foreach mode $modes {
  foreach corner {slow fast} {
    lappend jobs [list $mode $corner]
  }
}
set parallel [expr {[info exists ::env(TRIAL_JOBS)] ? $::env(TRIAL_JOBS) : 3}]
while {[llength $jobs]} {
  set running {}
  foreach job [lrange $jobs 0 $parallel-1] {
    lassign $job ::env(TRIAL_MODE) ::env(TRIAL_CORNER)
    set log $work/[join $job _].log
    lappend running [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script > $log 2>@1]" w] $job
  }
  set jobs [lrange $jobs $parallel end]
  foreach {channel job} $running {
    if {[catch {close $channel}]} {
      lappend failures "the session for [join $job { at }] failed ($work/[join $job _].log)"
    }
  }
}
unset ::env(TRIAL_MODE) ::env(TRIAL_CORNER)

# Comparison
# The trial reads the netlist, parasitics, bank views and constraints that sign-off timed, so
# only the budgets' reference register (chosen once for all corners) and the kit's Liberty as
# shipped can move a slack. Both stay far below 1 ps, a tenth of the smallest hold slack, and a
# larger difference means that a view or a constraint is not the one signed off.
set tolerance_ps 1.0
puts [format "%-6s %-5s %-6s %-9s %10s" Mode Corner Check Clock "Slack ps"]
foreach mode $modes {
  foreach {corner code} $signoff_corners {
    set file $work/${mode}_$corner.tsv
    if {![file exists $file]} {
      lappend failures "no results for $mode at $corner"
      continue
    }
    set worst {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] - - check clock slack
      puts [format "%-6s %-5s %-6s %-9s %10.1f" $mode $corner $check $clock $slack]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
    close $channel
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${code}_ns
      if {![dict exists $report figures $key]} {
        lappend failures "the sign-off report has no figure $key"
        continue
      }
      if {![dict exists $worst $check]} {
        lappend failures "no $check path timed for $mode at $corner"
        continue
      }
      set signed [expr {1000.0 * [dict get $report figures $key]}]
      set trial [dict get $worst $check]
      lappend rows [list $mode $corner $check $trial $signed [expr {$trial - $signed}]]
    }
  }
}

puts ""
puts [format "%-6s %-5s %-6s %10s %10s %10s" Mode Corner Check "Trial ps" "Sign-off" Difference]
foreach row $rows {
  lassign $row mode corner check trial signed difference
  set status [expr {abs($difference) <= $tolerance_ps ? "" : "  over $tolerance_ps ps"}]
  puts [format "%-6s %-5s %-6s %10.1f %10.1f %+10.1f%s" $mode $corner $check $trial $signed $difference $status]
  if {$status ne ""} {
    lappend failures "$check slack of $mode at $corner differs from sign-off by [format %+.1f $difference] ps"
  }
}

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "INTEGRATOR TRIAL FAIL" : "INTEGRATOR TRIAL PASS"}]
exit [expr {[llength $failures] > 0}]
