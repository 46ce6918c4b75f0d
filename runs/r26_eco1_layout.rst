Metal-only layout of eco1 at every level (r26)
==============================================

Run r26 made ``eco1`` in metal alone on release 1.2's routed databases, at the bank and at both
tops, with the layout ECO stage of ``flow/eco_layout.mk``. Release 1.2 was first rebuilt in an
empty build folder with ``make bank-final bank-views THREADS=8`` and ``make top-final top-views
TOP_THREADS=7`` at six and eight banks, and gave the release's final DEFs (SHA-256 prefixes
``7f12bf1d`` for the bank, ``fe6b4d19`` for the six-bank top and ``503f4417`` for
``fernbird_ctc8``). The sign-off runs below read the ECO layouts of commit ``2b416b6``. The stage
at ``3412899``, which only adds checks to the scratch session, gave the same DEFs and views byte
for byte.

Release 1.2's eight-bank layout changed after this run: ``985faa9`` puts a buffer back behind
two input ports that the repairs had left bare (``runs/r24_release12_record.rst``), and its final
DEF is now ``94377c60``. The eight-bank figures below are on the earlier layout. On the new one
the stage ran again (``make eco-top-layout NUM_BANKS=8`` at ``31b76fc``): 2 nets rerouted,
-2.9 um of wire, no cell changed, and every check of its report passed. Its sign-off checks were
not repeated.

The stage
---------

A level's ECO starts from its release final DEF and a connections file, whose rows take a pin off
its net or put it on one, in order. A scratch session reads the DEF, applies the rows, removes the
wires of every net whose pins changed, and turns every other routed net into special wiring with
its own shapes, so that the router sees the held wires as fixed and cannot push them aside. The
changed nets are then routed globally and in detail on the level's layers (M2 to M6 at the bank, M2
to M7 at the tops), with antennas cured in metal only. Only the changed nets' entries are taken
from that session's DEF and put into the release's DEF in place of their old ones, and new nets are
added at the end. A second session reads the result, runs the release's filler placement (which
must place nothing, because no cell moved), and writes the database, DEF, netlist and parasitics
(the release's extraction rules). The GDS is streamed by the flow's own merge from a results folder
of the ECO, and the bank's views are written one corner a session with the release's script. At the
tops the GDS takes in the bank ECO's GDS.

We first ran the stage with an empty connections file on the bank (now ``make eco-bank-noop``). It
gave the release's DEF line for line (only the tool's header line differs), the same netlist up to
the order of its wire declarations, and parasitics whose total capacitance per net equals the
release's exactly on all but 636 of 35,223 nets, and on those to within 1e-9 pF, a rounding of
another net order.

The bank's ECO was tried first on a hand-written patch (``tests/cases/eco_bank_chain.tsv``, two
spares chained onto the net ``_23564_``: 3 nets, 1.8 um of wire, frozen 6 of 6, setup +59.1 ps and
hold at FF +4.8 ps by sign-off). The run below is on the gate-level patch of ``eco1`` (582 rows,
SHA-256 ``8127ec07...``), copied into ``build/eco1/ctc_bank/patch``. At the tops the patch is the
metal revision that ``make eco-top-patch`` writes from a query of the two ties of
``u_regs.g_revision[0].u_bit``: the one load of the tie-low's net moves to the net of the tie-high
beside it, so ``REVISION`` reads 0x0101.

.. code-block:: sh

   make eco-bank-layout eco-bank-views          # ECO_PATCH names another connections file
   make eco-top-patch eco-top-layout            # and NUM_BANKS=8
   make eco-checks eco-bad-cases                # clock wires, spare census and GDS at every level

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Rows
     - Nets with changed pins (new)
     - Nets rerouted
     - Cells changed
     - Wire (um), start to ECO
     - Route, whole stage
   * - ``ctc_bank_eco1``
     - 582 (344 connect, 238 disconnect)
     - 245 (106)
     - 245
     - 0
     - 306,393.4 to 307,362.6 (+969.3)
     - 3 s, 30 s
   * - ``fernbird_ctc_eco1``
     - 2
     - 2 (0)
     - 2
     - 0
     - 1,214,317.8 to 1,214,320.3 (+2.5)
     - 12 s, 107 s
   * - ``fernbird_ctc8_eco1``
     - 2
     - 2 (0)
     - 2
     - 0
     - 1,749,518.3 to 1,749,517.9 (-0.4)
     - 18 s, 134 s

