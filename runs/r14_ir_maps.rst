IR maps and hot spots of both levels
====================================

These maps are drawn from the whole sign-off runs of the layouts of commit ``8f55f3d`` (bank r12,
top r13), in their run folders ``build/signoff/ctc_bank`` and ``build/signoff/fernbird_ctc``. Those
runs used the virus window from before the random-flow bench, so the maps are redrawn when the
sign-off runs with the new window:

::

   make ir-maps IR_BANK_RUN=build/signoff/ctc_bank IR_TOP_RUN=build/signoff/fernbird_ctc

The target runs ``scripts/ir_maps.py`` (commit ``1425725``) on one thread in 22 s and writes six
PNG maps and ``ir_maps.rpt`` to ``build/ir_maps``. It reads each run's voltage files, its routed DEF
and its instance power. Every map bins the instance nodes of the voltage file into squares of
1 um and colours each square by its worst drop, on a scale from the map's own lowest to its highest
drop. The worst point is marked with a cross and stated under the map, and the five strongest peaks
at least 20 um apart are ringed and numbered as in the tables below.

The flat map is an estimate. It places the bank's own map in each bank's place (mirrored for the
south row) and adds the top's drop at that bank's node, then scales the sum by 1.25. The top's
analysis draws each bank's current at one node in the bank's middle, so the top's drop is taken as
the same over the whole bank. The estimate fails, and draws nothing, when a voltage file is missing,
ends inside a line or lacks any instance of its layout (``make ir-maps-bad-case``, in CI).

Maps and worst points
---------------------

.. list-table::
   :header-rows: 1

   * - Map
     - Worst drop
     - Share of 0.70 V (limit)
     - Location (um)
     - Instance
   * - ``images/r14_bank_ir_vdd.png``
     - 1.853 mV
     - 0.265% (0.8%)
     - (95.5, 51.0)
     - ``clkbuf_leaf_29_clk``
   * - ``images/r14_bank_ir_vss.png``
     - 1.889 mV
     - 0.270% (0.8%)
     - (95.5, 50.8)
     - ``clkbuf_leaf_29_clk``
   * - ``images/r14_top_ir_vdd.png``
     - 9.419 mV
     - 1.346% (1.6%)
     - (97.9, 67.9)
     - node of ``g_bank[3].u_bank``
   * - ``images/r14_top_ir_vss.png``
     - 9.290 mV
     - 1.327% (1.6%)
     - (97.9, 68.3)
     - node of ``g_bank[3].u_bank``
   * - ``images/r14_flat_ir_vdd.png`` (estimate, 1.25 times)
     - 14.090 mV
     - 2.013% (3%)
     - (99.6, 78.2)
     - ``g_bank[3].u_bank/clkbuf_leaf_29_clk``
   * - ``images/r14_flat_ir_vss.png`` (estimate, 1.25 times)
     - 13.974 mV
     - 1.996% (3%)
     - (99.6, 78.5)
     - ``g_bank[3].u_bank/clkbuf_leaf_29_clk``

The worst drops agree with the sign-off runs' IR reports (bank 0.26% and 0.27%, top 1.35% and
1.33%) and with ``make ir-flat`` on the same runs (2.013% and 1.996%). In the top's maps the six
bank nodes read 9.04 to 9.42 mV on VDD and 8.90 to 9.29 mV on VSS, and the spine's worst cell is
5.92 mV down (VDD) at its south edge, above bank 3's node.

Peaks
-----

A peak is compared with the squares of its 20 um window (about four M6 strap pitches of the bank).
The spot is the connected area at or above half way between the window's median and the peak. We
count a spot as standing out when its peak exceeds the window's 99th percentile by more than 10%.
The listing covers the 10 x 10 um square around the peak. Excerpt of ``ir_maps.rpt`` for the bank's
VDD map (masters and clock cells shortened):

::

   ctc_bank_vdd: worst node that drives no clock 1.783 mV (0.255%) on FILLER_204_2964
    #     x_um     y_um  drop_mV  median_mV   p99_mV  over_p99  spot_um2  cells under the peak (10 x 10 um)
    1     95.5     51.5    1.853      0.404    1.378     25.6%         5  logic 289, decap 185, filler 176, flop 82, tap 38, clock buffer 3
                                 peak node: clkbuf_leaf_29_clk (BUFx8_ASAP7_75t_SL, clock buffer, 22.23 uW); square 239.4 uW
                                 clock: clkbuf_leaf_29_clk (BUFx8_ASAP7_75t_SL); clkbuf_leaf_30_clk (BUFx8_ASAP7_75t_SL); clkbuf_leaf_8_clk (BUFx4_ASAP7_75t_SL)
    2    161.5     56.5    1.783      0.576    1.426     20.0%         3  logic 356, filler 228, decap 227, flop 57, clock buffer 2
                                 peak node: FILLER_204_2964 (DECAPx4_ASAP7_75t_R, decap, 0.00 uW); square 259.9 uW
                                 clock: clkbuf_leaf_34_clk (BUFx8_ASAP7_75t_SL); clkbuf_leaf_35_clk (BUFx8_ASAP7_75t_SL)
    3     47.5    101.5    1.739      0.273    1.038     40.3%         4  logic 241, decap 175, filler 170, flop 96, tap 18, clock buffer 5
                                 peak node: FILLER_372_857 (DECAPx10_ASAP7_75t_R, decap, 0.00 uW); square 114.0 uW
    4    124.5     65.5    1.708      0.608    1.671      2.2%         5  logic 215, decap 116, filler 116, tap 38, flop 20, clock buffer 1
                                 clock: clkbuf_leaf_42_clk (BUFx12_ASAP7_75t_SL)
                                 macro pins: g_way[1].u_state_a.u_macro.VDD x13, g_way[1].u_state_a.u_macro.VSS x13, g_way[1].u_state_a.u_macro.rd_out[] x35
    5     37.5     70.5    1.679      0.449    1.445     13.9%         8  logic 318, filler 217, decap 215, flop 79, clock buffer 5, clock gate 5

