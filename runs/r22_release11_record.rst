Release 1.1 candidate: one clean sign-off run of all three levels (r22)
=======================================================================

This run is the recorded sign-off of the release 1.1 candidate, commit ``bd5272d``. It rebuilt
the bank, the six-bank top and the eight-bank derivative ``fernbird_ctc8`` from the RTL to GDS and
views in a clean clone with an empty build folder, ran the whole sign-off command at each level
with ``--record``, one level at a time, and then every own check of both tops:

.. code-block:: sh

   git clone ... && cd clone && ln -s /var/cache/fernbird-ctc/rel11/build build   # empty folder
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12          # bank at 8 flow threads, tops at 7

The two tops were laid out side by side. The whole run took 3 hours 26 minutes on 15 cores, with
a CI trial of the same commit at low priority beside it for its first 27 minutes. The limits were
locked beside the clone, and the lock check passed at every level.

Layouts
-------

Every layout repeats an earlier one byte for byte (SHA-256 of the final DEF and netlist): the bank
and the six-bank top are release 1.0's (bank DEF ``7b1cc6a7...``, top DEF ``0ea1783d...``, top
netlist ``374da0e3...``), and the derivative is r20b (DEF ``4d2f9fc4...``). The base's layouts are
therefore unchanged from release 1.0 and its sign-off stands; only its GDS differs, since the merge
defines each cell once (r19). The bank's timing views are written one corner to a session, from
constraints without ``set_driving_cell``, and the fast view's arcs are the fast corner's (the
smallest rising-edge arc value is 3.48 ps in the fast view, 4.07 in the typical and 5.82 in the
slow).

Steps
-----

The summary of ``make signoff`` (``build/signoff/summary.txt``; the derivative's own checks that
the summary printed twice are given once)::

   PASS  bank-final                  135 s  build/signoff/steps/bank-final.log
   PASS  bank-views                   27 s  build/signoff/steps/bank-views.log
   PASS  bank-routed-image            10 s  build/signoff/steps/bank-routed-image.log
   PASS  top-final                   293 s  build/signoff/steps/top-final.log
   PASS  top8-final                  373 s  build/signoff/steps/top8-final.log
   PASS  top-views                    28 s  build/signoff/steps/top-views.log
   PASS  top8-views                   39 s  build/signoff/steps/top8-views.log
   PASS  signoff-ctc_bank           1653 s  build/signoff/steps/signoff-ctc_bank.log
   PASS  signoff-fernbird_ctc       3815 s  build/signoff/steps/signoff-fernbird_ctc.log
   PASS  signoff-fernbird_ctc8      5351 s  build/signoff/steps/signoff-fernbird_ctc8.log
   PASS  flat-timing                 134 s  build/signoff/steps/flat-timing.log
   PASS  hier-clock                   43 s  build/signoff/steps/hier-clock.log
   PASS  ir-flat                       7 s  build/signoff/steps/ir-flat.log
   PASS  partition-targets            22 s  build/signoff/steps/partition-targets.log
   PASS  xcheck-netlist-bank           6 s  build/signoff/steps/xcheck-netlist-bank.log
   PASS  xcheck-netlist-top           10 s  build/signoff/steps/xcheck-netlist-top.log
   PASS  scan-shift-bank               8 s  build/signoff/steps/scan-shift-bank.log
   PASS  scan-shift-top               21 s  build/signoff/steps/scan-shift-top.log
   PASS  march-netlist                13 s  build/signoff/steps/march-netlist.log
   PASS  vt-share-bank                 7 s  build/signoff/steps/vt-share-bank.log
   PASS  vt-share-top                 14 s  build/signoff/steps/vt-share-top.log
   PASS  bank-define-equivalence      22 s  build/signoff/steps/bank-define-equivalence.log
   PASS  flat-timing-top8            156 s  build/signoff/steps/flat-timing-top8.log
   PASS  hier-clock-top8              46 s  build/signoff/steps/hier-clock-top8.log
   PASS  ir-flat-top8                  5 s  build/signoff/steps/ir-flat-top8.log
   PASS  partition-targets-top8       22 s  build/signoff/steps/partition-targets-top8.log
   PASS  xcheck-netlist-top8           9 s  build/signoff/steps/xcheck-netlist-top8.log
   PASS  scan-shift-top8              15 s  build/signoff/steps/scan-shift-top8.log
   PASS  march-netlist-top8           13 s  build/signoff/steps/march-netlist-top8.log
   PASS  vt-share-top8                18 s  build/signoff/steps/vt-share-top8.log

The sign-off command's verdicts::

   SIGNOFF PASS ctc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fernbird_ctc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fernbird_ctc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a recording run: it wrote the figures to ``runs/signoff.csv``
