Hand-off GDS with one definition of every cell (r19)
====================================================

The top's GDS of release 1.0 carries the shapes of every standard cell inside the banks twice.
The flow's last stage streams the routed top and then reads the kit's GDS of the three Vts and
the bank's GDS into it, and the reader adds each cell of a file to the cell of the same name
that it already holds. The bank's GDS holds its own copy of the 219 kit cells that it places, so
each of those got the kit's shapes and the bank's on top of them, coincident. Nine vias that the
bank's DEF and the top's DEF both name (``VIA_VIA12`` and others) were doubled the same way. The
SRAM cells were only referred to, in the bank's GDS as in the top's, and never defined.

The fix is a copy of the bank's GDS that the top's merge reads in place of the bank's own
(``flow/fernbird_ctc/bank_gds.py``, commits ``ad8f33e`` and ``c0f671c``). In it the kit's cells
are empty structures, the bank's vias carry the prefix ``ctc_bank_`` and the SRAMs are empty
structures. The copy is written without time stamps, so rebuilding the bank does not change it
unless its layout changes. The hand-off GDS check was extended at ``d5ee403`` to hold every cell
to the file that should define it.

Run
---

The release's level folders were copied into a build folder of their own and the flow was run
with four threads. ``rtl/ctc_pkg.sv`` has changed since the release (the top's scan chain count
is now a formula that gives 56 at six banks), so the content stamps sent both levels back to
synthesis::

   cp -a RELEASE/ctc_bank RELEASE/fernbird_ctc build/
   make bank-final bank-views SYNTH_THREADS=4 PNR_THREADS=4
   make top-final TOP_THREADS=4 SYNTH_THREADS=4 PNR_THREADS=4
   make handoff-gds-check handoff-gds-bad-case TOP_THREADS=4 SYNTH_THREADS=4 PNR_THREADS=4

The bank took 3.2 minutes from RTL to its views and the top 5.5 minutes from RTL to GDS, and the
final stage ran once more (1.2 minutes) after ``c0f671c``. Both levels came out as the release
built them:

.. list-table::
   :header-rows: 1

   * - File
     - Release and r19 (SHA-256, first 16 digits)
   * - ``ctc_bank.def``
     - ``7b1cc6a72704b356``, the same
   * - ``ctc_bank.v`` (final)
     - ``bab6b9f1478619bc``, the same
   * - ``fernbird_ctc.def``
     - ``0ea1783d0d69ebca``, the same
   * - ``fernbird_ctc.v`` (final)
     - ``374da0e3a07efa0f``, the same
   * - ``fernbird_ctc.spef``, ``.sdc`` (flow)
     - ``a049a7000fe3b8c8``, ``537df5fede3adc96``, the same
   * - Both synthesized netlists
     - the same
   * - ``ctc_bank.gds``
     - differs in 1,410 bytes, the time stamps of its library and structure records
   * - ``fernbird_ctc.gds``
     - differs, as intended (146,807,088 bytes before, 148,397,492 after)

The top's GDS grew because each of the bank's 397,946 via placements now names a longer cell.
The flow's final report is the release's: setup +68.1 ps at SS, hold +9.6 ps at FF.

Before and after
----------------

Shapes of a cell's own, summed over its layers:

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.0
     - r19
     - Kit or bank GDS
   * - ``INVx1_ASAP7_75t_R``
     - 102
     - 51
     - 51
   * - ``BUFx2_ASAP7_75t_R``
     - 144
     - 72
     - 72
   * - ``SDFHx1_ASAP7_75t_R``
     - 596
     - 298
     - 298
   * - ``TAPCELL_ASAP7_75t_L``
     - 68
     - 34
     - 34
   * - ``DFFHQNx1_ASAP7_75t_R`` (top only)
     - 225
     - 225
     - 225
   * - ``VIA_VIA12`` (top) and ``ctc_bank_VIA_VIA12`` (bank)
     - 6, shared
     - 3 and 3
     - 3
   * - Structures in the file
     - 271, SRAMs undefined
     - 282, every cell once
     -

The check on the release's GDS and on r19's::

   271 structures, 0 defined more than once
   cells referred to but never defined: fakeram_256x128 fakeram_256x64
   247 standard cells compared with the kit's GDS, 219 differ
   24 leaf cells outside the kit, 9 holding a shape twice
   239 failures

   282 structures, 0 defined more than once
   cells referred to but never defined: none
   ctc_bank is placed 6 times
   ctc_bank holds 380804 shapes and 488563 cell instances (380804 and 488563 in its own GDS)
   247 standard cells compared with the kit's GDS, 0 differ
   33 leaf cells outside the kit, 0 holding a shape twice
   fakeram_256x128 is placed 24 times (4 in the bank's GDS)
   fakeram_256x64 is placed 12 times (2 in the bank's GDS)
   PASS every cell is defined once, the bank's as in its GDS and the standard cells as in the kit's

The release's 239 failures are the 219 standard cells, the nine shared vias under two rules
each, and the two SRAMs. Each bad copy that ``make handoff-gds-bad-case`` makes from r19's GDS
failed with the failure that it was made for::

   empty-bank: 1 failures, the first:
   FAIL ctc_bank: 0 shapes against 380804 in the bank's GDS, differing on layers 19/0 20/0 ...
   doubled-cells: 228 failures, the first:
   FAIL DECAPx10_ASAP7_75t_L: 310 shapes against 155 in the kit's GDS, differing on layers 1/0 ...
   twice-defined: 2 failures, the first:
   FAIL structure fakeram_256x64 is defined 2 times
   undefined-cell: 1 failures, the first:
   FAIL cell fakeram_256x128 is referred to but never defined

Two first tries of the check were wrong and changed. KLayout reads a second definition of a cell
without complaint when that definition is empty, so the structures are now counted in the file
itself. A rule that no leaf cell holds a shape twice failed on 57 of the kit's own cells, which
draw some shapes twice, so it covers only the cells outside the kit, and the kit's cells are held
to the kit's GDS alone.

Sign-off LVS
------------

The sign-off's LVS of the top ran on r19's GDS with the release's bank sign-off run beside it,
because the bank's own GDS must be the file that its run judged. The release's bank GDS was
copied back for that, which leaves the merge copy as it was, since the two bank files differ only
in their time stamps::

   signoff run signoff/fernbird_ctc.toml --only lvs --out build/signoff_lvs_top -j 4

   PASS  lvs          7 of 7 items passed, 702 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: ctc_bank

Its items held the GDS to the database (no wire, via or pin missing, no cell different), and
found no open, short, untapped well or missing port label. It traces the banks to their pins
only, so the renamed vias inside them are judged by the hand-off GDS check alone.

Not run
-------

The sign-off DRC has not run on the new GDS. The eight-bank top was not built here, so the merge
and the check are untried at eight banks, although neither depends on the bank count beyond the
placements that the check counts. The top's own vias are checked only for repeated shapes,
because no other file defines them. The bank's own GDS, which the hand-off folder also carries,
still only refers to the SRAMs.
