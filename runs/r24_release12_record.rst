Release 1.2 candidate: spares and REVISION at every level, recorded sign-off (r24)
==================================================================================

Release 1.2 gives every level spare cells and the top a metal-programmable ``REVISION`` register
(``doc/spec.rst``, "Spare cells and the revision register"). This run is its recorded sign-off.
It rebuilt the bank, the six-bank top and the eight-bank derivative ``fernbird_ctc8`` from the RTL
to GDS and views in a clean clone of ``985faa9`` with an empty build folder, ran the whole
sign-off command at each level with ``--record``, one level at a time, and then every own check
of both tops:

.. code-block:: sh

   git clone ... && cd clone && ln -s /var/cache/fernbird-ctc/rel12c-build build   # empty folder
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12          # bank at 8 flow threads, tops at 7

The run took 1 hour 55 minutes on 15 cores (06:24 to 08:20 UTC), beside a CI trial and layout ECO trials at lower priority. The limits were locked beside the clone, and the lock check
passed at every level.

Two earlier attempts are not recorded. The first, from a clean clone of ``be7ed1a``, was cut off
by a restart of the machine during the eight-bank top's sign-off, after the bank and the six-bank
top had passed. The second, from a clean clone of ``ae516e2``, passed every step but the
eight-bank top's sign-off, which failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 506 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ft_out_ready, scan_in[327]

The repairs after the clock tree and at global route remove buffers (1,996 and 5,553 at eight
banks), and at eight banks they took the flow's input buffers of these two ports, so that
``ft_out_ready`` drove an AND2 and ``scan_in[327]`` a scan flop's SI pin directly. The top's
global-route hook now puts a buffer behind every input port whose net reaches a cell other than
a buffer (``flow/scripts/input_port_buffers.tcl``, ``985faa9``), beside its pin, legalizes it and
routes the changed nets again. It found these two ports at eight banks and none at six banks,
whose layout stayed byte for byte as before. A trial of ``electrical`` on the new eight-bank
layout passed 19 of 19 items, and the eight-bank top's flow setup went from +15.4 to +18.7 ps.

What changed from release 1.1
-----------------------------

* Spare clusters at every level, inserted after global placement by
  ``flow/scripts/spare_cells.tcl``: 13 LVT gates (inverter, buffer, delay cell, NAND2, NOR2, two
  XOR2, two XNOR2, AOI21, OAI21, AOI22, OAI22), one scan flop and three ties a cluster.
* ``REVISION`` at ring address 0x0B reads 0x0100, each bit from a tie cell of its own with one of
  the other polarity beside it (``rtl/ctc_revision_bit.sv``, ``flow/scripts/revision_ties.tcl``).
* The bank repairs hold at its spine inputs once more after global route, 8 ps early
  (``PORT_HOLD_MARGIN``), since a metal change may shift its clock wires by a few picoseconds and
  release 1.1's bank held only +2.2 ps at FF.
* The top's repair on extracted wires aims at 10 ps of setup. Without it the eight-bank top's fill
  key into bank 0 ended at -0.1 ps in the flow's final report, because the bank's inputs now ask
  for more of the cycle (a trial layout before ``d97bd84``).
* New own checks in ``make signoff``: the spare census of each level and the comparison of each
  top's IR feed points with its floorplan's bumps.

Layouts
-------

