# Double spacing on M7 for port nets over the banks
# Ports on the north and south edges reach the spine over a bank on M7 alone, about 130 um with
# no room for a buffer, so their port drivers see the whole wire. The longest missed the slew
# limit at SS (324 ps against 320 ps, ring_in_data[4]). Twice the M7 spacing takes off most of
# the coupling to neighbouring wires and straps. The clock ports keep the tree's own rule.

set block [ord::get_db_block]
set die [$block getDieArea]
create_ndr -name port_spacing -spacing {M1:M6 *1 M7 *2 M8:M9 *1}

set ruled 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]} {
    assign_ndr -ndr port_spacing -net [$net getName]
    incr ruled
  }
}
puts "port nets with double M7 spacing: $ruled"
