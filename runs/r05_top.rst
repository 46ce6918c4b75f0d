Top level from placement to a routed database
==============================================

Runs r05a to r05g took ``fernbird_ctc`` at six banks from the trial placement through scan,
the clock tree, routing, fill and GDS, with the bank's routed views (r04g) in place of the
placeholder. All runs used the RTL of the working tree as it stood at 19:20, with the
uncommitted timing fixes in ``ctc_front``, ``ctc_hash``, ``ctc_req_xbar``, ``ctc_ft_link``,
``ctc_rsp_xbar`` and ``ctc_ager``. The flow's figures come from the layout tool's own
timing, setup at SS and hold at FF with 5% OCV; those marked sign-off are the command's.
Before the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells and area
   * - r05a
     - detailed placement
     - -293.0
     - -4,497
     - not run
     - not run
     - not run
     - 136,344 um2
   * - r05b
     - clock tree
     - -72.9 placed; -363.7 after the tree (flow artefact, see below)
     - -309 placed; -32,905
     - +8.2
     - not run
     - not run
     - 44,649 cells
   * - r05c
     - clock tree
     - -37.2 placed
     - -148 placed; -26 after the tree
     - +5.8
     - not run
     - not run
     - 41,902 cells
   * - r05d
     - GDS, quick sign-off
     - +42.6 (sign-off +52.4)
     - 0
     - -1.5 (sign-off -62)
     - 41 edges over the derated capacity, none over the tracks
     - 0
     - 57,525 cells, 137,934 um2
   * - r05e
     - GDS
     - +22.2
     - 0
     - -2.0
     - 21 edges over the derated capacity, none over the tracks
     - 0
     - 58,709 cells, 138,045 um2
   * - r05f
     - GDS, whole sign-off (drc unfinished)
     - +22.2 (sign-off +27.0)
     - 0
     - +10.4 (sign-off +10.1)
     - 21 edges over the derated capacity, none over the tracks
     - 0
     - 59,482 cells, 138,088 um2

Synthesis gave 24,329 cells and 11,533 registers (76,451 um2). r05a and r05b had the test
inputs' multicycles in the flow constraints, and r05c on also the bound into the ring
described below, for which the top was synthesized and placed again.

Placement (r05a to r05c)
----------------------

The scan flops are swapped after the floorplan and stitched after global placement by
``flow/fernbird_ctc/scan_stitch.tcl``, a top version of the bank's script. The top's chains
take ``scan_in[192]`` to ``scan_in[247]``: 55 chains of 207 or 208 ``clk`` flops and one of 90
``ring_clk`` flops, never mixed, none ending on a synchronizer. The scan-enable tree's widest
net drives 47 pins.

In r05a the pin placer had put the top's scan pins before the chains existed, so a chain in
the west end of the spine had its ``scan_out`` 440 um away, and twelve scan ports led the
list::

  -293.0  7  u_front0.port_key[9]$_DFF_P_/QN   scan_out[246]
  -132.5  4  scan_in[245]                      u_front0.port_key[6]$_DFF_P_/SI

The stitch now moves each pair of scan pins to the north edge above the middle of its
chain's strip. In r05b the placed WNS was -72.9 ps (``ft_out_valid``), and in r05c, after
synthesis and placement again, -37.2 ps, within the 50 ps aim. The worst paths of r05c,
which the repair after the clock tree closed, are these:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Depth
     - Arrival (ps)
     - Slack (ps)
     - Cause
   * - ``u_req_xbar.mid_request[294]``
     - ``g_bank[2]`` and ``g_bank[5]`` ``req1_key[52]``
     - 10
     - 850
     - -37.2
     - one register feeds both east banks across 300 um of spine, nine repeaters
   * - ``u_reset_sync.stable``
     - ``ft_out_valid``
     - 6
     - 493
     - -25.6
     - the reset-gated valid crosses the spine from the reset synchronizer to the east edge
   * - ``u_ft_link.fill_ctx[70]``
     - ``g_bank[0].u_bank/fill_ctx[70]``
     - 11
     - 850
     - -20.5
     - fills leave the east end and reach the west bank in one cycle

