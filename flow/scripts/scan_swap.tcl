# Swap plain flops for their scan twins, enable pins on the scan enable port
# The kit's scan flops have more pins than the plain ones, so swapMaster refuses them: each
# flop is rebuilt under its own name with the same connections.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

proc skipped {name} {
  foreach pattern $::env(SCAN_SKIP_INSTANCES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Masters by Vt
set twins [dict create]
foreach {plain scan} $::env(SCAN_CELL_MAP) {
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match "${plain}_*" $name]} {
        set suffix [string range $name [string length $plain] end]
        set twin [$db findMaster "${scan}${suffix}"]
        if {$twin == "NULL"} {
          utl::error FLW 920 "No scan twin ${scan}${suffix} for $name."
        }
        dict set twins $name $twin
      }
    }
  }
}

# Swap
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[skipped $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [odb::dbInst_create $block [dict get $twins $master_name] "${name}.scan_swap"]
  odb::dbInst_destroy $inst
  $twin rename $name
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
  incr swapped
}

utl::info FLW 921 "Scan swap: $swapped flops swapped, $kept left out by name."