The bank's and the six-bank top's layouts equal, byte for byte, those of both earlier attempts
(SHA-256 prefixes of the final DEFs: bank ``7f12bf1d``, six-bank top ``fe6b4d19``; the six-bank
top's netlist ``f2de37b1``). The eight-bank top's final DEF is ``94377c60`` and its netlist ``5c41358d`` (``503f4417`` and
``becc5026`` before the input buffers).

.. list-table::
   :header-rows: 1

   * - Level
     - Flow setup at SS (ps)
     - Flow hold at FF (ps)
     - Utilization
     - Spare clusters (grid, finer grid, fill-in)
     - Spares, share of logic cells
     - Farthest cell from a spare of each kind
   * - ``ctc_bank``
     - +14.9
     - +4.1
     - 56%
     - 50 (25, 19, 6)
     - 700, 2.12% of 32,997
     - 35.0 um (limit 40)
   * - ``fernbird_ctc``
     - +67.6
     - +10.2
     - 77%
     - 40 (23, 13, 4)
     - 560, 0.87% of 64,582
     - 48.3 um (limit 64)
   * - ``fernbird_ctc8``
     - +18.7
     - +8.8
     - 77%
     - 57 (32, 14, 11)
     - 798, 1.05% of 75,913
     - 49.0 um (limit 64)

The flow's figures come from its own constraints, in which the bank's spine inputs and outputs
carry the flow's budgets, so the bank's flow setup is lower than its sign-off setup.

Steps
-----

The summary of ``make signoff`` (``build/signoff/summary.txt``)::

   PASS  bank-final                   73 s  build/signoff/steps/bank-final.log
   PASS  bank-views                   15 s  build/signoff/steps/bank-views.log
   PASS  bank-routed-image             4 s  build/signoff/steps/bank-routed-image.log
   PASS  top-final                   163 s  build/signoff/steps/top-final.log
   PASS  top8-final                  181 s  build/signoff/steps/top8-final.log
   PASS  top-views                    23 s  build/signoff/steps/top-views.log
   PASS  top8-views                   22 s  build/signoff/steps/top8-views.log
   PASS  signoff-ctc_bank           1198 s  build/signoff/steps/signoff-ctc_bank.log
   PASS  signoff-fernbird_ctc       2213 s  build/signoff/steps/signoff-fernbird_ctc.log
   PASS  signoff-fernbird_ctc8      2802 s  build/signoff/steps/signoff-fernbird_ctc8.log
   PASS  flat-timing                  69 s  build/signoff/steps/flat-timing.log
   PASS  hier-clock                   24 s  build/signoff/steps/hier-clock.log
   PASS  ir-flat                       3 s  build/signoff/steps/ir-flat.log
   PASS  partition-targets            11 s  build/signoff/steps/partition-targets.log
   PASS  xcheck-netlist-bank           4 s  build/signoff/steps/xcheck-netlist-bank.log
   PASS  xcheck-netlist-top            5 s  build/signoff/steps/xcheck-netlist-top.log
   PASS  scan-shift-bank               4 s  build/signoff/steps/scan-shift-bank.log
   PASS  scan-shift-top               10 s  build/signoff/steps/scan-shift-top.log
   PASS  march-netlist                 8 s  build/signoff/steps/march-netlist.log
   PASS  vt-share-bank                 3 s  build/signoff/steps/vt-share-bank.log
   PASS  vt-share-top                  8 s  build/signoff/steps/vt-share-top.log
   PASS  bank-define-equivalence      11 s  build/signoff/steps/bank-define-equivalence.log
   PASS  spare-census-bank             4 s  build/signoff/steps/spare-census-bank.log
   PASS  spare-census-top              8 s  build/signoff/steps/spare-census-top.log
   PASS  bump-sources-top              0 s  build/signoff/steps/bump-sources-top.log
   PASS  flat-timing-top8            113 s  build/signoff/steps/flat-timing-top8.log
   PASS  hier-clock-top8              33 s  build/signoff/steps/hier-clock-top8.log
   PASS  ir-flat-top8                  5 s  build/signoff/steps/ir-flat-top8.log
   PASS  partition-targets-top8       14 s  build/signoff/steps/partition-targets-top8.log
   PASS  xcheck-netlist-top8           6 s  build/signoff/steps/xcheck-netlist-top8.log
   PASS  scan-shift-top8              12 s  build/signoff/steps/scan-shift-top8.log
   PASS  march-netlist-top8           11 s  build/signoff/steps/march-netlist-top8.log
   PASS  vt-share-top8                10 s  build/signoff/steps/vt-share-top8.log
   PASS  spare-census-top8            13 s  build/signoff/steps/spare-census-top8.log
   PASS  bump-sources-top8             1 s  build/signoff/steps/bump-sources-top8.log

The sign-off command's verdicts::

   SIGNOFF PASS ctc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fernbird_ctc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fernbird_ctc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a recording run: it wrote 34, 35 and 39 figures to
``runs/signoff.csv``. Against release 1.1's rows, the spares and the new repairs moved the cell
area, wire length, power, slack and endpoint counts of every level (for example the bank's
cell area from 5,442.7 to 5,648.9 um2 and its hold at FF from +2.2 to +4.8 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctc_bank``
     - ``fernbird_ctc`` (6 banks)
     - ``fernbird_ctc8`` (8 banks)
   * - Setup at SS, every mode (ps)
     - +59.1 (``g_way[1].u_key`` read data to ``u_pipe.c1_mwr[14]``)
     - +77.9 (``u_front1.port_key[115]`` to its queue)
     - +39.6 (``ft_in_ctx[17]`` to ``u_ft_link.held_ctx[17]``)
   * - Hold at FF, every mode (ps)
     - +4.8 (``scan_in[2]`` to a scan input)
     - +10.1 (``spare_031_sdfh_0`` to the next flop's SI)
     - +8.4 (``u_ft_link.fill_ctx[153]`` to the next flop's SI)
   * - Flat setup at SS / hold at FF, func (ps)
     -
     - +55.0 / +5.0
     - +43.1 / +5.0
   * - Insertion / skew through the hierarchy, SS and FF (ps)
     -
     - 413.7 / 54.0 and 277.6 / 70.4 (64,285 sinks)
     - 452.2 / 47.3 and 302.5 / 58.2 (83,286 sinks)
   * - Static IR at virus power, VDD / VSS (limit 0.8% bank, 1.6% top)
     - 0.388% / 0.408%
     - 1.352% / 1.333%
     - 1.398% / 1.383%
   * - Flat IR at 1.25 times virus power (limit 3%, estimate)
     -
     - 2.177%
     - 2.240%
   * - Power at virus activity, TT (mW)
     - 38.6
     - 253.7
     - 336.7
   * - Lookups a cycle, bank slots busy, latency
     - 1.995, 79.0%, 14
     - 1.995, 79.0%, 14
     - 2.000, 62.5%, 14
   * - SLVT share, level / flat
     - 7.04%
     - 11.51% / 8.12%
     - 16.15% / 9.05%
   * - Scan chains, every one shifting
     - 32
     - 248
     - 328
   * - March C- on the final netlists
     -
     - clean, and faults at macros 15 and 28
     - clean, and faults at macros 39 and 46
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 98.9%
     - 99.7% / 98.9%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - DRC windows, violations
     - 50 of 247, 0
     - 402 of 2,006, 0
     - 538 of 2,686, 0

The bank's worst IR drop moved from a bank register (0.265% and 0.271% in release 1.1) to the
clock leaf of way 1's key SRAM (0.388% and 0.408%), well inside the limit of 0.8%. The mutant
survivors are the known ones: the bank's control survivor 103 (the scheduler's reset held off),
the six-bank top's 10 (``u_mbist.op_data`` inverted, caught only by ``make bench``) and 110, and
the derivative's 2 and 9.

Not run
-------

The release runs (``make signoff-release``) of this commit's recorded figures, the hand-off
folders and the integrator trial were not run on this build. The DRC deck ran on the samples of
windows given above.