All three are wire, not logic. The RTL can take them out with a copy of the spine
register for each bank column, a reset synchronizer output (or a copy of it) at each edge
that gates a valid, and a transport stage for fills to the west banks.

Clock tree (r05b to r05d)
-----------------------

The bank clock pins come off the clock net before the tree is built, so the tree builder
balances only the top's registers. ``flow/fernbird_ctc/block_clock_feed.tcl`` then feeds each
bank pin from a driver in front of it, puts delay buffers in front of the early drivers, and
sets the common offset so that the top's registers clock the bank's mean internal latency
(264 ps at SS) after the bank pins. Where the pins cannot be made early enough, the delay goes
in front of the register tree instead.

In r05b one trunk buffer drove all six drivers over 376 um, and the pins were evened out
with delay buffers right in front of them, where each step was about 60 ps and overshot.
The pins arrived at 375 ps, and the top's registers were pushed to 648 ps, over the 600 ps
limit. In r05c the steps went in front of the drivers (about 30 ps each), which left the
pins at 365 ps and the registers at 622 ps. The trunk is now two buffers, one for each half
of the spine. In r05d the pins arrived at 292 to 319 ps and the registers at 569 ps.

r05b also showed -364 ps from ``scan_en`` into the ring's clock gates. In the flow the
test inputs get the shift period by a multicycle, but the bound between ``clk`` and
``ring_clk`` outranks a multicycle, so the flow constraints now bound those paths by the
shift period as well. The sign-off modes hold these inputs by case analysis and never see
either exception.

