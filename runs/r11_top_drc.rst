DRC markers at the top
======================

The first whole sign-off run of the top (r05e) was stopped with its DRC check at 217 of 377
windows, with about 1,500 markers a window. The deck was then run by hand on every one of the
377 window files that the sign-off command had cut from that GDS (the 160 it never reached
included), and on eight more windows of our own (inside a bank, a bank edge, a channel, both die
edges, a corner and the north edge). The deck is the same file at both levels. No marker that
touches a window breaks a rule outside the sign-off command's list of rules that stock blocks
break too, so the check should find no violation on that draw; the command itself has not
confirmed it.

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - Cause
   * - V7.M8.AUX.2, V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, V6.M7.AUX.2
     - 92,000, 45,000, 34,000, 17,000 and 9,500
     - The rule wants a cut exactly as wide as the metal above it, so every cut inside a wider strap
       is flagged, in stock grids too; on the horizontal M6 and M8 the deck tests the wrong edges, so
       even a router via on a minimum M6 wire is flagged, in the bank as well
   * - M1.S.2 (printed with a blank name), LIG.S.4-5, LIG.LISD.S.7, V0.S.1, V1.S.4
     - 14,500, 14,400, 414, 216 and 26
     - Inside the kit's cells: a lone TIEHIx1, SDFHx1 or DFFHQNx1 gives them on its own
   * - GATE.S.1
     - 1,065
     - A one-site filler between two logic cells: the filler's gate ends 0.5 nm short of theirs
   * - M4.S.5, M5.S.5, M4.S.3
     - 3,856, 730 and 112
     - Router wires, at the same rate per window as in the bank, which passed
   * - GCUT.AUX.1, M4.W.5 and a few others
     - 505, 128
     - All in the 0.6 um margin round a window, where a cut keeps only part of a cell or wire; none
       touches a window

Two grid changes would lower the via-rule counts (single cuts with minimum M3 and M4 in the M2 to
M5 stacks, and at most three rows of cuts from M7 to M8) but trade away via redundancy, so they
were not made. The final top (r10) has a denser M7 and wider M8 and M9 straps; the sign-off
command's drc check has not run on it, which ``signoff/pending`` records.

Sign-off DRC on the r10 layout
------------------------------

The sign-off command's drc check then ran alone on the r10 layout (commit ``d9b49b3``, the same
GDS files as the whole run of the other 28 checks), at 8 jobs in 4,273 s:

::

   PASS  drc          3 of 3 items passed, 4273 s
           note: the deck ran on 402 of the die's 2006 windows; --seed draws others
           note: 865509 markers lie in 16 rules that stock blocks break too, and are not judged

So every check of the sign-off command has run on the r10 top and passed. The layout was then
rebuilt (r12), and the whole run of r12 supersedes this one.
