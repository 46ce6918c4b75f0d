# Setup summary of a stage: WNS, TNS and the worst paths with their logic depth

proc write_timing_summary {file {count 20}} {
  set out [open $file w]
  puts $out [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts $out [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $out [format "%8s  %5s  %-50s  %s" slack depth startpoint endpoint]
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] == "output"} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $cells} {
          lappend cells $cell
        }
      }
    }
    puts $out [format "%8.1f  %5d  %-50s  %s" [get_property $end slack] [expr {[llength $cells] - 1}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  close $out
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > [file rootname $file].paths
}