.. list-table:: Clock arrivals in r05d after extraction (ps, midway between early and late)
   :header-rows: 1

   * - Corner
     - Top registers
     - Bank pins
     - Bank registers (pin plus the bank's own latency)
     - Through the hierarchy
   * - SS
     - 495 to 529, mean 517
     - 248 to 296
     - 490 to 577
     - skew 87, insertion 577
   * - FF
     - 271 to 289, mean 280
     - 143 to 157
     - 269 to 317
     - skew 48, insertion 317

These hierarchy figures add the bank's own report (SS 243 to 281, FF 127 to 160) to the pin
arrivals. They are an estimate: flat timing across the hierarchy has not been run.

Routing (r05d to r05f)
----------------------

Global route ended with 41 gcell edges over the derated capacity (the platform's 25%
adjustment) and none over the real tracks, from 60,501 at the first pass. The detailed
router took 3,182 violations to 0 in seven passes, so the spine routes, though the
review's aim of no overflow at global route is not met to the letter. The congestion map
(``make top-congestion-map``, ``grt_congestion.png`` in the top's reports folder) shows the
banks solid, since they block M1 to M6, and three warm patches in the spine, at about 170 to
200 um and 290 to 340 um from the west edge and at the east mouth. r05e and r05f ended with 21 edges
over the derated capacity and none over the tracks.

The hold repair added 10,665 buffers and delay cells (4,540 after the tree, 6,125 at
global route), which is where most of the growth from 38,600 to 57,500 cells went. About
half sit on scan-in pins and a third on bank outputs and port inputs.

Quick sign-off of r05d (``--only slack,electrical``) passed electrical and failed hold::

  fail hold/func/SS: -0.062346 ns, g_bank[5].u_bank/ob_ctx[193] to u_ft_link...value[193]/D; 738 of 28024 endpoints miss
  fail output_hold/func/FF: -3.3e-05 ns, g_bank[0].u_bank/scan_out[30] to scan_out[30]

The sign-off saw the bank pins 90 ps earlier than the flow. Its parasitics reader had
dropped the two trunk nets, whose names were those of the trunk buffers (``STA-1652 pin
block_clock_trunk_east:20 not found``), so the trunk was timed without its wire. The nets
are now named apart from every cell. The flow had also missed hold at FF by 1.5 ps on
``scan_in[231]``, and the hold margin went from 5 to 8 ps. Both changes are in r05e.

Final layout (r05e, r05f)
-------------------------

With the margin at 8 ps the extracted top of r05e still missed hold at FF by 2.0 ps on the
same scan input, so the routed top now gets up to two rounds of the router's own repair on
extracted wires after the detailed route. The first round added 761 hold cells and was
kept, with setup slack at 23.0 ps and hold slack at 10.4 ps; the second changed nothing.

.. list-table:: Flow figures of the final layout, extracted
   :header-rows: 1

   * - Figure
     - r05d
     - r05f
   * - Setup WNS at SS
     - +42.6 ps
     - +22.2 ps
   * - Hold WNS at FF
     - -1.5 ps
     - +10.4 ps
   * - Clock at the top's registers, SS
     - 495 to 529 ps, skew 34.3 ps
     - 493 to 528 ps, skew 34.3 ps
   * - Clock at the top's registers, FF
     - 271 to 289 ps, skew 18.4 ps
     - 271 to 288 ps, skew 17.7 ps
   * - Bank clock pins, SS and FF
     - 248 to 296, 143 to 157 ps
     - 246 to 297, 143 to 159 ps
   * - Through the hierarchy, SS (estimate)
     - skew 87 ps, insertion 577 ps
     - skew 89 ps, insertion 578 ps
   * - Through the hierarchy, FF (estimate)
     - skew 48 ps, insertion 317 ps
     - skew 48 ps, insertion 319 ps
   * - Router violations
     - 0
     - 0
   * - Cells (logic), fill and taps
     - 57,525 and 166,883
     - 59,482 and 167,712
   * - Vt shares (L, R, SL)
     - 7.4%, 79.9%, 12.6%
     - 6.3%, 81.5%, 12.2%

The GDS has the bank's GDS merged in, and the bump feed points that the grid script writes
are the sign-off's supply sources.

Checks of the flow
------------------

The scan-enable check after placement was run on the floorplan's database, where the port
drives every enable pin itself, and failed as it should (``FLW-0949 A net of the scan enable
tree drives 11530 pins``). The stitch failed on a clock without chains (``FLW-0944``) and on
too few chains for the clock's flops (``FLW-0945``) before it passed with the flow's
settings.

Whole sign-off of r05f
----------------------

``signoff run signoff/fernbird_ctc.toml --out build/signoff/fernbird_ctc_full -j 8`` ran on
r05f with the bump feed points as the supply sources (336 for each net). Its lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 63 of 63: setup +27.0 ps at SS (func, mbist), hold +10.1 ps at FF
   * - clocks, electrical, sdc, exceptions, corners, parasitics
     - pass
   * - placement, grid, macros, routing, lvs
     - pass
   * - power, ir
     - pass, drop 0.85% on VDD and 0.76% on VSS against the top's 1.6% (the banks' power
       comes from their view alone, so both are estimates)
   * - size, structure, design, equiv, rtl, bench, coverage, mutants
     - pass
   * - constrained
     - fail: 204 unconstrained endpoints in every mode
   * - crossings
     - fail: 204 unlisted crossings in func and mbist
   * - gatesim
     - fail, 0 of 24: ``ctc_bank_out.sv:253`` outbound queue overflow assertion from every
       start state (random and all ones), in every test

The constrained and crossings failures are one cause. Each bank ties ``ob_ctx[191:175]`` low,
its timing view has no arc to those pins, and the top's outbound buffers register them, so
their 204 flops read as unconstrained and fed from an asynchronous source. The flow
constraints now state the value by case analysis on those 102 bank pins, and a timing
session on r05f then reported no unconstrained endpoint. This change came after r05f was
built, so the database predates it. A later run of the crossings check alone, with the new
constraints on the same layout, passed all 8 items. Its constrained and exceptions checks
were still timing when that run was stopped, so the sign-off has not yet confirmed them. The gatesim failure lies in the bank's
RTL and the testbench, not in the layout.

Also after r05f, the call of the router's own repair moved from the route hook into the make
include of the top's tool options, with the same arguments. The next ``make top-final``
rebuilds the top from synthesis with both changes.

Not run or not finished: drc, whose 377 windows had reached 217 after 62 minutes when the
run was stopped, with about 1,500 markers in each finished window (most ``V5.M6.AUX.2``,
``V7.M8.AUX.2`` and ``V4.M5.AUX.2``), not yet compared with a stock block's classes; goals,
levels and record, which come after it; flat timing across the hierarchy; and the
scan shift simulation through the top's chains.

