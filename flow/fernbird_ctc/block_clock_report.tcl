# Clock arrival at the hardened blocks' clock pins against the top's registers, at each corner
# A block's own registers clock later than its pin by its internal latency, which its own
# report gives for each corner. The run record adds the two.

proc write_block_clock_report {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach scene [lmap each [sta::scenes] {$each name}] {
    set times [dict values [register_arrivals clk $scene]]
    puts $out [format "registers %s mean %.1f min %.1f max %.1f" $scene \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set text [sta::redirect_string_begin; report_arrival -scene $scene -digits 3 $pin; sta::redirect_string_end]
        set at [string first "(clk ^) r " $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
          puts $out [format "block_pin %s %s %.1f" $scene [get_full_name $pin] [expr {($early + $late) / 2}]]
        } else {
          puts $out "block_pin $scene [get_full_name $pin] none"
        }
      }
    }
  }
  close $out
}
