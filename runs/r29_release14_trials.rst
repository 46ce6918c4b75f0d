Release 1.4 trials: lookups behind a full bank at 15% new flows (r29)
=====================================================================

Release 1.3's issue windows held two lookups a cycle at 10% new flows, but not at 15%, which lies
inside the specification's slot budget at six banks. This record covers the bench builds and trial
layouts that decided the window depth of release 1.4. The recorded sign-off of the result is run
r30. Bench builds are Verilator builds of the testbench with ``WINDOW_DEPTH`` changed alone in a
copy of the RTL, outside the repository; layouts are the working build of ``main``.

Load
----

Every line of every bank holds an established flow of class 3 (``TIMEOUT`` 0xFFFF), the scanner
runs at its fastest (``SCAN_INTERVAL`` 16, ``CONTROL[0]`` set), both ports offer a lookup every
cycle, each a SYN on a new random key with the chance given and otherwise an ACK on an
established flow of the port whose bank is a free draw. The engine answers each miss 10 to 40
cycles later with a present fill, which evicts a line. Each window counts lookups over 20,000
cycles after 3,000 at its share. At 15% the banks are busy 2 + 0.3 + 0.375 = 2.675 of 3 slots a
cycle at six banks (89%).

Cause
-----

With lookups on random banks, a bank's backlog at 89% of its slots at times exceeds its 12
request credits. Its lookups then collect in both ports' issue windows. With eight entries, the
look-ahead ``ready`` leaves five for waiting lookups, and once a window holds five for the full
bank its port stops, although the port's later lookups are for banks with credits.

Bench runs
----------

First, the 15% window alone (``+test=newflow +newflow_percent=15``, bench seeds 1 to 6, the
windows drawing from the run's seed):

.. list-table::
   :header-rows: 1

   * - Window depth
     - Six banks, 15%
   * - 8 (release 1.3)
     - 1.977 to 1.986, below 1.98 on seeds 4 and 5
   * - 12
     - 1.987 to 1.994
   * - 16
     - 1.990 to 2.000
   * - 24
     - 1.999 to 2.000
   * - 8, at eight banks
     - 1.999 to 2.000

The bench's own seeds gave a load a little milder than the one that first showed the loss, so
the windows now draw from a seed of their own (``+newflow_seed``), and the workload run measures
its windows one after the other (commit ``1298f3d``, with 5%, 10% and 15%). ``+test=newflow`` over
newflow seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Window depth
     - 5%
     - 10%
     - 15%
   * - 8, six banks
     - 1.996 to 1.998
     - 1.993 to 1.997
     - 1.970 to 1.984, below 1.98 on six seeds of eight
   * - 12, six banks
     - 2.000
     - 1.996 to 1.999
     - 1.987 to 1.997
   * - 16, six banks
     - 2.000
     - 1.997 to 2.000
     - 1.995 to 1.998
   * - 16, seven banks (seeds 1 to 4)
     - 2.000
     - 2.000
     - 2.000
   * - 16, eight banks
     - 2.000
     - 2.000
     - 2.000

``+test=workload +seed=1`` with the three windows: 1.998, 1.992 and 1.974 with eight entries
(fails), 1.999, 1.998 and 1.995 with twelve, 2.000, 2.000 and 1.997 with sixteen, all 2.000 at
eight banks; the workload's own figure stays 2.000 at every depth. The three windows took the
run from 6.6 s to 17.8 s, near the sign-off bench's limit of 40 s for all runs of a design, so
the 5% window was dropped (``0529f5a``). With the two windows the run took 12.4 s and read 2.000
and 1.999 with sixteen entries, but with eight entries it read 1.996 and 1.981 and passed, and
``+test=newflow`` failed on newflow seeds 3 and 6 of 1 to 8 only (1.973 to 1.985 at 15%): the 15%
window then starts on a cache that fewer new flows have turned over, and the load is milder. A
first sign-off of ``561d108`` was stopped after its layouts for this reason. The three windows
came back (``fb00772``). The sign-off bench's own build ran release 1.3's workload at eight banks
in 3.1 s (run r28), so the longer run stays well inside the limit.

Sixteen entries were taken: twelve pass the 15% load by 0.007 on its worst seed, sixteen by
0.015, and the budget's edge is 15.6%.

Trial layouts
-------------

Sixteen entries add about 4,200 flops to the top, 19,515 registers at six banks against 15,307
(synthesis), more than 55 chains of 280 hold, so ``TOP_SCAN_CHAINS`` became 10 x ``NUM_BANKS`` +
16. The RTL of ``7cdf344`` laid out in the working build (the flow's final report; the bank is
unchanged):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, SS
     - Hold, FF
     - Utilization
     - Longest chain
     - Route violations
   * - Six banks, release 1.3 (run r28's build)
     - +69.7 ps
     - +8.6 ps
     - 78%
     -
     - 0
   * - Six banks, sixteen entries
     - +66.7 ps
     - +9.8 ps
     - 79%
     - 260
     - 0
   * - Eight banks, release 1.3 (run r28's build)
     - +34.7 ps
     - +8.6 ps
     - 77%
     -
     - 0
   * - Eight banks, sixteen entries
     - +16.6 ps
     - +10.8 ps
     - 78%
     - 225
     - 0

At eight banks the worst path is the scan output of a bank to its port (``scan_out[67]``), then
the issue window's bank bits into the crossbar's launch register (+24.4 ps, 24 levels), the
credit stage's pick over sixteen entries. Both passed to the recorded sign-off, run r30.
