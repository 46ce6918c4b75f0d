Integration notes
=================

fernbird_ctc is delivered as one hard block per packet-processing cluster. With its six banks the block is 587.1 x 338.6 um, and the seven- and eight-bank variants, which the flow still builds, are 782.8 x 338.6 um. Its lookup and verdict ports face the packet pipelines' parser on the west edge, its flow-table links face the flow-table engine on the east edge, and its ring, clocks, resets and test ports are on the north edge. The function, and every port, field and code, is defined in ``doc/interface.rst``.

Ports by edge
-------------

Every interface takes its budget in both directions, as external input and output delay against ``clk`` (or ``ring_clk`` for the ring). The block uses the rest of the cycle. The chip drives the block with the equivalent of ``BUFx2_ASAP7_75t_R`` and loads each output with the capacitance given.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 12 10 22

   * - Edge
     - Ports
     - Pins
     - Clock
     - Budget
     - Output load
   * - West
     - ``lookup0_*``, ``lookup1_*``
     - 452
     - ``clk``
     - 400 ps
     - 4 fF (the parser abuts)
   * - West
     - ``verdict0_*``, ``verdict1_*``
     - 50
     - ``clk``
     - 450 ps
     - 4 fF
   * - East
     - ``ft_out_*``, ``ft_in_*``
     - 636
     - ``clk``
     - 550 ps
     - 10 fF (the engine sits across the cluster)
   * - North
     - ``ring_in_*``, ``ring_out_*``
     - 36
     - ``ring_clk``
     - 4 ns
     - 10 fF
   * - North
     - ``ring_node_id``
     - 4
     - static
     -
     -
   * - North
     - ``clk``, ``ring_clk``
     - 2
     -
     -
     -
   * - North
     - ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``
     - 5
     - own domain
     - 40% of the period
     -
   * - North
     - ``scan_in``, ``scan_out`` of the north-row banks and the top
     - see Scan
     - ``clk``
     - 40% of the shift period
     - 4 fF
   * - South
     - ``scan_in``, ``scan_out`` of the south-row banks
     - see Scan
     - ``clk``
     - 40% of the shift period
     - 4 fF

The west and east pins sit in the mouths of the block's central spine, between y = 123.88 and 203.88 um, on M4 and M6. Port 0's lookup and verdict pins take the upper half of the west mouth and port 1's the lower half. ``ft_out`` takes the upper half of the east mouth and ``ft_in`` the lower half. ``clk`` is at the middle of the north edge. North and south pins are on M5 and M7.

Clocks
------

``clk`` runs at 1.0 GHz in operation and in memory BIST, and at 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz in every mode. The two clocks have no phase or frequency relation, and the block synchronizes everything that crosses between them. The block's insertion delay is at most 600 ps from the ``clk`` pin, which the chip's tree must allow for when it balances the parser and the engine against the block.

Resets and modes
----------------

Both resets are active low and may be asserted at any time, asynchronously to their clocks. Each is synchronized inside the block for assertion and release alike, so its clock must be running while it is asserted. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, which lets each synchronized reset reach all of its flops, for the core through the pipeline to every bank, and hold there for a cycle. At power-up the outputs are unknown until each clock has run 3 cycles with its reset low.

Core reset (``rst_n``) alone:

1. The core enters reset two to three ``clk`` cycles after ``rst_n`` falls. On that edge every lookup and fill ``ready`` and every verdict and record ``valid`` go low. Lookups accepted before that edge get no verdict, so the packet pipeline must retire their tags itself.
2. After ``rst_n`` rises, each bank clears its lines, which takes 512 cycles. Ring requests meanwhile are answered busy, and a write is not applied.
3. The block sends one flush record (type 3) on ``ft_out``. It accepts and discards fills until the engine returns a fill with ``ft_in_flush`` set.
4. ``lookupP_ready`` rises in the cycle after the marker, and ``STATUS[0]`` reads 1.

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

