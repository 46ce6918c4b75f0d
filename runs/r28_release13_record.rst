Release 1.3: recorded sign-off of the new layouts (r28)
=======================================================

Release 1.3 lays every level out anew from sources that carry ``eco1``'s exact RST rule in the
RTL (``REVISION`` 0x0200), the ring registers' answer held through a core reset, and an issue
window of eight entries in each lookup port (run r27 for the trials). This run is its recorded
sign-off. It rebuilt the bank, the six-bank top and the eight-bank derivative from the RTL to GDS
and views in a clean clone of ``97ade05`` with an empty build folder, ran the whole sign-off
command at each level with ``--record``, one level at a time, and then every own check of both
tops:

.. code-block:: sh

   git clone ... && cd clone && ln -s /var/cache/fernbird-ctc/rel13-build build   # empty folder
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12          # bank at 8 flow threads, tops at 7

The run took 2 hours 4 minutes on 15 cores (06:49 to 08:53 UTC), beside a CI trial at low
priority and, for its first 20 minutes, a trial of the top's power check in another build. The
limits were locked beside the clone, and the lock check passed at every level.

Layouts
-------

Every final DEF equals, byte for byte, the trial layout of the same sources in r27 (SHA-256
prefixes: bank ``60b45d6e``, six-bank top ``f2ac7aca``, eight-bank top ``1c140162``; netlists
``000414fa``, ``10e08bd4`` and ``a61fa6b0``), so the README's picture, drawn from the trial, shows
this layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow setup at SS (ps)
     - Flow hold at FF (ps)
     - Cells after synthesis (registers)
     - Placed cells, SLVT share
   * - ``ctc_bank``
     - +14.6
     - +6.4
     - 25,270 (8,534)
     - 34,114, 6.2%
   * - ``fernbird_ctc``
     - +69.7
     - +8.6
     - 30,169 (15,307)
     - 67,808, 12.4%
   * - ``fernbird_ctc8``
     - +34.7
     - +8.6
     - 32,461 (17,131)
     - 84,593, 15.8%

Steps
-----

Every step of ``build/signoff/summary.txt`` passed (35 steps; the sign-off runs took 1,513, 2,501
and 2,742 s). The sign-off command's verdicts::

   SIGNOFF PASS ctc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fernbird_ctc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fernbird_ctc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a recording run: it wrote the rows of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctc_bank``
     - ``fernbird_ctc`` (6 banks)
     - ``fernbird_ctc8`` (8 banks)
   * - Setup at SS / hold at FF, every mode (ps)
     - +62.6 / +6.2
     - +77.8 / +8.5
     - +43.3 / +8.5
   * - Flat setup at SS / hold at FF, func (ps)
     -
     - +60.9 / +6.2
     - +38.5 / +6.2
   * - Insertion / skew through the hierarchy, SS and FF (ps)
     -
     - 461.5 / 57.2 and 304.9 / 75.6 (66,781 sinks)
     - 443.9 / 45.1 and 301.3 / 60.5 (85,796 sinks)
   * - Static IR at virus power, VDD / VSS (limit 0.8% bank, 1.6% top)
     - 0.69% / 0.61%
     - 1.36% / 1.34%
     - 1.40% / 1.39%
   * - Flat IR at 1.25 times virus power (limit 3%, estimate)
     -
     - 2.562%
     - 2.616%
   * - Power at virus activity, TT (mW)
     - 38.8
     - 257.4
     - 340.0
   * - Lookups a cycle and slots busy, virus; new-flow window; latency
     - 2.000, 79.2%; 1.992; 14
     - 2.000, 79.2%; 1.992; 14
     - 2.000, 62.5%; 2.000; 14
   * - Wrong ring answers under a swept core reset
     - 0
     - 0
     - 0
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 98.9%
     - 99.7% / 98.9%
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - DRC windows, violations
     - 50 of 247, 0
     - 402 of 2,006, 0
     - 538 of 2,686, 0
   * - Spares, share of logic cells; farthest cell; 32nd XOR or XNOR
     - 672, 2.04%; 31.7 um; 55.0 um
     - 588, 0.89%; 48.0 um; 94.8 um
     - 798, 0.96%; 48.5 um; 87.7 um

The bank's worst drop moved from 0.39% (r24) to 0.69% of VDD: the peak is a leaf clock buffer at
the end of a row beside an SRAM (``clkbuf_leaf_0_clk`` at 53.4, 67.8 um), far from a strap, as in
release 1.0's maps but deeper. The average drop is 0.15 mV. It holds the bank's share of 0.8%,
and the flat estimate holds 3%.

Survivors: at the bank 103 (proved, the scheduler's reset), at six banks ``u_mbist.op_data``
(12) and bank 110, at eight banks ``u_mbist.op_data`` (11), number 2 (``c1_resync_r`` inverted
in bank 7) and number 26 (bit 1 of the exact-RST compare's mask stuck at 1, in bank 0). Mutant
96 of the first function check of these sources (FIN ignored in the ACK class) is caught by the
FIN with ACK cases.

Both tops' equivalence check passed with a note: 252 of 51,586 compare points at six banks and
290 of 58,819 at eight rest on 20,000 random cycles, every one of them a bank register of an
issue-window entry, which has no reset and loads through a clock gate.

Not run: the release runs, the hand-off folders, the integrator trial, the IR maps and the
one-page summary.
