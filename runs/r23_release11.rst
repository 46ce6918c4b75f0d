Release 1.1: the release runs of all three levels (r23)
=======================================================

This run is the release run of release 1.1. It lays the bank, the six-bank top and the eight-bank
derivative ``fernbird_ctc8`` out again from the RTL to GDS and views in a clean clone of commit
``1ab0731`` with an empty build folder, and then runs the sign-off command with ``--release`` at
each level, one level after another, on that build:

.. code-block:: sh

   git clone ... && cd fernbird-ctc && ln -s /var/cache/fernbird-ctc/rel11/build build   # empty folder
   make signoff-build                          # flow at 8 threads, the two tops side by side at 7
   make signoff-release SIGNOFF_JOBS=12

Commit ``1ab0731`` holds the figures that the record run r22 took from a clean clone of
``bd5272d`` (``runs/r22_release11_record.rst``). Its tree differs from ``bd5272d`` in
``runs/signoff.csv``, the records and documents, and in ``flow/signoff.mk``, which gained the
``signoff-build`` target used here and lets a release run stand on a build that holds no record
run. No RTL, constraint, bench or layout script differs. The build of r22 did not survive a change
of machine, so the release runs stand on this rebuild, whose layouts are r22's byte for byte
(below). Release 1.1 is ``1ab0731``.

Layouts
-------

``make signoff-build`` passed every step (``build/signoff/summary.txt``), on 15 cores with a CI
trial of the same commit beside it::

   PASS  bank-final                  224 s
   PASS  bank-views                   62 s
   PASS  top-final                   671 s
   PASS  top8-final                  831 s
   PASS  top-views                    93 s
   PASS  top8-views                   38 s

The final files have the SHA-256 prefixes of r22, r17 and r20b:

.. list-table::
   :header-rows: 1

   * - File
     - r23
     - r22
   * - ``build/ctc_bank/final/ctc_bank.def``
     - ``7b1cc6a7``
     - ``7b1cc6a7``
   * - ``build/fernbird_ctc/final/fernbird_ctc.def``
     - ``0ea1783d``
     - ``0ea1783d``
   * - ``build/fernbird_ctc/final/fernbird_ctc.v``
     - ``374da0e3``
     - ``374da0e3``
   * - ``build/fernbird_ctc8/final/fernbird_ctc.def``
     - ``4d2f9fc4``
     - ``4d2f9fc4``

Release runs
------------

The sign-off command's verdicts, with ``--release`` (no item may be open) and the ``record``
check comparing every main figure with ``runs/signoff.csv``::

   SIGNOFF PASS ctc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fernbird_ctc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fernbird_ctc8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Time at 12 jobs
     - Setup (SS)
     - Hold (FF)
     - Power
     - Lookups a cycle, slots busy, latency
   * - ``ctc_bank``
     - 2,213 s
     - +52.8 ps
     - +2.2 ps
     - 38.36 mW
     - 1.995, 79%, 14
   * - ``fernbird_ctc``
     - 4,372 s
     - +80.3 ps
     - +9.5 ps
     - 251.72 mW
     - 1.995, 79%, 14
   * - ``fernbird_ctc8``
     - 5,574 s
     - +36.0 ps
     - +8.2 ps
     - 333.55 mW
     - 2.000, 62.5%, 14

Every figure above is the release run's (``build/signoff/release_<level>.log``), and each is the
figure that r22 recorded, to the last printed digit.

What this run did not do
------------------------

* The own checks of both tops (``make signoff-checks``: flat timing, the hierarchy's clock, flat
  IR, partition targets, reset, scan shift, March C- on the final netlists, SLVT share, the bank's
  define equivalence) were not run again on this build. They passed in r22 on the same layouts,
  byte for byte, and their figures in the README are r22's.
* ``make handoff`` and ``make integrator-trial`` were not run again; they passed on r22's build.

A CI trial of ``1ab0731`` (``.ci/run`` in a clean clone with an empty ``HOME``) passed all 24 steps
in 2,030 s, beside the layout and release runs above.