The other maps in short:

.. list-table::
   :header-rows: 1

   * - Map
     - Peak
     - Drop, window median, 99th percentile (mV)
     - Over the 99th percentile
     - Spot (um2)
     - Under the peak
   * - bank VSS
     - 1 (95.5, 50.5)
     - 1.889, 0.399, 1.526
     - 19.2%
     - 5
     - ``clkbuf_leaf_29_clk`` and ``clkbuf_leaf_8_clk``, 74 flops
   * - bank VSS
     - 2 (45.5, 71.5)
     - 1.782, 0.552, 1.513
     - 15.1%
     - 6
     - seven clock buffers (``clkbuf_leaf_0_clk`` BUFx16f, ``clkbuf_0__09206_`` BUFx12 and five more)
   * - bank VSS
     - 3 (165.5, 41.5)
     - 1.709, 0.103, 1.083
     - 36.6%
     - 4
     - ``clkbuf_leaf_36_clk``, 24 ``rd_out`` pins of ``g_way[0].u_state_b``
   * - bank VSS
     - 4 (123.5, 65.5)
     - 1.640, 0.612, 1.620
     - 1.2%
     - 5
     - ``clkbuf_leaf_42_clk``, 35 ``rd_out`` pins of ``g_way[1].u_state_a``
   * - top VDD, spine
     - 1 (98.5, 131.5)
     - 5.917, 4.659, 5.576
     - 5.8%
     - 4
     - ``block_clock_driver_3`` (BUFx12), below bank 3's node
   * - top VDD, spine
     - 3 (294.5, 205.5)
     - 5.494, 3.505, 5.021
     - 8.6%
     - 36
     - nine clock buffers: both trunk buffers (BUFx16f), ``block_clock_driver_1`` and six delay buffers
   * - top VSS, spine
     - 1 (98.5, 131.5)
     - 5.543, 4.223, 5.222
     - 5.8%
     - 5
     - ``block_clock_driver_3``
   * - flat VDD
     - 1 (99.5, 78.5)
     - 14.090, 12.277, 13.490
     - 4.3%
     - 5
     - bank 3's ``clkbuf_leaf_29_clk``
   * - flat VSS
     - 1 (99.5, 78.5)
     - 13.974, 12.099, 13.518
     - 3.3%
     - 5
     - bank 3's ``clkbuf_leaf_29_clk``

No other peak of the top or flat maps stands more than 8.6% over its window's 99th percentile.

Conclusion
----------

The bank's own maps hold small spots that stand out: peaks 1, 2, 3 and 5 on VDD and 1, 2 and 3 on
VSS rise 14% to 40% over their window's 99th percentile and three to seventeen times its median, on
3 to 8 um2, which is one or two M1 rail segments between via stacks. They lie in the logic between
the macro columns, each with SLVT clock buffers (BUFx4 to BUFx16f) in its square, and
``clkbuf_leaf_29_clk`` under the worst draws 22.2 uW. The buffer alone does not make the spot. On VDD the worst node that drives no clock reads
1.783 mV against 1.853 mV, and on VSS a logic cell on the same rail segment reads the full 1.889 mV.
The peaks beside the macros' read-data pins (VDD 4, VSS 4) do not stand out (2.2% and 1.2%).

These spots reach 0.27% of the supply against the bank's share of 0.8%. In the flat estimate they
stand at most 4.3% over their surroundings, because 11.77 mV of the flat worst (84%) is the top's
drop at the bank's node and 2.32 mV is the bank's own. The top's spine has no spot that stands
out. Its clock trunk cluster comes nearest (8.6%, 0.78% of the supply against 1.6%).

We propose no fix. Vias or a local M5 strap at bank spots 1 to 3, or spreading their leaf buffers,
could at best bring each spot down to its window's 99th percentile, 0.27 to 0.70 mV lower. The
bank's worst would then be set by peaks that do not stand out, 1.708 mV on VDD (peak 4), so it
would fall by 0.15 mV, and the flat worst from 2.013% to about 1.99%, against a limit of 3%. The
spots sit in the channels between the macro columns, where the write-back and the crossbar's wires
run, so a strap there takes tracks they need, and moving leaf buffers changes the bank's clock skew
and insertion closed in r12. The top's drop at the
bank nodes is the largest term, and it comes from the grid between the bumps and each bank, not
from a local spot (r10 sized that path).

What was not checked
--------------------

* The top's analysis draws every bank's 38.4 mW at one node, so its drop at that node, and the
  spine's peaks beside it (spine peaks 1 on both rails), are likely overstated, and the drop
  across a bank's area is not seen. The flat map inherits this.
* The voltage files hold one node per instance, so each SRAM is a single point and the drop along
  its pins is not mapped.
* The 20 um window, the half-height spot and the 10% rule are our own choices for this record.
  The maps themselves judge no limit (``make ir-flat`` and the sign-off command do).
* Both runs used the old virus window. The maps are to be drawn again from the sign-off runs with
  the random-flow window.
* With no fix made, there are no after-fix maps.

The check was seen to fail: ``make ir-maps-bad-case`` passes the small case intact and fails it with
a voltage file cut inside a line, cut at a line boundary and removed, and a run on the real top with
its VDD file cut to 200,000 lines ended with

::

   FAIL ir_maps: .../top/ir/VDD.voltage.csv lacks 40373 of the layout's 240372 instances (first hold37831), so it is truncated or from another layout
