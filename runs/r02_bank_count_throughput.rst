Throughput at six, seven and eight banks
========================================

A bank finishes one operation every two cycles, so at six banks two lookups a cycle take two
thirds of every bank's slots, and the scanner's AGE another eighth. The design review (DR-5)
asked for the workload at each allowed bank count and for a sweep in which every line expires,
because those are the cases where the slot budget is tightest. ``NUM_BANKS`` comes from
``ctc_pkg``, and both the RTL and the bench take every width from it, so the bench builds at
seven and eight banks with ``+define+CTC_NUM_BANKS=7`` or ``8`` and no other change.

``make throughput`` builds the three benches and runs the workload (``+test=workload +seed=1``)
on each, then the expiry sweep (``+test=sweep +seed=1``) at six banks. The figures come from
those runs on the working tree of the day.

Workload
--------

The workload caches 24 flows a port in every bank, with at most two in a set, and then drives
both ports at full rate with hits in alternating directions and random windows, while the
scanner steps every 16 cycles and nothing is idle. Each figure is taken over 4,000 cycles after
300 cycles of warm-up. In the first window every round of lookups visits every bank once in a
shuffled order, which is the even spread that the specification's goal of 1.98 lookups a cycle
assumes. In the second window each lookup takes a random flow of its port, so its bank is a free
draw. Slot busy counts lookups, one AGE per bank for each scanner step, fills and expiry records,
against one slot every two cycles in each bank. EXPIREs that find nothing are not seen at the
ports and are not counted.

.. list-table::
   :header-rows: 1

   * - Banks
     - Lookups a cycle, shuffled rounds
     - Slot busy
     - Lookups a cycle, random banks
     - Slot busy
   * - 6
     - 2.000
     - 79.2%
     - 1.954
     - 77.6%
   * - 7
     - 2.000
     - 69.7%
     - 1.996
     - 69.5%
   * - 8
     - 2.000
     - 62.5%
     - 1.999
     - 62.5%

With shuffled rounds every count holds two lookups a cycle. With random banks six banks fall
2.3% short of the goal. We think this is head-of-line blocking: a random run of lookups to one
bank fills its eight-entry input queue, the port whose queue head waits for that bank's credit
stops, and the other banks lose those slots. At six banks each bank is already 79% busy, so such
a run takes long to drain, while at seven and eight banks the spare slots absorb it. The bench
judges only the shuffled window, because the specification states its rate for lookups spread
evenly over the banks. The random figure is printed as ``FIGURE lookups_per_cycle_random`` and
not judged.

Expiry sweep
------------

The sweep caches every line of every bank, 3,072 at six banks, sets the timeout of every class
to zero and steps the epoch once, so that every line is idle at the same time. The workload then
runs as above on 24 flows a port in each bank (the flows of every eleventh set), which keeps those
lines alive, and the scanner steps every 16 cycles. Every AGE now marks both ways of its set. The
other scan intervals come from the same run with ``+scan_interval=N``, and the window of the first
row runs from cycle 21,344 to 25,444::

   window of 4100 cycles from cycle 21344: 1362 lookups, 212 scanner steps, 15 fills, 2327 expiries, 2342 records on ft_out
   FIGURE sweep_lookups_per_cycle 0.332

.. list-table::
   :header-rows: 1

   * - Banks
     - Scan interval
     - Lookups a cycle
     - Slot busy
     - Expiries in 4,100 cycles
     - Records on ``ft_out`` a cycle
   * - 6
     - 16
     - 0.332
     - 40.5%
     - 2,327
     - 0.57
   * - 6
     - 20
     - 2.000
     - 94.9%
     - 2,238
     - 0.55
   * - 6
     - 24
     - 2.000
     - 90.1%
     - 1,858
     - 0.45
   * - 6
     - 32
     - 2.000
     - 84.3%
     - 1,405
     - 0.34
   * - 7
     - 16
     - 0.139
     - 29.0%
     - 2,323
     - 0.57
   * - 8
     - 16
     - 0.017
     - 22.2%
     - 2,330
     - 0.57

The specification expects lookups to fall to 1.875 a cycle at six banks for the pass of a full
sweep, because the EXPIREs take AGE slots from them. The run falls to 0.332 instead, with most bank
slots idle. The limit is not the slots but the outbound path. At the fastest interval the banks
make two expiry records every 16 cycles each, 0.75 records a cycle at six banks and 1.0 at eight,
while ``ft_out`` carried no more than 0.57 a cycle in any of these runs, although the engine took
every record at once. The banks' outbound queues therefore stay full, and since every LOOKUP must
reserve an outbound entry, even a hit waits behind the expiry records. At interval 20 (0.6
records a cycle asked) two lookups a cycle still hold.

We have not changed the RTL, and the cause of the 0.57 ceiling is left to its owner. It matches
the east end's credit loop: the scheduler grants only while the east buffer, its spare register
and the records in the merge chain number fewer than four, and a granted record needs five cycles
to reach the buffer at six banks. The specification's new-flow budget assumes that ``ft_out``
carries one record a cycle, so its 25% bound from the link is also too high by this measure.

What was not run
----------------

* The sweep at seven and eight banks ran with the bench's default interval only.
* Only seed 1 was run for each figure. The sweep and the random-bank window are measurements,
  not sign-off runs, and the sign-off bench has no check on them.
* Slot busy leaves out EXPIREs that find nothing, so it is low by those slots.

Since then
----------

Both shortfalls were fixed in the RTL: the east buffer grew to 7 entries and the input queue to 12
(``r07_queue_depths.rst``).
