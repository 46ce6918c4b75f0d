Top rebuilt on the grown bank
=============================

The top follows the bank's outline (``r08_bank_rebuild.rst``), so the die grew from 564.1 x
327.8 um to 587.1 x 338.6 um, and the top's RTL took the east buffer of 7 (``r07``). The bank
clock pins are now fed early by the new bank's mean insertion of 195 ps at SS, in place of 264.
Every top stage now reruns on its inputs' content, and a whole run from synthesis to GDS took
about 6 minutes on 8 threads. r09b is the layout of commit ``18c6000``; r09a and r09c ran on the
same RTL and bank from the working tree before it, with only the settings named below changed,
r09c in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at SS (ps)
     - Hold at FF (ps)
     - Global-route overflow
     - Router violations
     - Cells
   * - r09a
     - as r05e, on the new bank
     - +35.8
     - +9.4
     - 39 edges over the derated capacity, none short of tracks
     - 0
     - 64,173
   * - r09b
     - r09a with two sites of padding each side of every cell in global placement
     - +47.2
     - +9.1
     - 27 edges over the derated capacity, none short of tracks
     - 0
     - 69,096
   * - r09c
     - r09b with soft strips of 2.16 um kept free of cells along both bank rows
     - +42.0
     - +10.6
     - 41 edges
     - 0
     - 65,172

The overflow sits in the first 20 um of the spine above the south row, over the east half of
each bank's pin row, where the outbound records' and fills' pins (about 660 a bank on every
second M5 track) turn onto M4 and M6. The congestion map shows the same blobs at every bank's
mouth and at the east buffer. The strips of r09c left those rows to the turns but pushed the
same cells a little further in, and the overflow grew; they were dropped. The padding of r09b
spreads the cells at the mouths and was kept. The remaining 27 edges each lack one track of the
25% that global routing holds back, and detailed routing closed with no violation, so the item
stays open in ``signoff/pending`` rather than blocking the run. A real cure needs fewer pins per
micron at the bank's east half, for example the record and fill buses split over two edges or
two layers, which is a change of the bank's boundary.

The first run's stage report read one path group's slack as the worst (751.8 ps, a reset
recovery path), which the flow's timing report showed was not; the report now takes the worst
over all groups.

Clock at SS from r09b's final report: the top's registers arrive at 475.6 to 500.9 ps, the six
bank clock pins at 283.5 to 317.1 ps, and the bank adds 173 to 207 ps inside, so its registers
lie at about 457 to 524 ps.
