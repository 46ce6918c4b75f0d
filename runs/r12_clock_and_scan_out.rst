Clock gates and trees in SLVT, gated scan outputs (r12)
=======================================================

Three items stood open after r10 and r11: the bank's clock reached its latest register 207.1 ps
after its clock pin at SS (the plan's share is 200 ps), the four-state reset check found
``scan_out`` unknown on both levels' final netlists, and the top's global route left edges over
the derated capacity (42 in the first pass, 13 after repair). This record gives the trials that
decided the changes of commit ``30ed450`` (with ``022c7a5`` for the chain tracer), and the final
layouts built from them. Each trial ran in a build folder of its own; figures are the flow's
final report (bank) or global-route report (top), at SS for setup and insertion and at FF for
hold, with the flow's constraints.

Causes
------

* Insertion. The latest registers of the bank sat behind one of the RTL's 39 clock gates, which
  the RTL instantiates in RVT. On that branch the gate took 45 ps of 226 ps at SS (the tree's
  buffers are SLVT since r08c).
* ``scan_out``. Each chain ends on whatever flop lies last in its strip, and most flops have no
  reset, so the port read the unknown state of that flop after reset. The RTL ties ``scan_out``
  to 0.
* Top latency. The top's tree and trunk were RVT. With a faster bank the top had to feed the
  bank pins later still, and the top's own registers reached 609 ps at global route in one trial,
  over the specification's 600 ps for the whole hierarchy.

Changes
-------

* Every clock gate takes its SLVT twin before the tree (``flow/scripts/clock_gate_vt.tcl``), at
  both levels.
* Each chain's end reaches ``scan_out`` through an AND2 opened by ``test_mode`` and placed on the
  chain's last flop (both scan stitch scripts). ``test_mode`` is static; a first trial gated with
  ``scan_en``, which put the whole scan-enable tree on the port's path in the flow's constraints
  (the worst flow paths became ``scan_en`` to ``scan_out`` at +19 ps). With ``test_mode`` the
  sign-off modes hold the gate open in shift and closed in ``func`` and ``mbist``, so the port
  reads 0 in operation, as in the RTL. The chain tracer follows such a gate when its other input
  is a test input through buffers and an even number of inverters (repair put an inverter pair
  on the net), with two new bad cases.
* The bank's tree aims at a 60 ps slew at SS in place of 70.
* The top's tree, trunk and block-pin drivers are SLVT, and the block clock latency follows the
  bank's new mean (181 ps).

Bank trials
-----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against r08c
     - Insertion max / mean (ps)
     - Skew (ps)
     - Setup (ps)
     - Hold (ps)
     - SLVT cells
     - Global route over derated capacity
   * - r08c
     - 
     - 207.1 / 194.8
     - 33.7
     - +52.3
     - +6.6
     - 2.9%
     - 9 edges
   * - a (4 threads)
     - SLVT gates, ``scan_en`` gate
     - 194.5 / 178.7
     - 32.7
     - +19.2 (``scan_en`` to ``scan_out``)
     - +3.8
     - 7.2%
     - 5
   * - b
     - as a, bus pins spread to every third track
     - 207.8 / 193.9
     - 35.2
     - +19.1
     - -1.7
     - 7.5%
     - 7
   * - c
     - SLVT gates, ``test_mode`` gate
     - 200.4 / 183.0
     - 28.7
     - +15.2 (``test_mode`` to ``scan_out``)
     - -0.1
     - 8.4%
     - 7
   * - d (4 threads)
     - as c, bus pins spread
     - 196.1 / 180.1
     - 30.6
     - +18.2
     - +3.8
     - 6.6%
     - 7
   * - e
     - as c, tree with no useful skew
     - the same as c to the last figure
     - 
     - 
     - 
     - 
     - 
   * - f
     - as c, tree built without timing
     - 231.6 / 220.1
     - 23.4
     - +14.7
     - +7.2
     - 
     - 4
   * - g (final)
     - as c, slew aim 60 ps
     - 193.6 / 180.7
     - 25.7
     - +17.3
     - +1.5
     - 6.5%
     - 5

The flow's worst setup paths in a to g run from a test input to ``scan_out``, a path that every
sign-off mode holds constant. The sign-off command's slack, electrical and clocks checks, run on
c alone, passed every item (setup +56.4 ps, hold +0.8 ps); no other trial had a sign-off run. The
flow repaired the test-input path with SLVT cells, which is most of the rise in the SLVT share
(limit 35%). Bus
pins spread to every third track (b, d) were tried against the top's overflow at the bank
mouths; at the top they did worse (below), so the pins stay at every second track. The tree
without timing (f) was 31 ps later. Trial g is the final bank.

Top trials at global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Bank and tree
     - Registers' insertion max / mean (ps)
     - Setup (ps)
     - Hold (ps)
     - Edges over derated capacity, after repair
   * - r10
     - r08c, RVT tree
     - 572.3 / 552.2
     - +13.7
     - +2.6
     - 13 (42 in the first pass)
   * - 1
     - c, RVT tree
     - 608.6 / 586.5
     - +18.8
     - +10.7
     - 3
   * - 2
     - d (spread pins), RVT tree
     - 565.1 / 551.1
     - +11.8
     - +8.9
     - 15
   * - 3
     - c, SLVT tree
     - 475.7 / 455.2
     - +52.3
     - +11.0
     - 5 (36 in the first pass)

Trials 1 to 3 ran at 4 or 6 threads. The final top (r12) ran from trial 3's settings on the final
bank g at the flow's 8 threads.

Final layouts
-------------

Bank (flow's final report): setup +17.3 ps (test input to ``scan_out``), hold +1.5 ps, insertion
193.6 ps at most and 180.7 ps on average at SS, skew 25.7 ps over 8,534 registers, 31,972 cells of
which 6.5% SLVT, 55% utilization, global route 5 edges over the derated capacity and none short
of tracks, router 0 violations.

Top, first build (flow's final report): setup +73.4 ps, hold +10.9 ps, the top's registers at
375.4 to 399.6 ps at SS, bank clock pins at 201.8 to 225.5 ps, 63,028 cells of which 12.5% SLVT.
Its whole sign-off run was stopped after electrical failed on one pin:

::

   FAIL  electrical   16 of 19 items passed, 594 s
           fail slew/func/SS: 1 pins over; worst load_slew14260/A 0.3244 ns (at most 0.32)

That pin's net runs from ``ring_in_data[4]`` on the north edge 132 um over the middle north bank
on M7, where the top may place no cell, so the port's driver sees the whole wire (33 fF). The
flow's own slew on its extraction read about 190 ps for such nets, and did not show the miss.
Every signal port on the north and south edges (541 nets, the clocks aside) now routes with twice
the M7 spacing, set before global route (``flow/fernbird_ctc/global_route_pre.tcl``, commit
``ccbc6a2``). The sign-off command's electrical and slack checks on that layout passed, with the
worst slew at SS 216 ps at a block clock driver.

Top, final (flow's final report): setup +80.9 ps, hold +11.1 ps, the top's registers at 375.5 to
401.8 ps at SS, skew 26.3 ps, bank clock pins at 200.2 to 226.1 ps, 61,595 cells of which 12.5%
SLVT. Global route: one edge over the derated capacity, by one track, at (336.3, 137.9) um, 13 um
above the middle south bank's edge where its records turn east (the first build's one edge lay
27 um west of it), none short of tracks; router 0 violations. Congestion map:
``images/r12_top_grt_congestion.png`` (drawn by ``make top-congestion-map``).

The first scan shift on the final netlists failed: the tracer, which then followed only buffers to
the gate's ``test_mode`` input, called every chain broken at its gate, because repair had put an
inverter pair on that net. With the tracer taking inverter pairs (``022c7a5``), the own checks on
the final netlists: ``make xcheck-netlist`` passes on the bank alone and on the
top with six banks (``scan_out`` now known), and ``make scan-shift`` shifts all 32 bank chains
and all 248 top chains.

The whole sign-off run of this top layout (``--record``, 12 jobs) was ended by a stop of the
machine before its drc, clocks, sdc and mutants checks had reported; the checks that had
reported (lock, size, placement, structure, design, equiv, grid, crossings, bench, coverage,
parasitics, electrical, slack, corners, power, rtl, lvs, gatesim, ir at 1.34% and 1.32%,
routing) had passed. It was not repeated, because r13 (``r13_top_density.rst``) replaced this
top layout to clear its last global-route edge.
