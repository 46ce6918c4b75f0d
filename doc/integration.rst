Integration notes
=================

fernbird_ctc is delivered as one hard block per packet-processing cluster: the top level with its six ``ctc_bank`` partitions placed in two rows about a central spine. The block is 587.112 x 338.56 um and each bank 187.704 x 125.28 um. Its lookup and verdict ports face the packet pipeline's parser on the west edge, its flow-table links face the flow-table engine on the east edge, and its ring, clocks, resets and test ports are on the north edge. The function, and every port, field and code, is defined in ``doc/interface.rst``.

The figures below come from release 1.0, run r17 (commit ``28d1b25``), whose layouts are the same as r12's bank and r13's top. The one-page sign-off summary (``doc/signoff_summary.rst``) gives the figures of every level and corner.

Hand-off views
--------------

``make handoff`` writes a folder for each top from the final layouts and the sign-off runs (``make signoff`` first): ``build/handoff`` for the six-bank block and ``build/handoff_fernbird_ctc8`` for the eight-bank derivative. Each holds one folder for the bank, one for its top and ``MANIFEST.txt``, which lists every file with its size, SHA-256 and purpose. The bank's files are the same in both. The chip needs the top's views. The bank's views serve a chip that times or checks the block flat. In the derivative's folder the top's files are named ``fernbird_ctc8``, although the cell in them is ``fernbird_ctc`` as in the base's.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - File (``LEVEL`` is ``ctc_bank``, ``fernbird_ctc``, or ``fernbird_ctc8`` in the derivative's folder)
     - Content
     - Use
   * - ``LEVEL.gds``
     - Layout. The top's holds the bank's layout and defines every cell once (see GDS below)
     - Chip assembly
   * - ``LEVEL.lef``
     - Abstract: outline, signal pins and routing blockages
     - Chip floorplan and routing
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), functional mode
     - Chip timing
   * - ``LEVEL.v``
     - Netlist of the routed layout, the banks as ``ctc_bank`` cells at the top
     - Chip timing, simulation and LVS
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the sign-off run for each corner
     - Timing the netlist
   * - ``LEVEL_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - Constraints of each mode
     - Timing the netlist
   * - ``LEVEL_signoff.json``
     - Sign-off report of the level
     - Reference figures
   * - ``signoff_summary.rst``, ``worst_paths.rst``, ``ir_maps/``
     - One-page summary of the sign-off runs and own checks, the worst path of each level, mode and corner, and the IR maps of both levels and the flat estimate
     - Reference figures
   * - ``activity/LEVEL_virus.saif`` and ``.txt``, for the top's level
     - Power-virus activity of both final netlists over the judged window, with the window, lookups a cycle and slots busy per bank beside it
     - Chip power and IR analysis

Every view comes from the routed layout of its level. The Liberty views are timing models of the whole level, each written in a session with its corner alone and without input drivers, the top's from its functional constraints and the bank's from its flow constraints, which time the test inputs too. A chip that times the block as one cell needs only the top's LEF, Liberty and GDS. A chip that times the block's own paths reads the top's netlist, SPEF and SDC with the bank's Liberty views, which is how ``make integrator-trial`` checks the folder (see below).

The constraints of each mode are the block's own (``constraints/``), written out again by the timer after it has read them on the routed layout. The port budgets in the sources count from the mean clock arrival at the block's registers, through SDC procedures of the sign-off command. In the written files each budget names the register nearest that mean at all three corners as its ``-reference_pin``, so they need neither those procedures nor the layout. They begin with ``set_units -time ps -capacitance fF`` and hold the block's 5% derates, its case analysis and the input drivers of the sign-off.

The SPEF files are the sign-off run's own extraction. The kit's extraction rules hold one model, so the three files hold the same extraction, and the sign-off sets the via resistances itself. The flow's own SPEF (``build/*/final``) is a separate extraction, made before sign-off, and is not handed off.

