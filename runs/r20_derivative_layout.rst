Eight-bank derivative from placement to a routed database (r20)
================================================================

Run r20 took ``fernbird_ctc8``, the top built with ``NUM_BANKS`` = 8, from synthesis to GDS and
its hand-off views, with the bank of release 1.0 unchanged. The bank was first rebuilt from a
clean build folder after ``ctc_pkg`` gained the top's chain count, and gave release 1.0's DEF and
netlist byte for byte. The six-bank top, rebuilt with the new clock feed script, did too (DEF
``0ea1783d...``, netlist ``374da0e3...``). Every run used the flow's 8 threads. The flow's figures
are its own timing, setup at SS and hold at FF with 5% OCV, and ideal clocks before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Global route over derated capacity
     - Router DRC
     - Cells
   * - r20a, density 0.35 as at six banks
     - placement
     - -134.8 (before repair)
     - not run
     - not run
     - not run
     - 47,594 placed
   * - r20a
     - clock tree
     - +20.1
     - +8.0
     -
     -
     - 50,965
   * - r20a
     - global route
     - +21.6
     - +8.1
     - 35 edges, one track each
     -
     - 80,583
   * - r20a
     - routed, final report
     - +42.3
     - +7.0
     -
     - 0
     - 81,295
   * - r20b, density 0.30
     - global route
     - +34.4
     - +8.7
     - 1 edge, one track
     -
     - 74,093
   * - r20c, density 0.28 (trial)
     - global route
     - +32.7
     - +9.5
     - 12 edges, one track each
     -
     -
   * - r20b
     - routed, final report
     - +35.9
     - +8.8
     -
     - 0
     - 74,514 (16.1% SLVT)

Spine stages
------------

The placed timing at SS decides whether a spine hop takes a register stage. Before repair, with
ideal clocks and global-route parasitics, r20a's worst paths were the core reset's fan-out to
``u_ft_link.run`` at the east mouth (-134.8 ps), the request pins of bank 3, the farthest east
(-113.9 ps), ``verdict0_valid`` (-107.9 ps) and the fill pins of bank 0, the farthest west
(-105.8 ps). The six-bank top stood at -59.5 ps at the same point and closed at +68.1 ps. After
the clock tree and repair every one of these paths met, with +20.1 ps at the tree, +21.6 ps at
global route and +42.3 ps routed, so no hop needed a stage. The RTL stays as released, and the
lookup-to-verdict latency stays at 14 cycles at eight banks.

Block clock feed
----------------

The farthest bank column lies 293.6 um from the clock port, so the feed script placed a repeater
at each of the four columns (``FLW-0983``), chained outward from the trunk buffers. The tree step
then balanced the 8 bank pins to within 3.1 ps and set their offset to the top's registers with
13 delay buffers. At global route the top's registers clocked at 517.7 ps on average at SS
(509.9 to 526.6 ps, 16.7 ps of skew over 14,509 registers) and at 305.0 ps at FF.

Global route
------------

At the six-bank density of 0.35, global route ended with 35 gcell edges one track over the
derated capacity, all of them horizontal and in one cluster at x = 563 to 650 um, y = 156 to
173 um, beside the east column's port edges. Every edge had free real tracks, and detailed
routing closed with no violation, but the base's review asks for a global route with no edge
over. The cluster holds the flow-table link's record buffers of eight banks, packed to the
placer's target density while the spine beside it stood nearly empty, the cause found for the
base in r13. A target density of 0.30 at eight banks (r20b) left one edge one track over, at
(579.7, 175.6) um, and setup at global route rose to +34.4 ps. A trial at 0.28 (r20c) left 12
edges, so 0.30 was kept. The six-bank top keeps 0.35 and its released layout.

Picture
-------

``runs/images/r20_fernbird_ctc8_routed.png`` shows r20b routed, drawn by
``flow/scripts/small_image.tcl`` from its final DEF (SHA-256 ``4d2f9fc4...``). The clean-clone
build of commit ``622e31a`` at 7 flow threads gave the same DEF, and the bank and the six-bank
top of that build equal release 1.0's byte for byte.

What is open
------------

* One gcell edge stays one track over the derated capacity at global route (r20b).
* The whole sign-off of r20b, and the own checks on its sign-off runs, follow in the release
  run of both tops.
