# Supply checks: every supply pin on a net of its kind, and each supply net one connected grid

set block [ord::get_db_block]
set supply_faults 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $kind} {
      utl::warn FLW 940 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net."
      incr supply_faults
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    utl::warn FLW 941 "Supply net [$net getName] has no grid."
    incr supply_faults
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    utl::warn FLW 942 "Supply net [$net getName] has no partition pin."
    incr supply_faults
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    utl::warn FLW 943 "Supply net [$net getName]: $message"
    incr supply_faults
  }
}

if {$supply_faults > 0} {
  utl::error FLW 944 "$supply_faults supply faults."
}
utl::info FLW 945 "Supplies connected."
