# Metal-only ECO: pin changes on a routed design, and a route of the changed nets alone

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set work $::env(ECO_WORK)

# Names may come with or without the DEF's escapes
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object != "NULL"} {
      return $object
    }
  }
  return NULL
}

# Pin changes, in the order of the file
set cell_count [llength [$block getInsts]]
set changed [dict create]
set stream [open $::env(ECO_PATCH)]
set header [gets $stream]
if {$header ne "action\tinstance\tpin\tnet"} {
  utl::error ECO 1 "$::env(ECO_PATCH): header '$header' is not 'action instance pin net'."
}
set row 1
while {[gets $stream line] >= 0} {
  incr row
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] action inst_name pin_name net_name
  set inst [find_object Inst $inst_name]
  if {$inst == "NULL"} {
    utl::error ECO 2 "Row $row: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    utl::error ECO 3 "Row $row: $inst_name has no pin $pin_name."
  }
  set present [$iterm getNet]
  switch -- $action {
    disconnect {
      if {$present == "NULL"} {
        utl::error ECO 4 "Row $row: $inst_name/$pin_name is on no net."
      }
      if {$net_name ne "" && [find_object Net $net_name] != $present} {
        utl::error ECO 5 "Row $row: $inst_name/$pin_name is on [$present getName], not $net_name."
      }
      if {[$present isSpecial] || [$present getSigType] in {POWER GROUND CLOCK}} {
        utl::error ECO 14 "Row $row: [$present getName] is a supply or clock net."
      }
      dict set changed [$present getName] 1
      $iterm disconnect
    }
    connect {
      if {$present != "NULL"} {
        utl::error ECO 6 "Row $row: $inst_name/$pin_name is still on [$present getName]."
      }
      set net [find_object Net $net_name]
      if {$net == "NULL"} {
        if {![string match eco*_* $net_name]} {
          utl::error ECO 7 "Row $row: new net $net_name lacks the ECO's prefix."
        }
        set net [odb::dbNet_create $block $net_name]
        utl::info ECO 8 "New net $net_name."
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        utl::error ECO 9 "Row $row: net $net_name is a supply or clock net."
      }
      dict set changed [$net getName] 1
      $iterm connect $net
    }
    default {
      utl::error ECO 10 "Row $row: action '$action' is neither connect nor disconnect."
    }
  }
}
close $stream
if {[llength [$block getInsts]] != $cell_count} {
  utl::error ECO 11 "The cell count changed."
}
set changed [lsort [dict keys $changed]]
utl::info ECO 12 "[llength $changed] nets changed by [expr {$row - 1}] rows."

# Changed nets lose their wires
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every other net is held as special wiring
# The router moves wires that it has loaded to make way for new ones, clock trunks too, and
# neither FIXED wiring nor dont-touch stops it. Special wiring it leaves alone.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info ECO 13 "$held nets held as special wiring."

# Route of the changed nets
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -guide_file $work/route.guide
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] {*}$::env(ECO_ROUTE_ARGS)

if {[llength [$block getInsts]] != $cell_count} {
  utl::error ECO 15 "The route changed the cell count from $cell_count to [llength [$block getInsts]]."
}

write_def $work/routed.def
set out [open $work/changed_nets.txt w]
puts $out [join $changed \n]
close $out
