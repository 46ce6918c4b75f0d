Release 1.4: recorded sign-off of the sixteen-entry issue windows (r30)
======================================================================

Release 1.4 gives each lookup port an issue window of sixteen entries and the top 10 x
``NUM_BANKS`` + 16 scan chains (run r29 for the trials). This run is its recorded sign-off. It
rebuilt the bank, the six-bank top and the eight-bank derivative from the RTL to GDS and views in
a clean clone of ``fb00772`` with an empty build folder, ran the whole sign-off command at each
level with ``--record``, one level at a time, and then every own check of both tops:

.. code-block:: sh

   git clone ... && cd clone && ln -s /var/cache/fernbird-ctc/rel14-build build   # empty folder
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12          # bank at 8 flow threads, tops at 7

The run took 2 hours 32 minutes on 15 cores (14:53 to 17:25 UTC), beside two CI trials at low
priority for its last 80 minutes. The limits were locked beside the clone, and the lock check
passed at every level. A first run of ``561d108`` was stopped after its layouts, since its bench
did not fail on the RTL with eight entries (run r29).

Layouts
-------

Every final DEF equals, byte for byte, the trial layout of the same sources in r29, and the
bank's equals release 1.3's (SHA-256 prefixes: bank ``60b45d6e``, six-bank top ``bee5e95e``,
eight-bank top ``c944c291``; netlists ``000414fa``, ``8f97ab0a`` and ``c2c15b72``), so the README's
picture, drawn from the trial, shows this layout.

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
     - 25,276 (8,534)
     - 34,114, 6.2%
   * - ``fernbird_ctc``
     - +66.7
     - +9.8
     - 38,466 (19,515)
     - 85,431, 12.7%
   * - ``fernbird_ctc8``
     - +16.6
     - +10.8
     - 39,815 (21,371)
     - 108,708, 15.0%

Steps
-----

Every step of ``build/signoff/summary.txt`` passed (35 steps; the sign-off runs took 1,532, 3,000
and 3,797 s, the tops' beside the CI trials). The sign-off command's verdicts::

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
     - +63.5 / +9.7
     - +34.8 / +9.0
   * - Flat setup at SS / hold at FF, every mode (ps)
     -
     - +63.1 / +6.2
     - +34.6 / +6.2
   * - Insertion / skew through the hierarchy, SS and FF (ps)
     -
     - 409.4 / 54.1 and 279.5 / 69.6 (71,008 sinks)
     - 461.9 / 57.6 and 311.4 / 60.7 (90,050 sinks)
   * - Static IR at virus power, VDD / VSS (limit 0.8% bank, 1.6% top)
     - 0.69% / 0.61%
     - 1.36% / 1.34%
     - 1.41% / 1.40%
   * - Flat IR at 1.25 times virus power (limit 3%, estimate)
     -
     - 2.557%
     - 2.619%
   * - Power at virus activity, TT (mW)
     - 38.8
     - 261.9
     - 345.5
   * - Lookups a cycle and slots busy, virus; new-flow windows at 5%, 10%, 15%; latency
     - 2.000, 79.2%; 2.000, 2.000, 1.997; 14
     - 2.000, 79.2%; 2.000, 2.000, 1.997; 14
     - 2.000, 62.5%; 2.000, 2.000, 2.000; 14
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
     - 29 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - DRC windows, violations
     - 50 of 247, 0
     - 402 of 2,006, 0
     - 538 of 2,686, 0
   * - Scan chains, flops a chain
     - 32, 268 to 269
     - 268, 90 to 269
     - 352, 90 to 269
   * - Spares, share of logic cells; farthest cell; 32nd XOR or XNOR
     - 672, 2.04%; 31.7 um; 55.0 um
     - 854, 1.02%; 43.5 um; 88.1 um
     - 994, 0.94%; 44.5 um; 82.4 um

The bank's figures are release 1.3's: its layout did not change. Survivors: at the bank 103
(proved, the scheduler's reset), at six banks ``u_mbist.op_data`` (11; one more mutant proved
equivalent), at eight banks ``u_mbist.op_data`` (10), number 3 (``c1_resync_r`` inverted in
bank 7) and number 27 (bit 1 of the exact-RST compare's mask stuck at 1), the same three as in
r28.

Both tops' equivalence check passed with a note: 476 of 64,230 compare points at six banks and
546 of 71,552 at eight rest on 20,000 random cycles, every one of them a bank register of an
issue-window entry, which has no reset and loads through a clock gate.

Not run: the release runs, the hand-off folders, the integrator trial, the IR maps and the
one-page summary.