Wire change per layer (um), from ``build/eco1/LEVEL/report.txt``:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``ctc_bank_eco1``
     - ``fernbird_ctc_eco1``
     - ``fernbird_ctc8_eco1``
   * - M2
     - +100.0
     - +0.3
     - -118.1
   * - M3
     - +417.9
     - +8.1
     - -30.3
   * - M4
     - +188.6
     - -29.2
     - -0.1
   * - M5
     - +184.2
     - -7.6
     - +28.8
   * - M6
     - +78.5
     - +31.0
     - +119.3
   * - M7
     - 
     - 0
     - 0

The bank's final netlist equals the patched netlist that came with the gate-level patch (its
``ctc_bank.v`` beside the connections file), instance by instance and pin by pin over 34,220
instances, by a one-off comparison of the two files. The bank's 106 new nets and 139 existing ones
were routed, and every existing net was routed anew as a whole, so a net that gained a spare input
lost its old wire too: ``_15170_`` went from 5.8 to 50.7 um. The revision's net is 89.9 um long at
six banks and 155.5 um at eight, as long as the old tie-low net, because the tie pair sits away
from its load.

.. figure:: images/r26_ctc_bank_eco1_patch.png
   :width: 100%

   The bank's patch region in r26 (``make eco-pictures``): the changed nets' wires of release 1.2
   in light blue, the ECO's by layer (M2 green, M3 orange, M4 purple, M5 red, M6 blue), the cells
   on them in red and the other placed cells in grey. The patch lies in the channel between the two
   ways' state A SRAMs (x from 89.5 to 126.3 um), and a few nets cross way 1's state A SRAM (the
   grey block) on M5 and M6 to registers east of it.

.. figure:: images/r26_fernbird_ctc_eco1_patch.png
   :width: 60%

   The six-bank top's metal revision in r26: the tie-high of ``REVISION`` bit 0 (bottom right)
   now drives the register's read input (top left), which the tie-low drove before (light blue).

The own checks passed at every level:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ctc_bank_eco1``
     - ``fernbird_ctc_eco1``
     - ``fernbird_ctc8_eco1``
   * - Stage report: cells, ports, rows, blockages, supplies, held nets
     - PASS, 35,094 held nets unchanged
     - PASS, 69,250
     - PASS, 81,467
   * - Clock nets' wires, shape by shape
     - PASS, 368 nets, 71,874 shapes
     - PASS, 616 nets, 97,816 shapes
     - PASS, 606 nets, 124,539 shapes
   * - Spare census, at least half of each kind free
     - PASS; least free XOR2 70 of 100, XNOR2 70 of 100, NOR2 36 of 50
     - PASS, all 560 free
     - PASS, all 798 free
   * - GDS cell by cell, no layer below M1 changed
     - PASS; M2 to M6 and their vias differ, M1 does not
     - PASS; the bank cell and the top differ on M2 to M6
     - PASS

Each check was seen to fail on its bad input: a clock wire moved by one M4 track
(``tests/cases/eco_clock_moved``), three of every five XOR spares in use
(``tests/cases/spares_used``, 40 of 100 free), and a gate shape added with an inverter moved by a
site (``tests/cases/eco_gds_base_changed``).

Sign-off
--------

``signoff run signoff/LEVEL.toml --only frozen`` (each into ``build/eco1/signoff_frozen_LEVEL``,
``-j 4``) passed 6 of 6 items at all three levels (ports, pins, pin order, outline, placement, base
layers), with 0 cells added, removed, resized or moved, and ``nets_rerouted`` 245 at the bank and 2
at each top, the stage's own counts. ``--only lock,design`` passed at all three.

