Bank IR spots: clock cells on the straps, and a half-pitch M5 grid (r18)
========================================================================

The bank's IR maps (r14, and the release layouts since) hold a few small spots that stand out
from their surroundings, each under an SLVT leaf clock buffer in the logic between the macro
columns. The worst was 1.856 mV on VDD at (95.5, 51.0) um on ``clkbuf_leaf_29_clk``, 26% over the
99th percentile of its 20 um window, against the bank's share of 0.8% (5.6 mV). This record finds
their cause, tries two fixes that can be switched on in the bank's flow, and gives what each one
gains and costs. Neither goes into the release.

Every build ran from RTL in a build folder of its own, with four threads, and each was judged by
the sign-off on the bank alone, with the layout under ``build/ctc_bank`` linked to that build:

::

   make BUILD=build/base bank-final bank-views THREADS=4 PNR_THREADS=4 SYNTH_THREADS=4
   make BUILD=build/fix BANK_IR_FIX=1 bank-final bank-views THREADS=4 PNR_THREADS=4 SYNTH_THREADS=4
   make BUILD=build/straps BANK_IR_FIX=2 bank-final bank-views THREADS=4 PNR_THREADS=4 SYNTH_THREADS=4
   signoff run signoff/ctc_bank.toml --only power,ir,slack,routing --out build/so_NAME -j 4
   make ir-maps IR_BANK_RUN=build/so_NAME IR_TOP_RUN=RELEASE_TOP_RUN IR_MAPS_DIR=build/maps_NAME

The base and ``BANK_IR_FIX=1`` builds are of commit ``c08e0e4``, the ``BANK_IR_FIX=2`` build of
``30f75d7``. ``IR_TOP_RUN`` named the release's own top sign-off run, and only the bank's maps are
used here. The base build at four threads gave the release's bank exactly: its DEF, netlist and
SPEF are the same files, and its GDS differs only in the 235 date stamps of its library and cell
records. So the default of the new switch leaves the flow as it was, and the release's figures
and the base's are one and the same.

Cause
-----

A standard cell draws from the M1 and M2 rails, each 18 nm wide and via'd to the other along
its length. The rails reach the M5 straps through a via stack (V2 to V4) at each strap, and the
straps of one net are 5.4 um apart, so a cell can lie up to 2.7 um from a stack. With the
sheet and via resistances of the sign-off's IR analysis, the rail pair has about 28 ohm/um
(M1 1.268 and M2 0.832 ohm per square) and a stack about 20 ohm (3, 2 and 2 cuts of 17.2, 17.2
and 11.8 ohm). A leaf buffer draws far more than the cells around it: ``clkbuf_leaf_29_clk``
(BUFx8) takes 22.2 uW, which is 32 uA, while a whole 5.4 um rail segment of the logic around it
serves about 7 uW. That buffer sat 2.15 um from the VDD strap at x = 93.372 um and 3.25 um from
the next one, so the rail alone put about 36 ohm between it and the stacks, 1.15 mV at its own
current. That is most of the 1.45 mV by which the spot stood over its window's median.

The other spots that stood out are alike. VDD peaks 2 and 3 lie beside ``clkbuf_leaf_35_clk``
(BUFx8) and ``clkbuf_leaf_18_clk`` (BUFx6f), 2.2 and 2.3 um from their straps, and VDD peak 5 and
VSS peak 2 hold groups of five to seven buffers and clock gates that share a few stacks. It is
not the power of the area: the 10 um square of VDD peak 3 draws 113 uW, under half of peak 1's.
Of the 379 clock buffers and gates of the layout, 138 had their centre more than 1.8 um from the
middle of their strap pair and 63 within 0.5 um. The spreading step after the tree gives each
clock cell a 3 um square of its own, which takes no notice of where the straps are.

A second kind of weak spot showed up in the first trial. In each channel between macro columns,
the rails run 1.8 to 4.3 um past the last strap pair to the macros' keep-out edge, and that end
is fed from one side only. The east end of the channel west of ``g_way[1].u_key`` (x = 54.0 um)
is 3.9 um long and lies beside that macro's 35 ``rd_out`` pins.

Trials
------

``BANK_IR_FIX`` is a make variable of the bank's flow (``flow/ctc_bank/config.mk``), 0 by default,
and it enters the stage stamps only when it is set.

* ``BANK_IR_FIX=1``, clock cells on the straps. The spreading step in ``cts_post.tcl`` is
  replaced by ``flow/scripts/clock_cells_on_straps.tcl``. It finds the vertical M5 straps of both
  supplies and gives each clock cell a slot of its own, one strap pair's column wide and 3 um
  tall, with the cell centred on the pair. The widest cells choose first. A slot whose middle half
  touches a macro, a hard blockage or the core edge takes no cell. The tree is then repaired to
  the same 40 ps bound as before. All 385 clock drivers moved, by 5.19 um on average
  (``FLW-0967``). After legalization 361 of the 379 buffers and gates lay within 0.5 um of their
  pair's middle and none beyond 1.8 um. No tracks are taken.
