# Metal revision: one REVISION bit moves from the tie that drives it to its partner of the other
# polarity, written as pin changes for the ECO's layout stage

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set bit $::env(ECO_REVISION_BIT)
set net_name $::env(ECO_REVISION_NET)

# The pair, found by its unescaped names
set ties [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^u_regs\\.g_revision\\\[$bit\\\]\\.u_bit\\.u_tie_(high|low)\$" $name -> polarity]} {
    dict set ties $polarity $inst
  }
}
if {[dict size $ties] != 2} {
  utl::error ECO 30 "REVISION bit $bit has [dict size $ties] tie cells, 2 expected."
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error ECO 31 "[$inst getName] has no output pin."
}

set used {}
foreach polarity {high low} {
  set output [tie_output [dict get $ties $polarity]]
  if {[$output getNet] != "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    lappend used $polarity
  }
}
if {[llength $used] != 1} {
  utl::error ECO 32 "REVISION bit $bit is driven by [llength $used] of its ties, 1 expected."
}
set from [dict get $ties $used]
set to [dict get $ties [expr {$used eq "high" ? "low" : "high"}]]
set to_output [tie_output $to]
if {[$to_output getNet] != "NULL" && [llength [[$to_output getNet] getITerms]] > 1} {
  utl::error ECO 33 "[$to getName] already drives [[$to_output getNet] getName]."
}

# Rows: every load of the old net moves to the partner's net, which is new if the partner has none
set out [open $::env(ECO_PATCH) w]
puts $out "action\tinstance\tpin\tnet"
if {[$to_output getNet] != "NULL"} {
  set net_name [[$to_output getNet] getName]
} else {
  puts $out "connect\t[$to getName]\t[[$to_output getMTerm] getName]\t$net_name"
}
set old_net [[tie_output $from] getNet]
set loads 0
foreach iterm [$old_net getITerms] {
  if {[$iterm getInst] == $from} {
    continue
  }
  set inst_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  puts $out "disconnect\t$inst_name\t$pin_name\t[$old_net getName]"
  puts $out "connect\t$inst_name\t$pin_name\t$net_name"
  incr loads
}
close $out
if {[llength [$old_net getBTerms]] > 0} {
  utl::error ECO 34 "[$old_net getName] reaches a port."
}
utl::info ECO 35 "REVISION bit $bit: $loads loads move from [$from getName] to [$to getName]."