``--only equiv`` passed at every level against the patched RTL's synthesis (``make
eco-bank-synth``, ``make eco-top-synth``): at the bank all 352 outputs, 8,583 next states and 706
macro inputs in 34 s, at the tops all 386 outputs and 12,839 and 14,658 next states, so the tops'
layouts hold the revision that the patched RTL gives. ``--only rtl`` against the patched copy
(``make eco-source``) passed too: fully proved at the bank (44 s), and at the tops with 112 and 130
of 44,065 and 51,238 compare points (the front ends' queue entries) resting on random cycles, as
the check notes.

Timing of the bank, ``--only slack`` at SS, TT and FF in every mode:

.. list-table::
   :header-rows: 1

   * - Bank
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst hold path at FF
   * - Release 1.2
     - +59.1
     - +4.8
     - ``scan_in[2]`` to ``u_inq.in0_entry[162]`` SI
   * - ``eco1``
     - +59.0
     - +4.4
     - ``scan_in[2]`` to ``u_inq.in0_entry[162]`` SI

The worst setup path (``g_way[1].u_key`` read data to ``u_pipe.c1_mwr[14]``) is the release's. The
patch's paths come closer to it: over the 548 registers whose next state the patch changes
(``u_pipe.result_state_a``, ``result_state_b``, ``result_state_write`` and the verdict entries),
the worst setup at SS fell from +121.7 to +72.4 ps (``u_pipe.result_state_b[8]``), and the verdict
entries' state bits lost up to 77 ps, so the patch leaves 13 ps to the bank's worst path. Their
worst hold at FF stays at +10.4 ps. The bank's worst slew at SS moved to a spare's input,
``spare_039_xor2_0/A`` at 207 ps against the 320 ps limit (203 ps at ``_32089_/A`` before).

The worst hold path is the release's too, with the same data delay (33.9 ps from ``scan_in[2]``
through ``hold5641``). The input budget counts from the mean clock arrival at the registers, taken
at a reference register, and that register changed from ``u_inq.g_lookup_entry[10].entry[197]``
(clock at 104.8 ps) to ``u_inq.g_lookup_entry[9].entry[133]`` (104.4 ps), which costs the 0.4 ps.
The clock nets keep every wire, but not exactly their capacitance, because the new wires couple to
some of them (the net of ``clkbuf_0__09178_`` went from 22.45 to 22.59 fF at FF), and so the mean
can move. This is the hazard of DR-21 at its smallest, and hold at FF stays positive in every mode.

``--only routing`` on the bank's ECO passed 6 of 6 items: no open on any of 35,339 signal nets, no
short, no rule violation of the router's checker, and no wire above M6. Its wire length,
307,362.621 um, is the stage report's to the last digit. ``--only lvs`` passed 7 of 7 items: the
GDS holds every wire, via and pin of the database, and its metal traces to no short and no open
over 35,341 nets (the kit has no LVS deck, so no device was extracted). ``--only drc`` passed 3 of
3 items in 548 s. The deck ran on 50 of the bank's 247 windows of 10 um, seven of them over the
patch's cells, and its 22,836 markers lie in the 11 rules that stock blocks break too, which are
not judged.

At the tops, ``--only routing,lvs`` passed 5 of 5 and 7 of 7 items each: no open over 69,252 and
81,469 signal nets, no short, no router marker, no wire above M7, the GDS holding every wire, via
and pin of the database, and the traced metal without short or open (the banks traced to their
pins). The routed wire length is the stage report's at both.

Timing of the tops, ``--only slack``, on the bank ECO's views:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``fernbird_ctc``, release 1.2
     - +77.9
     - +10.1
   * - ``fernbird_ctc_eco1``
     - +77.9
     - +10.1
   * - ``fernbird_ctc8``, release 1.2
     - +38.7
     - +8.4
   * - ``fernbird_ctc8_eco1``
     - +39.4
     - +8.4

