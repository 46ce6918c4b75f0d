Bank clock tree, routing and first whole sign-off
=================================================

Runs r04a to r04g took the bank from placement (r01) through the clock tree, routing, fill and
GDS to its hand-off views, at commit ``fc67007`` for the final one, and ended with a whole run
of the sign-off command on it. The flow's figures are the router's own; those marked sign-off are the
command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r04a
     - Hold margin 10 ps at FF
     - 5,129 hold buffers, most on the scan-in pins. Freeing the kit's delay cells and a 5 ps margin took them to about 3,400
   * - r04b
     - Full route
     - WNS +42 ps, hold +4.8 ps, 1 router violation; sign-off electrical failed on 14 scan outputs with no buffer
   * - r04c
     - Output buffers
     - Sign-off loop, driver and equivalence failures on ``vd_state[3]`` and ``vd_tag[3]``, where a net kept the port's name
   * - r04d
     - Buffer naming, one row between the stacked state B macros
     - 0 router violations; flow IR estimate 0.70%
   * - r04e
     - Clock-cell padding of 4, then 12 sites
     - IR estimate still 0.69%: the clustered clock buffers sat in neighbouring rows, which padding does not spread
   * - r04f
     - Clock cells spread over 3 um squares
     - IR estimate 0.52%, skew up to 42 ps
   * - r04g
     - Spread and a tree repair
     - WNS +48.9 ps, TNS 0, hold +5.8 ps, skew 38.4 ps

The state B macros were abutted at first. The upper macro's ``rd_out[0]`` pin then lies 48 nm
from the lower macro's M4 obstruction, where 72 nm is needed, and the router could not close
it, so the stack now keeps one row (0.27 um) between them.

The IR hot spot sat at the west end of the port band, where the tree's last buffers had been
placed side by side beside the input queue's registers. Padding did not move them apart, so a
script now spreads clock cells over 3 um squares before the final placement. The flow's
estimate assumes an activity of 0.2 everywhere, so it is pessimistic against the sign-off's
drop, which uses the power-virus activity.

.. list-table:: Static IR on VDD, flow estimate
   :header-rows: 1

   * - Map
     - Worst drop
   * - ``images/r04_bank_ir_vdd_before.png`` (r04d)
     - 4.91 mV, 0.70%
   * - ``images/r04_bank_ir_vdd_after.png`` (r04g)
     - 3.7 mV, 0.52%
   * - ``images/r04_bank_ir_vdd_signoff.png`` (sign-off, r04g)
     - 0.26% VDD, 0.27% VSS, against the bank's 0.8%

Sign-off on r04g (``signoff run signoff/ctc_bank.toml``, 25 to 34 minutes) passed 25 checks,
among them slack, clocks, electrical, routing, DRC, LVS, equiv, rtl, power (38.35 mW) and ir.
These lines are from its report::

  setup at SS +50.2 ps, hold at FF +5.3 ps
  clock insertion mean 264 ps, max 281 ps, skew 38.5 ps, port registers within 23 ps of the mean
  routing 0 violations; drc pass; lvs pass
  ir 0.258% VDD, 0.265% VSS

It failed gatesim (an assertion in ``ctc_ft_link`` from the random and all-ones starts, and
both fault-injection runs, whose macro path did not match in a netlist), structure (17
constant outputs and 19 unread inputs that the line layout holds at zero, now allowed with
their reason) and record (no row yet). The clock insertion of 264 ps is over the plan's
200 ps share inside the bank: trees with larger slews, clusters and buffers all gave 250 to
300 ps in RVT, and an LVT tree 200 to 227 ps. The top's latency budget must carry the
difference. Hold at FF has 5.3 ps, against the 4 to 6 ps that flat timing is known to lose,
so flat timing across the hierarchy must confirm it; it has not been run.
