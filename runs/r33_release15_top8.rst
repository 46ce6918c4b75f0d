Release 1.5: the eight-bank top laid out again for its flat timing (r33)
=======================================================================

Run r32 signed off every level of ``b9fcc93``, but the eight-bank top's flat timing check failed
at SS by 16.9 ps on output ports (``runs/r32_release15_record.rst``). Commit ``ed66bb7`` raises
that top's setup margin for the repair on extracted wires from 10 to 40 ps and leaves the six-bank
top's at 10 ps. In r32's build, after pulling ``ed66bb7`` (the bank and the six-bank top unchanged),
the eight-bank top was laid out again from its global route, and then:

.. code-block:: sh

   make signoff-derivative SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

took 62 minutes (01:55 to 02:57 UTC). Its steps, and with them all 35 steps of
``build/signoff/summary.txt``, passed. The sign-off command's verdict::

   SIGNOFF PASS fernbird_ctc8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The repair's rounds on the routed top (flow log)::

   [INFO RCX-0910] Routed: setup slack -21.006, total -33.138, hold slack 3.861, pins at or over limits 70.
   [INFO RCX-0911] Round 1 kept: setup slack 32.864, total 0.000, hold slack 8.545, pins at or over limits 63.
   [INFO RCX-0911] Round 2 kept: setup slack 42.738, total 0.000, hold slack 5.962, pins at or over limits 67.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r33
   * - Flow setup at SS / hold at FF (ps)
     - +10.0 / +8.6
     - +42.2 / +5.9
   * - Sign-off setup at SS / hold at FF, every mode (ps)
     - +12.4 / +7.7
     - +44.0 / +6.5
   * - Flat setup at SS / hold at FF (ps)
     - -16.9 (fail) / +5.5
     - +4.9 / +5.5
   * - Flat hold at SS (ps)
     - +21.4
     - +10.5
   * - Insertion / skew through the hierarchy, SS and FF (ps)
     - 459.6 / 63.0 and 292.8 / 47.2
     - 459.6 / 63.0 and 292.9 / 47.2
   * - Static IR, VDD / VSS; flat IR at 1.25 times virus power
     - 1.41% / 1.41%; 2.058%
     - 1.41% / 1.41%; 2.058%
   * - Power at virus activity, TT (mW)
     - 345.8
     - 345.8
   * - SLVT share, level / flat
     - 20.1% / 13.4%
     - 20.2% / 13.4%
   * - Spares: share; farthest cell; 32nd XOR or XNOR
     - 980, 0.94%; 48.7 um; 91.7 um
     - 980, 0.94%; 48.7 um; 91.7 um
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The final DEF's SHA-256 prefix is ``94a0d538``. Bench, coverage, mutants, DRC (538 of 2,686
windows, no violation), scan shift (352 chains of 90 to 269 flops), March C- and the reset check
gave the same results as in r32. The flat check's worst path at SS now has 4.9 ps, less than the
40 ps the repair reached in the flow's view, since the flat check counts the output budgets from a
mean clock arrival over the banks' registers too. The recorded figures of ``fernbird_ctc8`` in
``runs/signoff.csv`` are this run's; the bank's and the six-bank top's are r32's.
