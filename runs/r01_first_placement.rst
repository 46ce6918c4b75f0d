First synthesis and placement, and the bank count
=================================================

Run at commit ``095e1e9`` (bank) with the top level's trial floorplan at eight banks, both
through detailed placement. The bank used its own floorplan and the flow SDC; the top used a
placeholder abstract of the bank (180 x 120 um, pins on the south edge, no timing view).

The plan sets the bank count from the synthesized cell count times the growth seen at the
first placement, to bring the placed instances nearest 210,000 (design review DR-12). Placed
instances here are every instance in the placed database: cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Placed instances
     - Of which taps
     - Growth
   * - ``ctc_bank``
     - 22,443
     - 7,595
     - 29,415
     - 2,887
     - 1.31
   * - ``fernbird_ctc`` at 8 banks
     - 34,111
     - 17,262
     - 58,810
     - 4,750
     - 1.72
   * - ``fernbird_ctc`` at 7 banks
     - 32,256
     - 
     - 
     - 
     - 

The top level's synthesized count falls by about 1,860 cells a bank, and we take its growth as
1.72 at every count. The totals are then:

.. list-table::
   :header-rows: 1

   * - Banks
     - Banks' instances
     - Top's instances (estimate)
     - Total
   * - 8
     - 235,320
     - 58,800
     - 294,100
   * - 7
     - 205,905
     - 55,500
     - 261,400
   * - 6
     - 176,490
     - 52,300
     - 228,800

Six banks is nearest 210,000, so ``NUM_BANKS`` is 6 from here on: two rows of three, 36 SRAMs,
3,072 contexts. Both the bank (26,500 cells without taps against the plan's 24,000) and
especially the top (17,262 flops, most of them the per-bank request copies, the outbound
buffers beside each bank and the verdict buffers, and an inverter behind most of them because
the scan flops have only QN) came out larger than the plan's estimates. The bank was not cut or
padded. The top level's size is open for review: its buffers follow the credit round trips,
and a smaller merge of the outbound records would save most of the 5,056 flops beside the banks.

At six banks lookups take 67% of the bank slots and AGE 12.5%, so the power-virus run must
confirm that two lookups per cycle still hold (the specification's goal is 1.98). The
seven- and eight-bank floorplans stay in the flow.