At six banks the worst setup and hold are the release's to the femtosecond, on the same paths
inside the top (setup from ``u_front1.port_key[115]`` to its queue, hold on the scan path from
``spare_031_sdfh_0`` to ``u_req_xbar.launch_request[342]``). What the bank's new views move is
small and at the banks' clock pins: the minimum period that the slow view asks at ``clk`` leaves
+51.8 ps in place of +55.6 ps, and the clock pulse width 2.3 ps less, at both tops. At eight banks
the release's worst setup path ends at ``g_bank[0].u_bank/fill_key[94]`` (+38.7 ps); the bank ECO's
slow view asks a little less there, and the worst path becomes ``ft_in_ctx[132]`` to
``u_ft_link.held_ctx[132]`` (+39.4 ps). The revision's net is no timed path.

Whole run of the bank ECO
-------------------------

After the stage was merged, ``ctc_bank_eco1`` was laid out again in a working copy at ``d4bbf10``
(the same DEF, SHA-256 prefix ``b832a973``) and the whole sign-off command ran on it at ``-j 4``,
beside the record run r24, in 63 minutes. It ran the bench on the patched RTL and the gate-level
simulation, coverage, mutants, power, IR and DRC that are left out above. Every check passed but
``record``, which needs the ECO's rows in ``runs/signoff.csv`` from a run with ``--record``::

   PASS  frozen       6 of 6 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  slack        54 of 54 items passed, 2178 s
   PASS  rtl          6 of 6 items passed, 2505 s
   PASS  bench        15 of 15 items passed, 3144 s
   PASS  ir           2 of 2 items passed, 3200 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ctc_bank_eco1: run once with --record, and commit it
   SIGNOFF FAIL ctc_bank_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup at SS +59.0 ps, hold at FF +4.4 ps, IR drop 0.388% and 0.408%, coverage 100%
and 100%, mutants 30 of 30 and 19 of 20, power 38.66 mW, 1.995 lookups a cycle
with 79% of the slots busy, latency 14, die area 23,516 um2, wire 307,360 um.

Whole run of the six-bank ECO top
---------------------------------

``fernbird_ctc_eco1`` ran whole at ``06e6945`` in the same working copy, on the bank ECO's views
and run, at ``-j 12``, in about 42 minutes::

   PASS  frozen       6 of 6 items passed, 261 s
   PASS  slack        63 of 63 items passed
   ERROR mutants      0 of 1 items passed, 426 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
   PASS  ir           2 of 2 items passed, 1776 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ctc_bank: build/signoff/ctc_bank_eco1/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fernbird_ctc_eco1 (not signed off): 28 passed; failed: mutants, levels, record

Setup at SS is +77.9 ps and hold at FF +10.1 ps, IR drop 1.352% and 1.334%, power 253.9 mW, and
DRC, LVS, equiv and rtl passed. ``levels`` fails because the bank ECO's run reads FAIL for want of
its recorded row, and ``record`` for want of the top's own. The mutant job found
``build/eco1/src/rtl/ctc_clock_gate.sv`` missing: ``make eco-source`` had replaced the patched
copy in that minute in the same build folder, because a document that it copies had changed.
``--only mutants`` run again alone (``--out build/trial/eco_top6_mutants``, ``-j 8``) passed in
563 s, with 29 of 30 and 19 of 20 caught and the release's survivors 10 and 110. A whole run of
``fernbird_ctc8_eco1`` on the new eight-bank base, started beside it at ``-j 5``, had passed
frozen, equiv, slack, bench, IR, gate-level simulation and routing after 56 minutes, and did not
end before this record was written.

Not run
-------

The bench and gate simulation on the ECO levels' netlists, flat timing across the hierarchy, power
and IR, DRC of the tops, and DRC of the bank's other 197 windows were not run in the checks above. Until the
bank ECO's whole run above, the tops' ``levels`` check, which reads the bank ECO's whole
run (``build/signoff/ctc_bank_eco1/report.json``, the tops' ``report`` of ``ctc_bank``), fails for
want of that file (tried with ``--only levels``).