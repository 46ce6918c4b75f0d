Runs
====

One row for each run that decided something. RTL freeze is declared at ``2be5ab2``. WNS and TNS are setup at SS with the flow's
constraints, hold is the worst hold slack at FF; figures before the clock tree use ideal
clocks. Each run's record is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or utilization
     - Record
   * - r01
     - ``095e1e9``
     - ``ctc_bank``
     - detailed placement
     - +38
     - 0
     - not run
     - 3 edges (estimate)
     - not run
     - 56.5%
     - ``r01_first_placement.rst``
   * - r01
     - uncommitted trial floorplan
     - ``fernbird_ctc``, 8 banks
     - detailed placement
     - not timed (no bank view)
     - 
     - not run
     - not run
     - not run
     - 58,810 instances
     - ``r01_first_placement.rst``
   * - r04g
     - ``fc67007``
     - ``ctc_bank``
     - GDS, views, whole sign-off
     - +48.9 (sign-off +50.2)
     - 0
     - +5.8 (sign-off +5.3)
     - 3 edges by 1 track
     - 0
     - 58.2%, 12,192 um2
     - ``r04_bank_route.rst``
   * - r02
     - working tree between ``427be72`` and the next bench commit
     - bench at 6, 7 and 8 banks
     - throughput runs
     - 
     - 
     - 
     - 
     - 
     - 2.000 lookups a cycle (shuffled), 1.954 (random banks) at six
     - ``r02_bank_count_throughput.rst``
   * - r03
     - working tree between ``d3c217e`` and ``427be72``
     - both levels
     - mutants
     - 
     - 
     - 
     - 
     - 
     - top 29 of 30 and 19 of 20, bank 29 of 30 and 19 of 20
     - ``r03_mutants.rst``
   * - r05b
     - RTL of ``d3c217e``, flow of ``3f66143``
     - ``fernbird_ctc``, 6 banks
     - detailed placement
     - -37.2
     - -148
     - not run
     - not run
     - not run
     - 38,600 cells
     - ``r05_top.rst``
   * - r05e
     - RTL of ``d3c217e``, flow of ``3f66143``
     - ``fernbird_ctc``, 6 banks
     - GDS, whole sign-off
     - +22.2 (sign-off +27.0)
     - 0
     - +10.4 (sign-off +10.1)
     - 21 edges over the derated capacity, none over the tracks
     - 0 router violations; DRC not finished
     - 59,482 cells, 138,088 um2
     - ``r05_top.rst``
   * - r06
     - routed bank r04g and top r05e
     - flat, both levels
     - own hierarchy checks
     - +19.6 flat
     - 0
     - +5.3 flat
     - 
     - 
     - insertion 561 ps, skew 81 ps at SS
     - ``r06_own_hierarchy_checks.rst``
   * - r07
     - working tree on ``34f096a``, variants of two depths
     - bench at six banks
     - throughput runs
     - 
     - 
     - 
     - 
     - 
     - random-bank lookups 1.962 (depth 8), 1.994 (12), 1.998 (16); sweep 1.949
     - ``r07_queue_depths.rst``
   * - r08a
     - working tree of ``2be5ab2`` with the grown outline
     - ``ctc_bank``
     - GDS, views
     - +57.8
     - 0
     - +6.4
     - 11 edges over the derated capacity, none short of tracks
     - 0 router violations
     - 56%, clock insertion 310 ps
     - ``r08_bank_rebuild.rst``
   * - r08c
     - ``18c6000``
     - ``ctc_bank``
     - GDS, views, whole sign-off
     - +52.3 (sign-off +67.2)
     - 0
     - +6.6 (sign-off +3.8)
     - 11 edges over the derated capacity, none short of tracks
     - 0 (sign-off DRC 0, stock markers 22,585)
     - 55.0%, 12,481 um2 of cells and macros
     - ``r08_bank_rebuild.rst``
   * - r09a
     - working tree of ``2be5ab2``
     - ``fernbird_ctc``, 6 banks
     - GDS
     - +35.8
     - 0
     - +9.4
     - 39 edges over the derated capacity, none short of tracks
     - 0 router violations
     - 64,173 cells
     - ``r09_top_rebuild.rst``
   * - r09b
     - ``18c6000``
     - ``fernbird_ctc``, 6 banks
     - GDS, sign-off without DRC
     - +47.2 (sign-off +51.2)
     - 0
     - +9.1 (sign-off +9.0)
     - 27 edges over the derated capacity, none short of tracks
     - 0 router violations; sign-off DRC not run
     - 69,096 cells; IR 2.59% (fails 1.6%)
     - ``r09_top_rebuild.rst``
   * - r10
     - ``efdc2ff``
     - ``fernbird_ctc``, 6 banks
     - GDS, views, sign-off without DRC (28 checks passed)
     - +23.5 (sign-off +29.7; flat +32.2)
     - 0
     - +9.7 (sign-off +9.3; flat +6.1)
     - 42 edges over the derated capacity, none short of tracks
     - 0 router violations; sign-off DRC passes (run alone, r11)
     - 65,984 cells; IR 1.34% at virus power, flat 2.03% at 1.25 times
     - ``r10_top_ir.rst``, ``r11_top_drc.rst``
   * - r12 (trials a to g)
     - working tree of ``d9b49b3``
     - ``ctc_bank``
     - GDS and views each; sign-off slack, electrical and clocks on c
     - +14.7 to +19.2 (test input to ``scan_out``)
     - 0
     - -1.7 to +7.2
     - 4 to 7 edges over the derated capacity, none short of tracks
     - 0 router violations
     - insertion 193.6 to 231.6 ps at SS
     - ``r12_clock_and_scan_out.rst``
   * - r12
     - ``30ed450``
     - ``ctc_bank``
     - GDS, views, whole sign-off (SIGNOFF PASS, 27 checks)
     - +17.3 (sign-off +52.8)
     - 0
     - +1.5 (sign-off +2.2)
     - 5 edges over the derated capacity, none short of tracks
     - 0 (sign-off DRC passes)
     - 55%, 31,972 cells; insertion 193.6 ps at SS
     - ``r12_clock_and_scan_out.rst``
   * - r12 (trials 1 to 3)
     - working tree of ``d9b49b3``
     - ``fernbird_ctc``, 6 banks
     - global route
     - +11.8 to +52.3
     - 0
     - +8.9 to +11.0
     - 3 to 15 edges over the derated capacity after repair, none short of tracks
     - not run
     - top registers at 475.7 to 608.6 ps at SS
     - ``r12_clock_and_scan_out.rst``
   * - r12, first top
     - ``fcb3a1d``
     - ``fernbird_ctc``, 6 banks
     - GDS, sign-off stopped after electrical failed (one pin 324 ps at 320)
     - +73.4
     - 0
     - +10.9
     - 1 edge, 1 track over the derated capacity
     - 0 router violations
     - 63,028 cells
     - ``r12_clock_and_scan_out.rst``
   * - r12, final top
     - ``ccbc6a2``
     - ``fernbird_ctc``, 6 banks
     - GDS; sign-off ended by a machine stop after 20 checks had passed (electrical, slack and ir among them)
     - +80.9 (sign-off electrical and slack: +90.2)
     - 0
     - +11.1 (sign-off +10.9)
     - 1 edge, 1 track over the derated capacity
     - 0 router violations
     - 61,595 cells
     - ``r12_clock_and_scan_out.rst``
   * - r13 (trials A, B)
     - working tree of ``ccbc6a2``
     - ``fernbird_ctc``, 6 banks
     - GDS each
     - +68.1, +12.1
     - 0
     - +9.6, +11.3
     - A none; B 3 edges, 3 tracks over the derated capacity
     - 0 router violations
     - top registers at 425.7 to 454.0 ps (A), 383.3 to 410.9 ps (B) at SS
     - ``r13_top_density.rst``
   * - r13
     - ``fd3018a``
     - ``fernbird_ctc``, 6 banks
     - GDS, views, whole sign-off (SIGNOFF PASS, 29 checks)
     - +68.1 (sign-off +80.3; flat +53.1)
     - 0
     - +9.6 (sign-off +9.5; flat +6.1)
     - none over the derated capacity
     - 0 router violations; sign-off DRC passes
     - 60,593 cells; IR 1.35% at virus power, flat 2.01% at 1.25 times
     - ``r13_top_density.rst``
   * - r14
     - layouts and whole sign-off runs of ``8f55f3d``; maps by ``1425725``
     - both levels and flat
     - IR maps and peak tables (``make ir-maps``)
     - 
     - 
     - 
     - 
     - 
     - IR 0.27% bank, 1.35% top at virus power, flat 2.01% at 1.25 times (estimate); no spot worth a fix
     - ``r14_ir_maps.rst``
   * - r15
     - ``a44a9f5`` on r12 and r13
     - hand-off folder, both levels
     - views and the integrator's trial from a clean clone
     - trial +80.3 at SS (sign-off +80.3, every slack within 0.003 ps)
     - 
     - +9.5 (sign-off +9.5)
     - 
     - 
     - 26 files in the manifest
     - ``r15_handoff_trial.rst``
   * - r16
     - ``8ee288f``
     - final netlists of r13 (top) and r12 (bank) together
     - power-virus activity (SAIF) of the judged window, RTL and netlists to BENCH PASS
     - 
     - 
     - 
     - 
     - 
     - 1.995 lookups a cycle, slots 79.0% busy (banks 76.5% to 81.4%), the same on RTL and netlists; 203,464 of the top's pins annotated
     - ``r16_virus_activity.rst``
   * - r17
     - ``28d1b25`` (records ``b949388``)
     - both levels, 6 banks, clean clone
     - ``make signoff --record``, GDS and views, whole sign-off at both levels (SIGNOFF PASS, 28 and 29 checks), every own check; release runs
     - bank +52.8, top +80.3 (sign-off); flat +53.1
     - 0
     - bank +2.2, top +9.5 (sign-off); flat +6.1
     - none over the derated capacity
     - 0 router violations; sign-off DRC passes on its windows
     - layouts equal r12 and r13; IR 1.343% top at virus power, flat 2.011% at 1.25 times; 1.995 lookups a cycle on random flows
     - ``r17_release.rst``
   * - r18 (trials 1, 2)
     - base and trial 1 ``c08e0e4``, trial 2 ``30f75d7``
     - ``ctc_bank``
     - GDS, views; sign-off power, IR, slack and routing on each
     - base +17.3, trial 1 +16.0, trial 2 +20.2 (sign-off +52.8, +64.6, +63.6)
     - 0
     - +1.5, -1.3, +6.2 (sign-off +2.2, -1.0 fails, +5.8)
     - 10, 10, 12 edges over after repair, none short of tracks
     - 0 router violations
     - IR 1.898, 1.890, 1.276 mV (worst rail); neither fix for the release
     - ``r18_bank_ir_trial.rst``
   * - r19
     - ``c0f671c`` (check ``d5ee403``)
     - both levels, 6 banks, rebuilt from RTL
     - GDS with each cell defined once, the hand-off GDS check and its bad cases, sign-off LVS of the top
     - +68.1 (flow, as r17)
     - 0
     - +9.6 (flow, as r17)
     - as r17
     - sign-off DRC not run
     - DEFs and netlists equal r17's; GDS 282 structures, standard cells as the kit's
     - ``r19_handoff_gds.rst``
   * - r20a to r20c
     - ``0f2ecbf`` (r20a and r20c as trials of its density)
     - ``fernbird_ctc8``, 8 banks
     - r20b routed to GDS and views; r20a routed; r20c global route
     - r20b +35.9 routed (+34.4 at global route); r20a +42.3 routed
     - 0
     - r20b +8.8; r20a +7.0
     - r20b 1 edge one track over; r20a 35; r20c 12
     - 0 router violations
     - 74,514 cells, 16.1% SLVT; no spine stage, latency 14
     - ``r20_derivative_layout.rst``
   * - r21
     - ``dca82a3``, ``d295251``
     - ``fernbird_ctc``, 8 banks (``fernbird_ctc8``)
     - sign-off lock, design, bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 2.000 lookups a cycle, slots 62.5% busy, latency 14; mutants 28 of 30 and 20 of 20
     - ``r21_derivative_function.rst``
   * - r22
     - ``bd5272d``
     - ``ctc_bank``, ``fernbird_ctc`` and ``fernbird_ctc8``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--record``: all three levels to GDS, sign-off at each, every own check
     - bank +52.8, top +80.3, derivative +36.0
     - 0
     - bank +2.2, top +9.5, derivative +8.2
     - as r17 and r20b
     - sign-off DRC on samples, no violation
     - SIGNOFF PASS at all three levels, all 20 own-check steps passed; layouts equal r17's and r20b's
     - ``r22_release11_record.rst``
   * - r23
     - ``1ab0731``
     - ``ctc_bank``, ``fernbird_ctc`` and ``fernbird_ctc8``, clean clone
     - ``make signoff-build`` then ``make signoff-release``: release run at each level
     - bank +52.8, top +80.3, derivative +36.0
     - 0
     - bank +2.2, top +9.5, derivative +8.2
     - as r22
     - sign-off DRC on samples, no violation
     - release 1.1: SIGNOFF PASS at all three levels with ``--release``; layouts equal r22's byte for byte
     - ``r23_release11.rst``
   * - r24
     - ``985faa9``
     - ``ctc_bank``, ``fernbird_ctc`` and ``fernbird_ctc8``, clean clone
     - ``make signoff SIGNOFF_FLAGS=--record``: all three levels to GDS with spares and ``REVISION``, sign-off at each, every own check
     - bank +59.1, top +77.9, derivative +39.6
     - 0
     - bank +4.8, top +10.1, derivative +8.4
     - as r22
     - sign-off DRC on samples, no violation
     - SIGNOFF PASS at all three levels, all 35 steps passed; an attempt at ``ae516e2`` failed the derivative's port buffers
     - ``r24_release12_record.rst``
   * - r26
     - ``2b416b6``, ``3412899``
     - ``ctc_bank_eco1``, on release 1.2's routed bank
     - ``eco1`` in metal alone: 245 nets rerouted, database, GDS and views; sign-off frozen, lock, design, equiv, rtl, slack, routing, LVS and DRC
     - sign-off +59.0 (release +59.1)
     - 0
     - sign-off +4.4 (release +4.8)
     - no global route of held nets
     - 0 router violations; sign-off routing, LVS and DRC (50 windows) clean
     - 0 cells changed, +969 um of wire (0.3%), 544 of 650 spare gates free
     - ``r26_eco1_layout.rst``
   * - r26
     - ``2b416b6``, ``3412899``
     - ``fernbird_ctc_eco1`` and ``fernbird_ctc8_eco1``, on release 1.2's routed tops
     - metal revision (``REVISION`` 0x0101) and the bank ECO's GDS and views; sign-off frozen, lock, design, equiv, rtl and slack
     - sign-off +77.9 and +39.4 (release +77.9 and +38.7)
     - 0
     - sign-off +10.1 and +8.4 (release +10.1 and +8.4)
     - as release 1.2
     - 0 router violations; sign-off routing and LVS clean
     - 0 cells changed, 2 nets rerouted at each top
     - ``r26_eco1_layout.rst``
   * - r27
     - ``8584376`` to ``5bf4828``
     - ``ctc_bank``, ``fernbird_ctc``, ``fernbird_ctc8``
     - trial layouts of release 1.3's sources to GDS; sign-off slack alone; window-depth and bench trials
     - bank +62.6, top +77.8, derivative +43.3 (sign-off slack)
     - 0
     - bank +6.2, top +8.5, derivative +8.5
     - not read
     - not run
     - top 30,175 cells after synthesis, 15,307 registers (+2,500 for the issue windows)
     - ``r27_release13_trials.rst``
   * - r28
     - ``97ade05``
     - ``ctc_bank``, ``fernbird_ctc``, ``fernbird_ctc8``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: all three levels to GDS, sign-off at each, every own check
     - bank +62.6, top +77.8, derivative +43.3
     - 0
     - bank +6.2, top +8.5, derivative +8.5
     - as r27
     - sign-off DRC on samples, no violation
     - SIGNOFF PASS at all three levels, all 35 steps passed
     - ``r28_release13_record.rst``
   * - r29
     - ``7cdf344`` (layouts), ``1298f3d`` to ``fb00772`` (bench)
     - ``fernbird_ctc``, ``fernbird_ctc8``
     - trial layouts of the sixteen-entry windows to GDS in the working build (flow's final report); window-depth bench trials at 15% new flows
     - top +66.7, derivative +16.6 (flow)
     - 0
     - top +9.8, derivative +10.8 (flow)
     - not read
     - 0 route violations
     - top 19,515 registers after synthesis (15,307 before), 79% and 78% utilization
     - ``r29_release14_trials.rst``
   * - r30
     - ``fb00772``
     - ``ctc_bank``, ``fernbird_ctc``, ``fernbird_ctc8``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: all three levels to GDS, sign-off at each, every own check
     - bank +62.6, top +63.5, derivative +34.8
     - 0
     - bank +6.2, top +9.7, derivative +9.0
     - as r29
     - sign-off DRC on samples, no violation
     - SIGNOFF PASS at all three levels, all 35 steps passed
     - ``r30_release14_record.rst``
   * - r31
     - ``c8f0b09`` (bench), ``b9fcc93`` (RTL)
     - ``ctc_bank`` scheduler, bench at 6, 7 and 8 banks
     - scheduler trials in bench builds only: the AGE's yield to a backlog of lookups, its patience and the expire queue's depth, on new flows that end in expiries, the sweep and the virus window
     - not run
     - not run
     - not run
     - not run
     - not run
     - six banks at 15%: 1.932 to 1.952 lookups a cycle before, 1.995 to 2.000 after; virus window 256 scanner steps, 79.2% busy, as before
     - ``r31_release15_trials.rst``
   * - r32
     - ``b9fcc93``
     - ``ctc_bank``, ``fernbird_ctc``, ``fernbird_ctc8``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone: all three levels to GDS, sign-off at each, every own check
     - bank +58.1, top +80.4, derivative +12.4
     - 0
     - bank +5.5, top +6.8, derivative +7.7
     - not read
     - sign-off DRC on samples, no violation
     - SIGNOFF PASS at all three levels; 34 of 35 steps passed, the derivative's flat timing failed at SS by 16.9 ps
     - ``r32_release15_record.rst``
   * - r33
     - ``ed66bb7``
     - ``fernbird_ctc8``
     - the derivative laid out again from its global route with 40 ps of repair margin on extracted wires, then ``make signoff-derivative SIGNOFF_FLAGS=--record`` in r32's build
     - derivative +44.0 (sign-off), flat +4.9
     - 0
     - derivative +6.5
     - not read
     - sign-off DRC on samples, no violation
     - SIGNOFF PASS; all 35 steps of the summary passed
     - ``r33_release15_top8.rst``
   * - r34
     - ``363bb1a``
     - ``fernbird_ctc`` bench
     - bench builds only: the ring reset run from a power-up state of all ones, on the present RTL and with the ring node's request left out of the ring reset
     - not run
     - not run
     - not run
     - not run
     - not run
     - present RTL: BENCH PASS; without the clear: no ring answer to the first request after power-up, BENCH FAIL
     - ``r34_ring_request_reset.rst``