* ``BANK_IR_FIX=2``, straps at half the pitch. ``pdn.tcl`` lays the M5 straps at 2.7 um in place
  of 5.4 um, which adds a strap pair and a via stack on every rail halfway between the old ones,
  so no cell is more than 1.35 um from a stack, and the longest rail end is 2.3 um in place of
  4.3 um. The
  macros keep the places that the 5.4 um pitch gives them. Every channel pays for it in tracks.

Results
-------

Figures are the sign-off's (IR, slack, routed wire and vias), the maps' report (spots) and the
flow's own reports (global route, clock tree at SS). Setup is the worst of every mode at SS and
hold the worst at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release layout)
     - ``BANK_IR_FIX=1``
     - ``BANK_IR_FIX=2``
   * - Worst drop, VDD
     - 1.856 mV (0.265%)
     - 1.828 mV (0.261%)
     - 1.114 mV (0.159%)
   * - Worst drop, VSS
     - 1.898 mV (0.271%)
     - 1.890 mV (0.270%)
     - 1.276 mV (0.182%)
   * - Worst point (VDD)
     - (95.5, 51.0), ``clkbuf_leaf_29_clk``
     - (54.0, 69.9), rail end west of ``g_way[1].u_key``
     - (53.8, 123.4), beside ``g_way[1].u_key``'s clock buffer
   * - Peak 1 (the worst) over its window's 99th percentile, VDD / VSS
     - 26.2% / 19.3%
     - 2.8% / 4.3%
     - 11.4% / 14.8%
   * - Most that any peak stands over its window's 99th percentile, VDD / VSS
     - 40.3% / 36.6%
     - 9.0% / 9.3%
     - 34.4% / 39.0%
   * - Flat estimate at 1.25 times, VDD / VSS
     - 2.010% / 1.995%
     - 2.005% / 1.993%
     - 1.877% / 1.884%
   * - Setup, sign-off
     - +52.8 ps
     - +64.6 ps
     - +63.6 ps
   * - Hold at FF, sign-off
     - +2.2 ps
     - -1.0 ps, 2 endpoints (fails)
     - +5.8 ps
   * - Clock skew at SS, flow
     - 25.7 ps
     - 39.9 ps
     - 39.1 ps
   * - Clock insertion at SS, max / mean, flow
     - 193.6 / 180.7 ps
     - 209.7 / 189.5 ps
     - 206.3 / 191.5 ps
   * - Cells
     - 31,972
     - 32,294
     - 31,485
   * - Global route resource, all layers (M5)
     - 2,331,982 (579,353)
     - 2,331,898 (579,353)
     - 2,234,773 (519,726), -4.2% (-10.3%)
   * - Global route usage
     - 22.71%
     - 22.81%
     - 23.61%
   * - First global route, edges short of tracks
     - 2,043
     - 2,035
     - 2,683
   * - Global route overflow after repair
     - 10 tracks on 10 edges
     - 11 tracks on 10 edges
     - 12 tracks on 12 edges
   * - Routed wire length
     - 304,269 um
     - 305,736 um (+0.48%)
     - 302,898 um (-0.45%)
   * - Signal vias
     - 362,218
     - 363,521 (+0.36%)
     - 364,473 (+0.62%)
   * - Rail via stacks (M2 to M5)
     - 9,911
     - 9,911
     - 19,686
   * - Router violations
     - 0
     - 0
     - 0
   * - Power at the virus activity
     - 38.355 mW
     - 38.407 mW
     - 38.386 mW

Lines from the maps' report, base (worst spot on VDD) and ``BANK_IR_FIX=1``:

::

   ctc_bank_vdd: worst 1.856 mV (0.265% of 0.70 V, limit 0.8%) at (95.526, 51.030) on clkbuf_leaf_29_clk
    1     95.5     51.5    1.856      0.404    1.370     26.2%         5  logic 289, decap 185, filler 176, flop 82, tap 38, clock buffer 3
    3     47.5    101.5    1.736      0.267    1.036     40.3%         4  logic 241, decap 175, filler 170, flop 96, tap 18, clock buffer 5

   ctc_bank_vdd: worst 1.828 mV (0.261% of 0.70 V, limit 0.8%) at (54.000, 69.930) on PHY_EDGE_ROW_254_2_Right_758
    1     54.5     69.5    1.828      0.567    1.777      2.8%        12  logic 184, filler 134, decap 99, tap 38, flop 20, clock buffer 4

The hold miss of ``BANK_IR_FIX=1``:

