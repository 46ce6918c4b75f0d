Top placement density and a global route with no overflow (r13)
================================================================

After r12 the top's global route left one gcell edge one track over the derated capacity (25%
of every layer held back), at (336.3, 137.9) um, 13 um above the middle south bank's edge. It
had free real tracks and detailed routing closed with no violation, but the specification's
design review (DR-10) asks for a global route with no overflow. This record gives the cause, the
two trials that followed, and the layout r13 built from the first. The bank is r12's, unchanged
(commit ``30ed450``), rebuilt from a clean build folder in this run at 8 threads with the same
figures to the last digit (setup +17.3 ps, hold +1.5 ps, 31,972 cells), and its whole sign-off
repeated (SIGNOFF PASS, setup +52.8 ps, hold +2.2 ps, as recorded for r12). Every top run here
used the flow's 8 threads, so each repeats exactly.

Cause
-----

The edge is horizontal, with 19 nets against a capacity of 18. Read from r12's global-route
database, 13 of them are repeater nets of the top's long east-west routes (``load_slew`` and
``rebuffer`` cells about 30 to 70 um apart, all in the rows at y = 138 um), and the other six
are shorter nets of the logic there, most of them in ``u_ft_link``'s record buffer for bank 4,
which sits at that bank's mouth. Cell area per
10 x 4 um bin across the spine showed why the rows are full there: the cluster from x = 290 to
360 um stood at 35 to 52% of each bin (52% at the edge), while the spine east of it, from
x = 360 to 460 um, stood at 1 to 8%. The placer packs each cluster to its target density (0.40)
and leaves the rest of the spine empty, so the wires that pass a cluster share its rows with the
cluster's own nets.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against r12
     - Global route over derated capacity
     - Setup at SS, final (ps)
     - Hold at FF, final (ps)
     - Top registers at SS (ps)
     - Bank clock pins at SS (ps)
   * - r12
     - 
     - 1 edge, 1 track
     - +80.9
     - +11.1
     - 375.5 to 401.8
     - 200.2 to 226.1
   * - A
     - target density 0.35
     - none
     - +68.1
     - +9.6
     - 425.7 to 454.0
     - 248.2 to 274.7
   * - B
     - as A, the block clock feed takes back a step that leaves it further off
     - 3 edges, 3 tracks
     - +12.1
     - +11.3
     - 383.3 to 410.9
     - 200.8 to 227.5

A spread the clusters: the tightest global-route area fell from 92% to 89% of what detailed
routing can fill, and global route ended with no edge over after repair (8 edges over after
the first route's last iteration, none after the repair's incremental passes). Its clock tree came
out 50 ps later at SS. The block clock feed (``flow/fernbird_ctc/block_clock_feed.tcl``), which
balances the bank pins against the top's registers in steps of one delay buffer, stood 13.0 ps
off (its bound is 12 ps), delayed the trunk by one buffer (about 55 ps, since that buffer drives
both trunk buffers), overshot to -61.9 ps, and then delayed the register tree twice, ending
1.8 ps off with everything 50 ps later than r12. The hierarchy's insertion stays inside the
specification's 600 ps (flat figures below).

B took such an overshooting step back and stopped at 13.0 ps off, which brought the tree back
to r12's latency. From there on the layout differed: global route left 3 edges over at
(295.3, 209.8) um, beside the clock port where the trunk's delay buffers stand, and the worst
setup path (+12.1 ps) ran from a bank's ``scan_out`` through four hold buffers to the top's
``scan_out`` port. B was not taken; its change is not committed.

r13 is A, committed as the density change alone (``flow/fernbird_ctc/config.mk``).

Final layout
------------

Top (flow's final report, r13): setup +68.1 ps, hold +9.6 ps at FF, the top's registers at
425.7 to 454.0 ps at SS, bank clock pins at 248.2 to 274.7 ps at SS and 139.3 to 162.7 ps at FF,
60,593 cells, global route with no edge over the derated capacity (tightest area 89% at
(326.0, 134.5) um), router 0 violations. Congestion map: ``images/r13_top_grt_congestion.png``
(drawn by ``make top-congestion-map``, which routes the design again in its own session without
the flow's repair, so its own report lists edges over that the flow's route does not have; the
figures that count are the flow's).

Sign-off
--------

The sign-off command ran whole on r13 with ``--record`` at 12 jobs (5,386 s, the DRC deck
the last to report), with the bank's repeated whole run in its folder. Excerpt::

   PASS  electrical   19 of 19 items passed, 711 s
   PASS  corners      14 of 14 items passed, 730 s
   PASS  slack        63 of 63 items passed, 732 s
   PASS  crossings    8 of 8 items passed, 764 s
   PASS  power        4 of 4 items passed, 2351 s
           note: each ctc_bank counts with the 38.43 mW of its own run
   PASS  gatesim      24 of 24 items passed, 2427 s
   PASS  ir           2 of 2 items passed, 3072 s
   PASS  clocks       24 of 24 items passed, 3252 s
   PASS  routing      5 of 5 items passed, 3334 s
   PASS  mutants      2 of 2 items passed, 3857 s
   PASS  drc          3 of 3 items passed, 5386 s
           note: the deck ran on 402 of the die's 2006 windows; --seed draws others
           note: 870980 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fernbird_ctc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Recorded figures (``runs/signoff.csv``): setup +80.3 ps and hold +9.5 ps over every mode and
corner, 252.2 mW for the whole design at virus activity, 1,215,540 um of wire. IR drop at virus
power 1.35% on VDD and 1.33% on VSS (limit 1.6% at this level), maps
``images/r13_top_ir_vdd_signoff.png`` and ``images/r13_top_ir_vss_signoff.png`` (drawn by
``flow/scripts/ir_map.tcl`` from the run's voltage files, red at 1.6%); these are the top's
"before" maps for later hot-spot work, with the bank's in ``images/r12_bank_ir_*_signoff.png``.

The deck runs on a sample of windows. Further draws of the DRC check alone, each in a folder
of its own (``signoff run ... --only drc --seed N``), passed as well: the top with seed 2 on
another 402 of its 2,006 windows (3,744 s, 867,227 markers in the 16 stock rules not judged),
and the bank with seeds 2 and 3 on 50 of its 247 windows each (987 s and 1,364 s). The draws
may overlap, and no run covered every window.

Own checks (``make signoff-checks`` on r12 bank and r13 top), every step passing:

* flat timing at SS and FF in ``func``, ``mbist`` and ``shift``: setup +53.1 ps (``func`` at SS),
  hold +6.1 ps (``func`` and ``mbist`` at FF), no unannotated net;
* clock through the hierarchy: 455.0 ps of insertion and 44.8 ps of skew at SS over 63,945
  sinks (latest sink 486.4 ps on late arrival), 295.8 ps and 59.3 ps at FF;
* flat IR estimate at 1.25 times virus power: 2.013% on VDD, 1.996% on VSS (limit 3%);
* partition targets: bank utilization 54.9%, channels 7.992 um, SLVT 6.54% (bank), 12.64%
  (top), 8.01% (flat);
* four-state reset check, scan shift (32 bank chains, 248 chains with the banks), March C- with
  both levels' netlists: pass.
