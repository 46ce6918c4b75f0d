Input queue and east buffer depths
==================================

Two throughput shortfalls from ``r02_bank_count_throughput.rst`` were traced to queue depths and
fixed in the RTL (design review DR-19 and DR-20). Each variant below is the working tree on
``34f096a`` with only the named depths changed, built with Verilator as the sign-off bench is and
run at six banks with ``+test=workload`` and ``+test=sweep``.

East buffer
-----------

The east-end scheduler holds a place for each grant from the grant until its record leaves the
east buffer, ``SEGMENTS`` + 5 = 7 cycles, and had 4 places (3 buffer entries and the spare). That
caps ``ft_out`` at 4/7 = 0.57 records a cycle, which is what r02 measured. With 7 entries and the
spare the cap is above one record a cycle, and the sweep in which every line expires keeps its
lookups::

   window of 4100 cycles from cycle 21164: 7991 lookups, 257 scanner steps, 1 fills, 2508 expiries, 2509 records on ft_out
   FIGURE sweep_lookups_per_cycle 1.949

Input queue
-----------

With the east buffer fixed, the random-bank window of the workload was run with three depths of
the bank's input queue. The first column of figures is the bench's sign-off seed.

.. list-table::
   :header-rows: 1

   * - ``REQ_QUEUE_DEPTH``
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Seed 7
   * - 8
     - 1.962
     - 1.966
     - 1.968
     - 1.927
     - 1.957
     - not run
     - not run
   * - 12
     - 1.994
     - 1.995
     - 1.997
     - 1.985
     - 1.998
     - 1.991
     - 1.991
   * - 16
     - 1.998
     - 2.000
     - 2.000
     - 1.999
     - 1.997
     - 1.999
     - 2.000

The even-spread window read 2.000 in every variant, and the sweep read 1.944, 1.949 and 1.953 at
depths 8, 12 and 16. We took 12. It meets the goal of 1.98 on every seed run, with 0.005 to spare
on seed 4, and costs 4 x 234 = 936 flops per bank, half of what 16 would. Twelve is no power of
two, so the queue's pointers now wrap by compare. The bench now fails the workload run below 1.98
in the random-bank window as well, and fails the sweep run below 1.875.

Not run
-------

* Seven and eight banks with the new depths (``make throughput``); r02's figures there are from
  the old depths.
* Seeds 6 and 7 at depth 8.
