# Landing checks on a placed, stitched layout: constraints, macros and supply pins
# The flow's own SDC copies have lost whatever matched nothing, so the original file is read
# again here, and every warning that it gives counts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# Constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC_FILE)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
    utl::warn FLW 950 "SDC: $line"
    incr faults
  }
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {Warning} $messages]} {
  utl::warn FLW 951 "Unconstrained endpoints or unclocked registers, listed above."
  incr faults
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::warn FLW 952 "Macro $name is [$inst getPlacementStatus], not fixed."
    incr faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::warn FLW 953 "Macro $name is turned [$inst getOrient]; only R0 and MY keep its supply pins under the straps."
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 954 "Macro $name lies outside the core."
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::warn FLW 955 "Macro $name is off the manufacturing grid."
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::warn FLW 956 "Macros $name and [$other getName] overlap."
      incr faults
    }
  }
  lappend macros $inst
}

# Supplies
# The grid itself was checked after it was built, and is checked again on the legal placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $kind)} {
      utl::warn FLW 957 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net."
      incr faults
    }
  }
}

if {$faults > 0} {
  utl::error FLW 958 "$faults faults in the placed layout."
}
utl::info FLW 959 "Placed layout passes: constraints, [llength $macros] macros, supplies."