GDS
---

The top's GDS comes from the flow's last stage, which streams the routed top and merges in the kit's standard-cell GDS of the three Vts and the bank's GDS. It defines every cell exactly once:

* Each standard cell has the kit's shapes and no others, at the top and inside the banks, so a chip merge with the kit's library meets the cells that it already has.
* ``ctc_bank`` holds the bank's wires and cell placements as the bank's own GDS has them. The bank's vias carry the prefix ``ctc_bank_`` (for example ``ctc_bank_VIA_VIA12``), because the top's own vias have the same names (``VIA_VIA12``) and a merge by name would add the two together.
* The SRAM cells ``fakeram_256x128`` and ``fakeram_256x64`` are empty structures, because the kit has no layout for them. The chip replaces them with the memories' layout.

The bank's GDS holds its own copy of every standard cell that it places, and the merge adds a file's cell to the cell of that name that it already holds. Merged as it is, the bank's GDS would double every shape of those cells, which is what release 1.0's GDS carries (``INVx1_ASAP7_75t_R`` with 102 shapes against the kit's 51). The flow therefore merges a copy of the bank's GDS in which the kit's cells are empty, the vias renamed and the SRAMs defined (``flow/fernbird_ctc/bank_gds.py``). The copy is written without time stamps, so it changes only when the bank's layout does, and the same copy serves any bank count.

``make handoff`` runs ``make handoff-gds-check`` before it copies the file. The check fails on a structure defined twice or referred to but never defined, on a standard cell whose shapes differ from the kit's on any layer, on a bank cell, via or SRAM that differs from the bank's GDS, on a via outside the kit that holds a shape twice, and on a count of banks or SRAM placements that does not fit the bank count. ``make handoff-gds-bad-case`` shows it failing on four bad copies of the top's GDS. Run r19 rebuilt both levels from the sources and got the release's DEFs and netlists byte for byte, and only the GDS changed. Release 1.0's GDS fails the check with 239 failures, and the rebuilt one passes, as does the sign-off's LVS of the top on it. The sign-off DRC has not yet run on the rebuilt file.

Six and eight banks
-------------------

The block is built with six banks, which is release 1.0, or with eight as the derivative ``fernbird_ctc8`` (``NUM_BANKS=8`` on the make command line). Both place the same signed-off ``ctc_bank``, whose views serve both. Both also name their top cell ``fernbird_ctc`` in the LEF, the Liberty views, the netlist and the GDS, and their files carry the same names. Only the outline and the width of the scan ports tell them apart:

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 24 24

   * - Build
     - Banks
     - Outline (um)
     - ``scan_in``, ``scan_out``
     - Build folder
   * - ``fernbird_ctc``
     - 6
     - 587.112 x 338.56
     - 268 bits (192 bank chains, 76 top)
     - ``build/fernbird_ctc``
   * - ``fernbird_ctc8``
     - 8
     - 782.816 x 338.56
     - 352 bits (256 bank chains, 96 top)
     - ``build/fernbird_ctc8``

A chip must take every view of the top from one build and never mix the two. A LEF of one with the netlist, Liberty view or GDS of the other names the same cell but disagrees on the outline and the scan pins. To see which build a file belongs to, read the ``SIZE`` line of the LEF, the extent of the top cell in the GDS, or the highest bit of ``scan_in`` in the LEF, netlist or Liberty view (267 at six banks, 351 at eight). Everything else in these notes describes the six-bank release unless it names the bank count.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - Edge
     - Ports
     - Layers
     - Position
   * - West
     - ``lookup0_*``, ``lookup1_*``, ``verdict0_*``, ``verdict1_*``
     - M4, M6
     - spine mouth, y = 131 to 199 um. Port 0 takes the upper half and port 1 the lower
   * - East
     - ``ft_out_*``, ``ft_in_*``
     - M4, M6
     - spine mouth, y = 142 to 208 um. ``ft_out`` takes the upper half and ``ft_in`` the lower
   * - North
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``, ``ring_*``
     - M7
     - ``clk`` at the middle (x = 293.6 um), the others from x = 233 to 253 um
   * - North, south
     - ``scan_in``, ``scan_out``
     - M7
     - beside the bank or top logic that the chain serves (see Scan)

The block routes signals on M1 to M7, and its abstract has blockages on M1 to M9. A bank routes on M1 to M6, its abstract blocks M1 to M6 over its whole outline, and every signal pin is on M5 on its south edge, which faces the spine, with ``clk`` at the middle.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switches. M8 and M9 carry power only, fed from bumps on a 48 um grid over the whole block, VDD and VSS alternating in both directions. There are 12 x 7 bumps with 16 um pads, the first centred at (29.556, 25.28) um from the die's south-west corner, and each pad covers two M9 straps of its own net. The chip's bump map must land on that grid. The supply pins in the abstract mark only one corner of the M8 and M9 straps, so the chip connects at the bumps and not at those pins.

Each bank has its supply pins on M6: straps 0.288 um wide, one VDD and one VSS every 5.4 um, over the whole bank. The top's M7 straps cross them and connect by vias, so a bank needs no other supply connection.

The IR budget is 3% per rail at 1.25 times the power-virus power, which is 2.4% at the virus power, shared as 0.8% for a bank and 1.6% for the top. The sign-off run of the top measured 1.34% at the virus power with ideal supplies at the bumps, and the drop of the package and bumps is the chip's. Each SRAM is taken at 2.4 mW (256x128) or 1.4 mW (256x64) and accessed every cycle, 12.4 mW a bank.

The power-virus activity is a SAIF file of the judged window of the workload, simulated on the top's and the bank's final netlists together without timing (``make virus-activity``, which writes ``fernbird_ctc_virus.saif`` and a summary of the window, the slots busy in each bank and the netlists' checksums beside it). Its instances follow the final netlist, so a power tool reads it with the testbench's instance as scope, for example ``read_saif -scope fernbird_ctc_tb/dut``. Every cell and bank pin of the top's netlist then has an activity, and the banks' own cells can be annotated the same way with the bank's netlist read in place of its timing view.

Clocks
------

``clk`` runs at 1.0 GHz in operation and in memory BIST, and at 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz in every mode. The two clocks have no phase or frequency relation, and the block synchronizes everything that crosses between them.

``clk`` enters at the middle of the north edge and drives one tree for the top's registers and a balanced feed to the six banks. The chip balances its own tree against the mean arrival at the block's registers, the same point that the port budgets count from. In the r13 sign-off run that is 438.5 ps at SS, 323.9 ps at TT and 260.3 ps at FF (``ring_clk`` 154.8 ps at SS). The latest register of the whole hierarchy is reached 486.4 ps after the pin at SS, within the 600 ps limit. The Liberty views carry these delays in their arcs.

Port budgets
------------

Every interface takes its budget in both directions, as input and output delay against ``clk`` (or ``ring_clk`` for the ring), counted from the mean register clock arrival above. The block uses the rest of the cycle. The chip drives each input with the equivalent of ``BUFx2_ASAP7_75t_R`` and loads each output with the capacitance given.

.. list-table::
   :header-rows: 1
   :widths: 40 14 18 28

   * - Ports
     - Clock
     - Budget
     - Output load
   * - ``lookup0_*``, ``lookup1_*``
     - ``clk``
     - 400 ps
     - 4 fF (the parser abuts)
   * - ``verdict0_*``, ``verdict1_*``
     - ``clk``
     - 450 ps
     - 4 fF
   * - ``ft_out_*``, ``ft_in_*``
     - ``clk``
     - 550 ps
     - 10 fF (the engine sits across the cluster)
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``mbist_mode``
     - ``clk`` (the last chain ``ring_clk``, 4 ns)
     - 40% of the ``clk`` period
     - 4 fF
   * - ``rst_n``, ``ring_rst_n``, ``ring_node_id``
     - own domain
     - one core period, no hold check
     -

In scan shift every core port takes 40% of the 10 ns shift period instead of its budget.

Resets and modes
----------------

Both resets are active low and may be asserted at any time, asynchronously to their clocks. Each is synchronized inside the block for assertion and release alike, so its clock must be running while it is asserted. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, which lets each synchronized reset reach all of its flops, for the core through the pipeline to every bank, and hold there for a cycle. At power-up the outputs are unknown until each clock has run 3 cycles with its reset low.

Core reset (``rst_n``) alone:

1. The core enters reset two to three ``clk`` cycles after ``rst_n`` falls. On that edge every lookup and fill ``ready`` and every verdict and record ``valid`` go low. Lookups accepted before that edge get no verdict, so the packet pipeline must retire their tags itself.
2. After ``rst_n`` rises, each bank clears its lines, which takes 512 cycles. Ring requests meanwhile are answered busy, and a write is not applied.
3. The block sends one flush record (type 3) on ``ft_out``. From the end of the sweep it accepts and discards fills until the engine returns a fill with ``ft_in_flush`` set. A marker taken before, or in the cycle in which, the flush record leaves ``ft_out`` is discarded like a fill, and the wait goes on until the next marker.
4. ``lookupP_ready`` rises in the cycle after the marker that ends the wait, and ``STATUS[0]`` reads 1.

A ring reset (``ring_rst_n``) alone clears the ring node and its side of the crossing. The core keeps its registers and its traffic. While the node is in reset, ``ring_in_ready`` and ``ring_out_valid`` are low.

After a core reset the registers hold their reset values. Aging is off (``CONTROL[0]`` clear) and every timeout class is 15, which never expires, so the chip's firmware must set ``TIMEOUT``, the prescaler if one millisecond per epoch does not suit, and then ``CONTROL[0]``.

Memory BIST is entered and left only through a core reset:

1. Assert ``rst_n``, then raise ``mbist_mode``.
2. Release ``rst_n``. March C- runs on all SRAMs at once, which takes about 2.6 us at 1.0 GHz. The functional ports stay idle.
3. Poll ``STATUS[2]`` over the ring until it is set, then read ``MBIST_FAIL0`` to ``MBIST_FAIL2`` (``STATUS[3]`` is set if any macro failed).
4. Assert ``rst_n``, lower ``mbist_mode`` and release ``rst_n``. The normal sequence above follows.

``mbist_mode`` must never change while ``rst_n`` is high.

Flow-table engine
-----------------

The block's correctness depends on the engine meeting these obligations:

* Accept every ``ft_out`` record without waiting for ``ft_in`` to drain. Each bank has at most 8 misses outstanding, so the engine owes at most 8 x ``NUM_BANKS`` fills at once (48 at six banks), and expiry and eviction records need no answer. The engine must have room to buffer all of those fills. With less, the block can deadlock: a fill waits on ``ft_in`` for a bank whose fill queue is full, that bank waits for room in its outbound queue, the outbound queue waits on ``ft_out``, and the engine holds ``ft_out`` off because its fill buffer is full. The protocol models (``doc/protocol_models.rst``) show this case.
* Answer every miss record with exactly one fill for the same key, marked absent if it has no context. A fill that no miss asked for is dropped. An absent fill clears the key's pending entry, so the next lookup of that key sends a new miss record, which must be answered in the same way.
* Take each bank's records in the order they arrive. Each bank sends its misses, expiries and evictions through one ordered queue, so a key's expiry or eviction record always precedes a later miss on that key, and the fill for that miss must carry the context as of that record. Records of different banks interleave freely.
* After a flush record, send every fill still owed for misses taken before it, then one fill with ``ft_in_flush`` set, whose key and context are ignored. A fill with ``ft_in_flush`` set at any other time is discarded, context and all.
* For a new connection, build the context from the miss record's request fields, with the originator direction taken from its direction bit. The block sets both resync bits of every installed line itself, and a direction leaves resync only with a segment that carries ACK.

The block takes at most one fill every two cycles while the core runs, and in the flush wait it takes and discards one every cycle. It holds ``ft_in_ready`` low in reset, during the sweep and in memory BIST, and while the fill it holds waits for a credit of its bank. It may hold ``ft_out_valid`` low for any time. With an engine round trip of T cycles, each bank installs at most 8 new flows per T cycles. Lookups beyond that are still answered at full rate, with result 3 (miss held).

Scan
----

Scan is full and muxed, with every chain on one clock and at most 300 flops long. ``scan_in`` and ``scan_out`` have 32 chains per bank and 10 x ``NUM_BANKS`` + 16 for the top, 268 bits in all at six banks and 352 at eight. The top's last chain holds its ``ring_clk`` flops and the others its ``clk`` flops. ``test_mode`` and ``scan_en`` are low in operation. During scan test, hold ``rst_n`` and ``ring_rst_n`` high and ``mbist_mode`` low, and shift both clocks at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Banks
     - Chains
     - North edge (bits)
     - South edge (bits)
   * - 6
     - 268
     - banks 0 to 2 (0 to 95), top (192 to 267, ``ring_clk`` on 267)
     - banks 3 to 5 (96 to 191)
   * - 7
     - 310
     - banks 0 to 3 (0 to 127), top (224 to 309, ``ring_clk`` on 309)
     - banks 4 to 6 (128 to 223)
   * - 8
     - 352
     - banks 0 to 3 (0 to 127), top (256 to 351, ``ring_clk`` on 351)
     - banks 4 to 7 (128 to 255)

Bank ``b`` has bits ``32b`` to ``32b+31``, and its pins lie on the outer edge beside it. The top's chains lie on the north edge within 180 um of its middle. In the delivered layouts (runs r32 and r33) the longest chain holds 269 flops in a bank, 260 at the six-bank top and 225 at the eight-bank top.

What the views leave out
------------------------

* The SRAMs have typical timing views only. Their arcs and checks take a 10% derate each way instead of 5%, and every timing figure on a path through an SRAM is an estimate, at every level and corner.
* The SRAM cells have no layout, as in the kit. The top's GDS defines them as empty structures and the bank's GDS only refers to them, so the chip's DRC, LVS and fill see only their abstracts until the memories' layout is merged in.
* The Liberty views model the functional mode only. Memory BIST and scan shift are timed with the netlist, the SPEF and the mode's SDC.
* One extraction serves all three corners, so the views carry no spread of wire resistance and capacitance between slow and fast.
* The abstracts hold no supply pins beyond one corner of the grid (see Power), and no antenna data, because the kit has no antenna rules.

Checking the folder
-------------------

``make integrator-trial`` times each top from its hand-off folder alone, as a chip team would (``make integrator-trial-top NUM_BANKS=8`` the derivative alone). It reads the kit's technology and cell views, the bank's LEF and Liberty views, and the top's netlist, SPEF and SDC, one fresh session for each mode at SS and at FF. It prints the worst setup and hold slack of each clock and compares the worst of each mode and corner with the sign-off report in the folder. It fails when a file or a report figure is missing, or when a slack differs from sign-off by more than 1 ps. The trial reads the same netlist, parasitics, views and constraints as the sign-off, so only the choice of reference register and the kit's Liberty as shipped can move a slack, and a larger difference means that a view or a constraint is not the one signed off. The run record r15 gives the result on the r12 and r13 views: every slack agreed within 0.003 ps. Only the worst slack of each mode and corner is compared, and it lies in the top's own logic, so a wrong bank view shows only where it moves a path by more than the tolerance (the bank's typical view given as its fast one failed by 0.1 ps over it).