::

   FAIL  slack        51 of 54 items passed, 566 s
           fail hold/func/FF: -0.000998 ns (at least 0), req1_dir to u_inq.in1_entry[88]$_DFF_P_/D; 2 of 17806 endpoints miss, by 0.001639 ns in all

Moving the clock cells did what it aimed at. ``clkbuf_leaf_29_clk``, now over its strap pair at x =
93.3 um, reads 1.098 mV on VDD and 0.999 mV on VSS (from 1.856 and 1.898 mV), and no peak of either
map stands more than 9.3% over its window. The worst drop hardly moved, though, because it went to
the rail end at x = 54.0 um. Three buffers of the group that made VSS peak 2
(``clkbuf_leaf_11_clk``, a BUFx12, and two BUFx6f) now sit on the strap pair at x = 50.1 um, whose
stacks also feed that 3.9 um end, and the end's tap cell went from 0.846 to 1.828 mV (VDD) and from
0.848 to 1.890 mV (VSS). A buffer over a stack still draws through the stack's 20 ohm, and a cell
at a rail end draws through the whole stub. The moves cost the tree 14 ps of skew and 16 ps of
insertion at SS, and hold at FF missed by 1.0 ps on an input path (``req1_dir``). The routing
barely changed.

Halving the strap pitch lowered the whole map, and every former spot with it: the worst fell by
0.74 mV on VDD and 0.62 mV on VSS (40% and 33%), and the flat estimate by 0.11% to 0.13% of the
supply. The worst now sits at the top edge of the channel beside ``g_way[1].u_key``, at the buffer
that drives the macro's clock, and a group of four buffers around ``clkbuf_0_clk`` (BUFx16f, 32.3
uW) at (88.5, 29.5) um still stands 34% to 39% over a window whose level is now low. Timing gained,
but the clock tree came out with 39.1 ps of skew against the bound of 40 ps. The clock cells were
spread by the release's own step, so that change comes from a different placement around the new
stacks, and we have not traced it. The price is in the routing: the new straps and stacks take
10.3% of M5's global-route resource and about 4% of M3's and M4's, the first global route left 640
more edges short of tracks (2,683 against 2,043), and 12 edges stay over after repair, against 10.
The detailed router still finished with no violation and with 0.45% less wire.

Maps
----

Each map is coloured from its own lowest to its highest drop, so colours do not compare between
maps. The cross marks the worst node and the rings the five strongest peaks.

.. list-table::
   :header-rows: 1

   * - Build
     - VDD
     - VSS
   * - Base (release layout)
     - ``images/r18_bank_ir_vdd_before.png``
     - ``images/r18_bank_ir_vss_before.png``
   * - ``BANK_IR_FIX=1``
     - ``images/r18_bank_ir_vdd_clock.png``
     - ``images/r18_bank_ir_vss_clock.png``
   * - ``BANK_IR_FIX=2``
     - ``images/r18_bank_ir_vdd_straps.png``
     - ``images/r18_bank_ir_vss_straps.png``

Recommendation
--------------

Neither fix should go into the next release. The bank's worst drop is 1.9 mV, a third of its
5.6 mV share, and the flat estimate stands at 2.0% against 3%, so no limit asks for either one.

* ``BANK_IR_FIX=1`` removes the spots but not the worst drop, fails hold at FF by 1.0 ps, and
  uses up the tree's skew bound. It is not worth keeping beyond this record.
* ``BANK_IR_FIX=2`` is the fix that works (0.6 to 0.7 mV off the bank's worst), and it is the one
  to take if the virus power or the top's share of the drop grows. It costs a tenth of M5's
  tracks and a third more edges short of tracks in the first global route, in the channels that
  the write-back and the crossbar use, and it should only go in with a full sign-off of the bank
  and a skew check. A half pitch in the channels alone (not over the macros) would cost less
  and was not tried.

The switch stays in the flow, off by default, so that either trial can be rebuilt.

What was not checked
--------------------

* Only power, IR, slack and routing were run on the trial layouts. DRC, LVS, the grid check,
  the clock check and the rest of the sign-off were not, so neither trial layout is signed off.
* The clock skew and insertion are the flow's own report at SS, not the sign-off's clock check.
* The flat estimate was drawn with the release's top run, in which each bank draws its current at
  one node. That run does not see the bank's new layout, so the flat figures move only with the
  bank's own map.
* The estimate of the rail and stack resistances is ours, from the sign-off's layer values. The
  distances of the clock cells from their straps, the rail-end lengths and the drops of single
  instances quoted above were read from the final DEFs and the sign-off runs' voltage files with
  a few lines of Python that are not in the repository. The sign-off's IR analysis itself was not
  repeated or changed.
* Neither trial was tuned. A smaller slot, moving only the BUFx8 and larger buffers, or a half
  pitch only in the channels might keep more of the gain for less, but each needs its own build
  and sign-off run.
