Release 1.5: recorded sign-off of the scheduler's yield and REVISION 0x0300 (r32)
=================================================================================

Release 1.5 lets a backlog of lookups go ahead of the AGE in each bank and raises ``REVISION``
to 0x0300 (run r31 for the trials). This run rebuilt the bank, the six-bank top and the
eight-bank derivative from the RTL to GDS and views in a clean clone of ``b9fcc93`` with an
empty build folder, ran the whole sign-off command at each level with ``--record``, one level at
a time, and then every own check of both tops:

.. code-block:: sh

   git clone ... && cd clone && ln -s /var/cache/fernbird-ctc/rel15-build build   # empty folder
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12          # bank at 8 flow threads, tops at 7

The run took 2 hours 28 minutes on 15 cores (23:10 to 01:39 UTC), beside two CI trials at low
priority and one ``--only mutants`` run of the bank. 34 of the 35 steps passed. The eight-bank
top's flat timing check failed, and run r33 lays that top out again and signs it off.

Layouts
-------

Every level is laid out anew, the bank because its scheduler changed and both tops because
they hold the new bank views and ``REVISION`` ties (SHA-256 prefixes of the final DEFs: bank
``2d48abc2``, six-bank top ``f6d7a598``, eight-bank top ``4fc04659``). The README's picture is
the six-bank top of this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow setup at SS (ps)
     - Flow hold at FF (ps)
     - Cells after synthesis (registers)
   * - ``ctc_bank``
     - +26.3
     - +5.8
     - 25,348 (8,538)
   * - ``fernbird_ctc``
     - +82.2
     - +3.9
     - 37,755 (19,515)
   * - ``fernbird_ctc8``
     - +10.0
     - +8.6
     - 39,940 (21,371)

Steps
-----

The sign-off runs took 1,514, 2,944 and 3,621 s. Their verdicts::

   SIGNOFF PASS ctc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fernbird_ctc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fernbird_ctc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The failed step, ``flat-timing-top8``::

   flat_timing func SS setup_wns -16.9 setup_tns -80.1 hold_wns 21.4 hold_tns 0.0 unannotated 0
   FAIL flat_timing: setup WNS -16.9 ps, TNS -80.1 ps in func at SS
   FAIL flat_timing: setup WNS -16.9 ps, TNS -80.1 ps in mbist at SS

The ten failing paths end at output ports: ``verdict1_valid`` (from ``u_reset_sync.stable``
through eleven cells, -16.9 ps), ``verdict1_tag`` and ``verdict1_state`` bits from
``u_rsp_xbar``, and ``lookup0_ready`` and ``lookup1_ready`` from ``u_ft_link.run``. Output
budgets count from the mean clock arrival. The flat check takes that mean over every register,
the banks' included, and its reference register had 395.2 ps of clock latency where the launching
top register had 465.2 ps. The flow and the sign-off command time the top with the banks as
Liberty views, and there the same top met 10 ps (flow) and +12.4 ps (sign-off). The flow's repair
on extracted wires aimed at 10 ps. Commit ``ed66bb7`` raises that margin to 40 ps for the
eight-bank top alone (run r33).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ctc_bank``
     - ``fernbird_ctc`` (6 banks)
     - ``fernbird_ctc8`` (8 banks, superseded by r33)
   * - Setup at SS / hold at FF, every mode (ps)
     - +58.1 / +5.5
     - +80.4 / +6.8
     - +12.4 / +7.7
   * - Flat setup at SS / hold at FF, every mode (ps)
     -
     - +53.0 / +5.5
     - -16.9 (fail) / +5.5
   * - Insertion / skew through the hierarchy, SS and FF (ps)
     -
     - 461.1 / 60.4 and 288.8 / 58.0 (71,039 sinks)
     - 459.6 / 63.0 and 292.8 / 47.2 (90,097 sinks)
   * - Static IR at virus power, VDD / VSS (limit 0.8% bank, 1.6% top)
     - 0.23% / 0.24%
     - 1.36% / 1.35%
     - 1.41% / 1.41%
   * - Flat IR at 1.25 times virus power (limit 3%, estimate)
     -
     - 1.995%
     - 2.058%
   * - Power at virus activity, TT (mW)
     - 39.0
     - 262.3
     - 345.8
   * - Lookups a cycle and slots busy, virus; new-flow windows at 5%, 10%, 15%; latency
     - 2.000, 79.2%; 2.000, 2.000, 2.000; 14
     - 2.000, 79.2%; 2.000, 2.000, 2.000; 14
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
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - DRC windows, violations
     - 50 of 247, 0
     - 402 of 2,006, 0
     - 538 of 2,686, 0
   * - Scan chains, flops a chain
     - 32, 268 to 269
     - 268, 90 to 269
     - 352, 90 to 269
   * - SLVT share, level / flat
     - 10.8%
     - 13.8% / 11.6%
     - 20.1% / 13.4%
   * - Spares: share; farthest cell; 32nd XOR or XNOR from a stage
     - 700, 2.12%; 36.7 um; 56.2 um
     - 784, 0.99%; 45.3 um; 88.3 um
     - 980, 0.94%; 48.7 um; 91.7 um

The bank's worst drop is 0.23% of VDD at an SRAM's pin, where release 1.4's layout had 0.69% at
a leaf clock buffer at the end of a row (``clkbuf_leaf_0_clk``). The new placement puts no
clock buffer that far from a strap, and the bank's power is unchanged (39.0 against 38.8 mW).
The virus window and the activity that power and IR read are the same 2,183 to 6,384 ns, with
79.2% of the slots busy and 256 scanner steps.

Survivors: at the bank number 25 (``u_inq.lookup_backlog`` stuck at 0 in the scheduler, which
restores release 1.4's slot order) and 103 (the known reset of the issue register); at six banks
``u_mbist.op_data`` (11); at eight banks ``u_mbist.op_data`` (10) and number 3 (``c1_resync_r``
inverted in bank 7). Survivor 25 is caught by ``+test=newflow_expire``: a ``signoff run --only
mutants`` of the bank with that run added to the bank's bench list caught 30 of 30. The sign-off
command's design check allows at most 12 bench runs, so the run stays in ``make bench``, and a
CI trial of the longer list failed that check.

Both tops' equivalence with the RTL is not a full proof: 476 of 64,225 compare points at six
banks and 546 of 71,551 at eight rest on 20,000 random cycles, all of them the issue windows'
bank registers. ``REVISION`` is read as 0x0300 by the bench's ring runs on both tops' final
netlists (sign-off ``gatesim``).