(34, 35 and 39 figures). The bank's and the six-bank top's rows came out unchanged; the
derivative's 39 rows are new.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctc_bank``
     - ``fernbird_ctc`` (6 banks)
     - ``fernbird_ctc8`` (8 banks)
   * - Setup at SS, every mode (ps)
     - +52.8
     - +80.3
     - +36.0 (``ft_in_ctx[110]`` to ``u_ft_link.held_ctx[110]``)
   * - Hold at FF, every mode (ps)
     - +2.2
     - +9.5
     - +8.2
   * - Flat setup at SS / hold at FF, func (ps)
     -
     - +53.1 / +6.1
     - +49.9 / +6.1
   * - Insertion / skew at SS, through the hierarchy (ps)
     -
     - 455.0 / 44.8 (63,945 pins)
     - 520.7 / 46.3 (82,829 pins); FF 327.6 / 51.2
   * - Static IR at virus power, VDD / VSS (limit 0.8% bank, 1.6% top)
     - 0.265% / 0.271%
     - 1.343% / 1.325%
     - 1.386% / 1.372%
   * - Flat IR at 1.25 times virus power (limit 3%, estimate)
     -
     - 2.011%
     - 2.065%
   * - Power at virus activity, TT
     - 38.36 mW
     - 251.72 mW
     - 333.55 mW
   * - Lookups a cycle / slots busy / latency (random flows)
     - 1.995 / 79.0% / 14
     - 1.995 / 79.0% / 14
     - 2.000 / 62.5% / 14
   * - Die area (goal)
     - 23,516 um2
     - 198,773 um2
     - 265,030 um2 (265,100)
   * - SLVT share (top / flat)
     - 6.5%
     - 12.6% / 8.0%
     - 16.1% / 8.7%
   * - Widest channel
     -
     - 7.99 um
     - 7.99 um
   * - Scan chains
     - 32
     - 248
     - 328, 90 to 267 flops, every one shifts
   * - March C- on the final netlists
     -
     - clean, faults at macros 15 and 28
     - clean, faults at macros 39 and 46 (flags ``008000000000`` and ``400000000000`` of 48)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 98.9%
     - 99.7% / 98.9%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - DRC windows drawn
     - 50 of 247
     - 402 of 2,006
     - 538 of 2,686, no violation
   * - Cells
     - 31,972
     - 60,593 at the top, 252,425 flat
     - 74,514 at the top, 330,290 flat

The derivative's two surviving mutants are known: survivor 2 (bank 7's ``c1_resync_r`` inverted
between loads) is proved to change no output (``make mutant-proofs``), and survivor 9
(``u_mbist.op_data`` inverted) is the base's top 10, caught only by ``make bench`` (r03).

IR maps
-------

``make ir-maps`` and ``make ir-maps NUM_BANKS=8`` on this run's folders drew
``images/r22_*_ir_*.png`` (``top8`` and ``flat8`` for the derivative). The derivative's top drop
peaks at the bank supply nodes (bank 6 on VDD, 9.70 mV; bank 5 on VSS, 9.61 mV), where the top's
analysis draws each bank's current. The top's own logic peaks lower: 6.08 mV at (69.5, 206.5) um
over the west mouth's buffers and decaps, 1.5% over the 99th percentile of its surroundings, and
5.99 mV at a leaf clock buffer (85.5, 136.5) um, 8.8% over. The flat estimate peaks inside banks 6,
5 and 2 at the bank's known leaf clock buffer ``clkbuf_leaf_29_clk`` (14.45 mV, 2.06%), 3 to 5%
over the 99th percentile. No spot stands out of its surroundings by more than 9%, so no local
strap, via or buffer spreading was tried, and there are no before and after maps.

Hand-off
--------

``make handoff`` on this build wrote ``build/handoff`` and ``build/handoff_fernbird_ctc8`` (840 s,
both virus activities included), and ``make integrator-trial`` passed on both (388 s). At eight
banks the trial's slacks lie within 0.3 ps of the sign-off run's in every mode and corner (func
SS setup 36.3 against 36.0 ps, FF hold 8.2 against 8.2 ps). The derivative's virus activity covers
2,403 to 6,604 ns, 2.000 lookups a cycle with 62.5% of the slots busy. The derivative folder's
manifest is ``r22_handoff_manifest_fernbird_ctc8.txt``.

Not run
-------

* The release runs (``make signoff-release``) on this build. They need about 3 hours 15 minutes
  one level after another, which did not fit in the same working session. ``make signoff-build``
  lays the three levels out again from the record's commit where the build is gone.
* DRC on every window: the command draws a sample at each level.
