Release 1.5 trials: the scanner's slots in a crowded bank (r31)
================================================================

Release 1.4 held two lookups a cycle with 15% new flows that end in evictions, but not with new
flows that end in expiries, the worse case of the specification's slot budget. This record covers
the bench builds that decided the bank scheduler of release 1.5. Each build is a Verilator build of
the testbench at ``c8f0b09`` on a copy of the RTL with the change named, outside the repository.
The recorded sign-off of the result is run r32.

Load
----

``+test=newflow_expire``: in each bank 64 random sets hold two established flows of class 3
(``TIMEOUT`` 0xFFF0), an epoch is 512 cycles, the scanner runs at its fastest, and each port
offers a lookup every cycle. With a chance of 15% it is a SYN on a new key in one of the bank's
other 192 sets, otherwise an ACK on a held flow, each in a bank drawn at random. The engine answers
each miss 10 to 40 cycles later with an established flow of class 0, which then expires unless a
later new flow evicts it. Lookups are counted over 20,000 cycles after 6,000.

Cause
-----

On release 1.4 the load keeps about 95.5% of the slots busy at six banks. The scheduler puts every
AGE ahead of the lookups, and an EXPIRE too once the expire queue cannot take the next AGE, so a
bank whose lookups wait still spends one slot in eight on the scanner, plus its EXPIREs. Its
backlog grows past its 12 request credits, its lookups fill both issue windows, and the ports stop.

.. code-block:: text

   release 1.4, newflow seed 1:
   window of 20100 cycles from cycle 10504: 38840 lookups, 1255 scanner steps, 6029 fills, 5173 expiries, 12023 records on ft_out
   FIGURE newflow_expire_lookups_per_cycle_15pct 1.932
   FIGURE newflow_expire_slot_busy_pct_15pct 95.5

Bench runs
----------

Six banks at 15%, and the power-virus window of ``+test=workload`` (4,100 cycles, 256 scanner
steps at the fastest rate). "Yield" is the AGE letting waiting lookups go first, for up to the
patience given in slots, and "backlog" the number of queued lookups from which it yields.

.. list-table::
   :header-rows: 1

   * - Change
     - newflow_expire, newflow seeds
     - Virus window, scanner steps and slots busy
   * - none (release 1.4)
     - 1.932, 1.952, 1.946, 1.947 (1 to 4)
     - 256, 79.2%
   * - ``EXPIRE_DEPTH`` 16
     - 1.962, 1.973, 1.968 (1 to 3)
     - not run
   * - yield to any lookup, patience 15, ``EXPIRE_DEPTH`` 16
     - 2.000 (1 to 3)
     - not run; the aging run failed, since the deeper expire queue lets the scanner pass the bank's idle sets while ``ft_out`` is held
   * - yield to any lookup, patience 15
     - 1.999 to 2.000 (1 to 8)
     - 156, 74.3%
   * - yield to any lookup, patience 3
     - 1.966, 1.979 (1 to 2)
     - 257, 79.2%
   * - yield to any lookup, patience 3, ``EXPIRE_DEPTH`` 16
     - 1.978, 1.991 (1 to 2)
     - 257, 79.2%
   * - yield to any lookup, patience 5
     - 1.989, 1.994 (1 to 2)
     - 231, 77.9%
   * - yield from a backlog of 4, patience 15
     - 2.000 (1 to 3)
     - 245, 78.6%
   * - yield from a backlog of 6, patience 15
     - 2.000 (1 to 3)
     - 251, 78.9%
   * - yield from a backlog of 9, patience 15 (release 1.5)
     - 1.995 to 2.000 (1 to 8)
     - 256, 79.2%

The requirements' power-virus run keeps the scanner at its maximum rate, so a yield that slows the
scanner in that run was not taken. A backlog of 9 is the smallest tried that leaves the virus
window's 256 steps in place.

Release 1.5's scheduler on every other run and bank count (``fin6``, ``fin8`` builds of
``b9fcc93``'s RTL, and a seven-bank build of the same RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - Six banks
     - Seven banks
     - Eight banks
   * - ``+test=newflow_expire``, 15%
     - 1.995 to 2.000 (seeds 1 to 8)
     - 2.000 (seeds 1 to 4)
     - 2.000 (seeds 1 to 4)
   * - ``+test=newflow_expire``, 24%
     -
     - 1.997 to 1.999 (seeds 1 to 4); release 1.4 1.969, 1.948
     - 2.000 (seeds 1 to 4); release 1.4 1.993 to 1.999
   * - ``+test=sweep``, lookups a cycle
     - 2.000 (seeds 1 to 4), scanner 197 to 210 steps in the 4,096-cycle window; release 1.4 1.832 to 1.869 with 263 steps
     -
     - 2.000
   * - ``+test=workload``, virus window
     - 2.000, 79.2%
     - 2.000, 69.7%
     - 2.000, 62.5%
   * - the rest of ``make bench`` (latency, random 2 and 3, backpressure, collide, aging, core and ring reset)
     - pass
     -
     -

The message and pipeline models, with the order of a lookup and a waiting AGE left free, pass
(541,466 and 799,540 states), and ``make model`` catches every broken copy. The sign-off bench,
coverage and mutants of the new scheduler are in run r32.

Not run: the bench's ``+test=newflow_expire`` is not in the sign-off bench list, so the gate-level
runs of the final netlists do not include it.