The block takes at most one fill every two cycles. It holds ``ft_in_ready`` low in reset, during the sweep and in memory BIST, and while the fill it holds waits for a credit of its bank. It may hold ``ft_out_valid`` low for any time. With an engine round trip of T cycles, each bank installs at most 8 new flows per T cycles. Lookups beyond that are still answered at full rate, with result 3 (miss held).

Scan
----

Scan is full and muxed, with every chain on one clock and at most 280 flops long. ``scan_in`` and ``scan_out`` have 32 chains per bank and 56 for the top, 32 x ``NUM_BANKS`` + 56 bits in all, 248 at six banks. The top's last chain holds its ``ring_clk`` flops and the other 55 its ``clk`` flops. ``test_mode`` and ``scan_en`` are low in operation. During scan test, hold ``rst_n`` and ``ring_rst_n`` high and ``mbist_mode`` low, and shift both clocks at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Banks
     - Chains
     - North edge (bits)
     - South edge (bits)
   * - 6
     - 248
     - banks 0 to 2 (0 to 95), top (192 to 247, ``ring_clk`` on 247)
     - banks 3 to 5 (96 to 191)
   * - 7
     - 280
     - banks 0 to 3 (0 to 127), top (224 to 279)
     - banks 4 to 6 (128 to 223)
   * - 8
     - 312
     - banks 0 to 3 (0 to 127), top (256 to 311)
     - banks 4 to 7 (128 to 255)

Bank ``b`` has bits ``32b`` to ``32b+31``, and its pins lie on the outer edge beside it. The top's chains lie on the north edge within 180 um of its middle. The placed bank's chains hold 237 or 238 flops. The top synthesizes to 11,533 flops at six banks, about 210 a chain, an estimate from synthesis.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The paths are listed here when that target is in place.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - Levels
     - Use
   * - GDS
     - ``fernbird_ctc`` with the banks merged
     - Chip assembly
   * - LEF abstract
     - ``fernbird_ctc``, ``ctc_bank``
     - Chip floorplan and routing
   * - Liberty, SS (0.63 V, 100 C) and FF
     - ``fernbird_ctc``, ``ctc_bank``
     - Chip timing
   * - Verilog netlist
     - ``fernbird_ctc`` with ``ctc_bank``
     - Chip timing, simulation and LVS
   * - SPEF
     - ``fernbird_ctc``, ``ctc_bank``
     - Chip timing
   * - SDC, modes ``func``, ``mbist`` and ``shift``
     - ``fernbird_ctc``
     - Chip timing
   * - Power-virus activity
     - ``fernbird_ctc``
     - Chip power and IR analysis

The SRAM timing views of the kit are typical only. The block's timing views rest on them with a 10% derate, so their figures are estimates.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switches. Its top metals M8 and M9 carry power only, fed from bumps on a 48 um grid over the whole block, VDD and VSS alternating. The grid is centred on the die with 16 um pads inside it: 12 x 7 bumps at six banks, the first centred at (18.05, 19.88) um from the die's south-west corner, and 16 x 7 at seven and eight banks. The chip's bump map must land on that grid. The block's IR analysis assumes ideal supplies at the bumps, and keeps its own static drop within 2.4% per rail at the power-virus power (3% at 1.25 times that power). The drop of the package and bumps is the chip's.

The SRAMs draw 12.4 mW per bank, 74.4 mW at six banks, taken as accessed every cycle. The logic's power comes from the power-virus run, and the one-page IR and timing summary gives the total.

The power-virus activity is a SAIF file of the judged window of the workload, simulated on the top's and the bank's final netlists together without timing (``make virus-activity``, which writes ``fernbird_ctc_virus.saif`` and a summary of the window, the slots busy in each bank and the netlists' checksums beside it). Its instances follow the final netlist, so a power tool reads it with the testbench's instance as scope, for example ``read_saif -scope fernbird_ctc_tb/dut``. Every cell and bank pin of the top's netlist then has an activity, and the banks' own cells can be annotated the same way with the bank's netlist read in place of its timing view.
