Bank rebuilt with the deeper input queue, a larger outline and an SLVT clock tree
===================================================================================

The input queue of 12 (``r07_queue_depths.rst``) adds 4 x 234 flops to each bank, and the routed
bank of r04g already stood at 58.2% against the specification's 56%. The outline grew from
180.036 x 119.88 um to 187.704 x 125.28 um (464 rows, still about 3:2), which gives a core of
185.544 x 123.12 um. The flow then ran from synthesis to the views in 12 minutes on 8 threads.

The first pass (r08a, RVT clock buffers as before) routed clean, but its tree was deeper than
r04g's because the bank is larger: 310 ps of insertion at SS and 41.6 ps of skew over 8,534
registers, against the plan's 200 ps share and the bank's 40 ps skew budget. Two copies of the
routed bank were then taken from the clock tree on with only the buffer list changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock buffers
     - Insertion at SS, max / mean (ps)
     - Skew at SS (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - SLVT cells
   * - r08a
     - RVT
     - 310.3 / 291.8
     - 41.6
     - +57.8
     - +6.4
     - 1.3%
   * - r08b
     - LVT
     - 244.2 / 221.5
     - 39.8
     - +40.8
     - +6.5
     - 1.6%
   * - r08c
     - SLVT
     - 207.1 / 194.8
     - 33.7
     - +52.3
     - +6.6
     - 2.9%

We took SLVT (r08c), which ran again in the bank's own build folder with the same result, since
the flow repeats exactly at a fixed thread count. Insertion is still 7 ps over the plan's share
of 200 ps; the hierarchy's limit of 600 ps is what the specification sets, and the top feeds the
bank clock pins early by the bank's mean of 195 ps.

Figures of r08c from the flow's final report, before sign-off:

::

   setup_wns_ps slow 52.3
   hold_wns_ps fast 6.6
   cells 31929
   cells_L 1295 4.1%
   cells_R 29699 93.0%
   cells_SL 935 2.9%
   area Design area 12569 um^2 55% utilization.
   clock_insertion_ps slow max 207.1 mean 194.8 min 173.4
   clock_skew_ps slow 33.7 over 8534 registers
   Scan stitch: 8534 flops in 32 chains of at most 267.
   Router violations: 0

Global route left 11 edges over the derated capacity (25% held back on every layer) and none
short of real tracks, against 3 in r04g. The whole sign-off run of this bank is recorded in the
README's table.
