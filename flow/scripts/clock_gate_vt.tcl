# Clock gates in the tree's flavor
# The RTL instantiates the kit's RVT clock gate. On the latest branches of the bank's tree that
# gate was the slowest stage (45 ps of 226 at SS), so before the tree every clock gate takes the
# SLVT twin of its own size, as the tree's buffers do. Function and pins are the same.

namespace eval clock_gate_vt {
  variable db [ord::get_db]
  variable swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICG[^_]*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
      continue
    }
    set twin [$db findMaster "${base}_ASAP7_75t_SL"]
    if {$twin == "NULL"} {
      utl::error FLW 990 "No SLVT twin of $name."
    }
    if {![$inst swapMaster $twin]} {
      utl::error FLW 991 "[$inst getName] could not take $name's SLVT twin."
    }
    incr swapped
  }
  utl::info FLW 992 "Clock gates moved to SLVT: $swapped."
}
