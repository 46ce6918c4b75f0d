fernbird_ctc design specification
=================================

fernbird_ctc is the connection cache of the DPU's stateful firewall. The DPU carries four of them, one for each packet-processing cluster, and each sits between its cluster's two packet pipelines and the flow-table engine, which keeps every connection context in DRAM. Each pipeline can send one lookup a cycle with the segment's flow key and TCP fields. On a hit the cache checks the segment against the connection's windows and state, updates the context in place and returns a verdict. On a miss it returns a miss verdict at once and asks the engine for the context, which arrives later as a fill.

Every port, field, code and ordering rule that can be seen from outside is stated in ``doc/interface.rst``, and we do not repeat them here. Where this page and the interface page seem to differ, the interface page holds. The flow-table protocol and the bank pipeline were model-checked, and ``doc/protocol_models.rst`` describes the models, what they leave out and what their writing decided. The decisions that bind the bank or the flow-table engine are stated where they apply below.

Structure
---------

The block is built as ``NUM_BANKS`` identical bank partitions (``ctc_bank``, instances ``g_bank[i].u_bank``) and a top level (``fernbird_ctc``) whose shared logic lies along a spine between two rows of banks. ``NUM_BANKS`` is 6, set after the first synthesis and placement as described below. The plan had 8, and the RTL, the flow and the testbench still take 7 and 8 as variants. Each bank holds 512 contexts (256 sets of 2 ways) in six SRAMs, and performs one read-modify-write every two cycles. Two lookups a cycle spread over the banks by a hash keep every bank within its slot rate, which is what lets a simple in-order bank pipeline carry the full load.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Level
     - Job
   * - ``ctc_front``, with ``ctc_canon`` and ``ctc_hash``
     - top, one per port
     - Port register, canonical key and direction, CRC-16 hash with a one-hot bank, skid queue, registered ``ready``
   * - ``ctc_req_credit``
     - top
     - Credit stage, one counter per bank shared by both ports
   * - ``ctc_req_xbar``
     - top
     - Launch and midpoint registers of both ports' requests, which drive the edge registers of every bank
   * - ``ctc_rsp_xbar``
     - top
     - Midpoint register of each bank's verdict stream, west buffers, one round-robin arbiter per verdict port, output and spare registers
   * - ``ctc_ft_link``
     - top
     - Outbound buffers beside the banks, merge chain, east buffer and spare register, ``ft_out``, fills from ``ft_in``, flush record and flush marker
   * - ``ctc_ager``
     - top
     - Epoch prescaler, counted in two halves, and aging scanner
   * - ``ctc_mbist``
     - top
     - March C- controller broadcasting to the collars of every bank
   * - ``ctc_ring``, ``ctc_regs``
     - top
     - Ring node on ``ring_clk``, crossing, registers on ``clk``
   * - ``ctc_reset_sync``, ``ctc_sync``
     - top
     - Reset synchronizers and two-flop synchronizers of the ring crossing
   * - ``ctc_clock_gate``, ``ctc_fifo``
     - both
     - Clock gate wrapper around the kit's ICG, register FIFO with a gate per entry
   * - ``ctc_bank_inq``
     - bank
     - Edge registers of requests and fills, input queue written by both ports, fill queue, credit returns
   * - ``ctc_bank_sched``
     - bank
     - Slot phase, scheduler and issue register, init sweep
   * - ``ctc_bank_pipe``
     - bank
     - Stages C1 and C2, forwarding, macro ports
   * - ``ctc_tcp_track``
     - bank
     - TCP state and window checks inside C2
   * - ``ctc_bank_out``
     - bank
     - Verdict FIFO, outbound queue and its reservations, expiry queue, pending-miss table, verdict and record credits
   * - ``ctc_sram_256x128``, ``ctc_sram_256x64``
     - bank
     - SRAM wrappers with their MBIST collars, which also carry the init sweep's writes

Size and bank count
~~~~~~~~~~~~~~~~~~~

Every size is counted in placed instances, which include the clock tree, repair buffers and tap cells. The plan estimated a bank at about 24,000 instances with about 6,500 flops and the top at about 18,000, so that eight banks gave 8 x 24,000 + 18,000 = 210,000, the design's size. The rule was to set ``NUM_BANKS`` from the first synthesis, taking its count times the growth measured at the first placement, to the value whose total lies nearest 210,000, and never to pad or cut the bank to suit the count.

The first synthesis and placement (``runs/r01_first_placement.rst``) gave both levels larger than estimated. The bank synthesized to 22,443 cells with 7,595 flops and placed 29,415 instances, a growth of 1.31. The top at eight banks placed 58,810 instances, a growth of 1.72, mostly from the per-bank request copies, the outbound buffers beside the banks and the verdict buffers. Taking the top's growth as 1.72 at every count, the totals are:

.. list-table::
   :header-rows: 1

   * - Banks
     - Banks' instances
     - Top's instances
     - Total
   * - 8
     - 235,320
     - 58,800
     - 294,100
   * - 7
     - 205,905
     - 55,500 (estimate)
     - 261,400
   * - 6
     - 176,490
     - 52,300 (estimate)
     - 228,800

Six banks lie nearest 210,000, so ``NUM_BANKS`` is 6: 3,072 contexts in 36 SRAMs. The figures rest on placement before the clock tree and routing, so they are estimates.

Without the request copies and the verdict registers beside the banks (Request crossbar and spine transport), and with issue windows of three entries, the top synthesized to about 24,300 cells at six banks, 11,533 of them flops. This is a synthesis estimate, before scan, the clock tree and repair. Six banks stay nearest 210,000 for any top larger than about 19,000 placed instances, because the banks alone take 176,490 at six and 205,905 at seven, so the choice does not rest on the top's growth.

Data flow
---------

A lookup passes through the top's front end to one bank, and its verdict comes back through the top to the verdict port of the same number. We follow one lookup through the units in this section. The cycle in which each step happens is given under Latency below.

Front end, canonicalizer and hash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup is taken into a port register at the west edge. In the next cycle the canonicalizer compares the two endpoints as 48-bit numbers (address handle and port) and swaps them when endpoint A is the larger, so both directions of a flow give one canonical key, and the swap becomes the direction bit. The hash is CRC-16 over the canonical key, and it picks the set and the bank as the interface page states. Both endpoint orders are hashed beside the compare, which then only selects one of the two results, so the compare and the CRC tree run in parallel and the whole step takes one cycle. Multiplying by ``NUM_BANKS`` instead of taking a remainder keeps 6 and 7 banks uniform. At six banks, for example, each bank gets 10,922 or 10,923 of the 65,536 hash values.

The hash unit does not multiply. Bank ``b`` owns the hash values from ``ceil(b * 65536 / NUM_BANKS)`` up to the next bank's first value, which is the same split as ``(h * NUM_BANKS) >> 16``. Each bank's bit is one range compare of ``h`` against two constants, six compares at six banks, and the result is a one-hot bank select. The skid queue and the credit stage keep the bank in this one-hot form, so no decoder lies on the credit stage's path. The fill path at the east end uses the same unit.

Skid queues and credit stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank of a request is known only after the hash, so ``lookupP_ready`` cannot follow a bank's state. Each port therefore has a skid queue of sixteen requests between the hash and the credit stage. The queue is an issue window (``ctc_issue_window``), from which any entry can leave. A request is written once into the lowest free entry and stays there until it is sent, so the hash reaches the entries through no more logic than it would reach a FIFO. One age bit per pair of entries records which arrived first. The port's ``ready`` is a register that looks ahead, and it stays high only while the queue still has room after counting the request in the port register and the one that may be accepted on the next edge. A port running at one lookup a cycle sees no bubble, and a backlog of an earlier wait stays in the queue for as long as the port runs at one lookup a cycle. Up to thirteen entries can wait for full banks before its ``ready`` falls.

The credit stage (``ctc_req_credit``) holds one counter per bank, each starting at ``REQ_QUEUE_DEPTH`` (12), because a ready signal cannot cross the spine and return within a cycle. In each cycle a bank is claimed by a port when any valid entry of that port's queue wants it. A bank with two or more credits serves both ports. A bank with one credit left serves the port whose turn it is, and when both ports claim it the turn passes to the other port. Each port then sends the oldest entry of its queue whose bank serves it, and only the banks actually sent to are charged. The bank stays one-hot from the hash to the crossbar's launch register, so this path is an AND-OR of one-hot vectors, a 16-way pick by age and a one-hot select of the request, with no decoder. A request that waits for a full bank therefore holds back neither port's later requests to other banks. Requests of one port to one bank leave in the order they arrived, because an older entry of the same bank is always served whenever a younger one is. Requests of both ports sent to one bank in one cycle enter its queue port 0's first. Between the ports, and between one port's requests to different banks, the order is free: a request accepted later on one port can leave before one accepted earlier on the other, which still waits behind its own port's backlog. The bank returns a credit each time a request leaves its input queue, and the credit passes one register on its way back.

Request crossbar and spine transport
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request crossbar is a pipelined broadcast of both ports' requests along the spine. Every granted request passes the same two registers on its way to any bank: the launch register at the west end and one at the spine midpoint. The midpoint register drives the edge registers of every bank directly, and the bank's edge register captures the request in the next cycle. Equal stages keep each bank's requests in the order they were granted, whatever the bank's distance. Each hop spans at most about 280 um at six banks (380 um at seven and eight), from the west end to the midpoint or from the midpoint to the far end of the spine. The bank's edge registers load only on their own valid, through a clock gate each, so the midpoint register loads every cycle and needs no gate of its own.

An earlier version kept a copy of the midpoint register beside each bank, and a verdict register beside each bank on the way back. Both stood right in front of the bank's own edge registers and added a cycle each way. We removed them, which saved 2,946 flops and two cycles of latency. The cost is that the hop from the midpoint now ends inside the bank, so the bank's boundary budget has to cover it (Bank boundary).

Fills from ``ft_in`` travel the same way from the east end, through a holding register there and a register at the spine midpoint, with ``FILL_QUEUE_DEPTH`` (2) credits per bank. The link holds one fill at a time, so while the core runs ``ft_in`` takes at most one fill every two cycles. In the flush wait a fill is discarded without being held, and ``ft_in`` takes and discards one every cycle.

Bank input queue
~~~~~~~~~~~~~~~~

The bank registers every input at its edge before any logic. Requests from both ports in one cycle are written into the input queue together, port 0's ahead of port 1's. An empty queue is bypassed, so a request captured in one cycle can issue in the next. Fills go to their own two-entry queue.

Scheduler
~~~~~~~~~

A slot is two cycles. In the first, the scheduler chooses an operation and loads it into the issue register at the cycle's end. At the end of the second, the macros read the operation's set. The scheduler chooses in this order:

1. FILL, from the fill queue.
2. AGE, from the scanner's pending request. A bank whose expiry queue cannot take two more entries issues an EXPIRE in this slot instead, and keeps the AGE pending.
3. LOOKUP, oldest first.
4. EXPIRE, from the expiry queue.

While the input queue holds ``LOOKUP_BACKLOG`` (9) lookups or more, a pending AGE lets them go first, and so does the EXPIRE that would take its slot. After ``AGE_PATIENCE`` (15) slots of waiting the AGE goes ahead of the lookups again. A crowded bank would otherwise spend its slots on the scanner while its 12 request credits run out and the ports stop, although their later lookups are for other banks. The scanner, which waits for every bank, then slows for as long as some bank is crowded, and a bank that lookups fill still takes an AGE or an EXPIRE in every 16 slots. At a backlog of 9 the power-virus run keeps the scanner at its fastest (256 steps in its 4,100-cycle window), because its lookups leave the banks about 79% busy and a queue that deep is rare. With a backlog of 6 the scanner lost about 2% of its steps there, and with 4 about 4% (run r31).

Every LOOKUP, EXPIRE and FILL reserves an entry of the outbound queue when it issues, whether or not it will make a record. At the end of C2 the operation fills its entry with its record or gives it back, as a hit, a held miss, an absent fill or an EXPIRE that finds nothing does. A record therefore never meets a full queue. The issue test counts the queued and the reserved entries as they stand at the start of the slot, and while every entry is taken the bank issues none of these operations. The pipeline model shows the loss that this prevents (DR-4 in ``doc/design_review.rst``). A LOOKUP likewise issues only while the verdict FIFO has an entry free after those that lookups in the pipeline have reserved. An AGE makes no record, so it needs no reservation.

An AGE issues only while the expiry queue, with two entries held for an AGE already in flight, has room for two more. The queue can hold stale entries, because a line that is marked, hit and marked again has two, so its fill level is not bounded by the number of ways and the test must count entries. The protocol models take the AGE without holding room for one in flight, which is also safe because the scanner keeps one bank's AGEs at least 16 cycles apart. The RTL's stricter test costs nothing at that spacing.

The EXPIRE in the AGE slot, and the AGE's patience, keep aging going in every bank. Without them, a bank saturated by lookups never reaches its low-priority EXPIREs, its expiry queue stays full, it refuses AGE, and the scanner, which waits for every bank, stops for all of them.

The read-modify-write slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM of the bank reads at the end of a slot's second cycle and writes at the end of its first, so under full load every macro is accessed every cycle. An operation reads all six lines of its set at edge R. Stage C1 registers at R+1, stage C2 at R+2, and the new lines are written at R+3 straight from C2's result register.

C1 takes the read data, compares both ways' keys against the request's key, selects the hit way, puts the sender's and receiver's fields of the line in the order that the request's direction needs, and applies the window scale shifts. C2 holds the TCP tracker and forms the new lines, the verdict and any outbound record. Each window check in C2 is one three-operand compare in carry-save form, so C2 has a single carry chain.

The next operation on the same set reads at R+2, one cycle before the write lands, so its read data is stale. C1 then takes each line from C2's result register instead of the SRAM, line by line, where the earlier operation wrote that line. This forwarding loop (C2 result, C1 input, C1 register, C2 result) is two cycles long, which is the slot. An operation two slots later reads after the write, so one stage of forwarding is enough.

The pending-miss table keeps step with the key lines. It is searched in C1 and changed at the end of C2, so the operation in the next slot already sees the change. A miss enters its key in C2, not when its record leaves on ``ft_out``, and a fill clears its entry in C2 as well. An absent fill clears the entry and installs nothing, so a lookup of that key in an earlier slot misses held (3), and one in any later slot misses again and sends a new record (2). Entering the key any later lets the next slot see a table that the serial order does not hold, which the pipeline model shows with a lookup followed by an AGE.

Each stage has about 850 ps. The period of 1,000 ps loses 30 ps to uncertainty, about 45 ps to the 5% OCV derate and 40 ps to the bank's share of skew, which leaves about 885 ps, and we keep the rest as margin. C1 starts from the SRAM's read data at 218 ps, 240 ps with the 10% derate, so the forwarding mux, the 120-bit compares, the way select and the scale shifts must fit in about 610 ps. The forwarded lines come from a flop and reach the mux well before the read data, so the loop is no longer than the read path. The write at R+3 needs only the macro's setup of 55 ps after C2's register.

.. list-table:: Two lookups of one flow on set 17, arriving together
   :header-rows: 1

   * - Edge
     - Lookup A (port 0)
     - Lookup B (port 1)
   * - 5
     - issue register
     -
   * - 6
     - read set 17
     -
   * - 7
     - C1 from the SRAM data
     - issue register
   * - 8
     - C2 result, verdict into the FIFO
     - read set 17 (stale)
   * - 9
     - write, verdict register
     - C1 from A's C2 result
   * - 10
     -
     - C2 result, verdict into the FIFO
   * - 11
     -
     - write, verdict register

The TCP tracker follows the rules of the interface page. A direction's end advances from its own sequence numbers and from the peer's acknowledgements, because the request carries no payload length. Every fill installs its line with both resync bits set, and the accepted segments from each direction then seed that direction's end and window. Without this, window updates that missed while the fill was outstanding would leave the installed edges behind the connection, and every later segment could be judged invalid.

A direction leaves resync only with a segment that carries ACK. We changed this rule during bring-up, when a handshake's third segment failed its acknowledgement check. The SYN had been accepted on a freshly filled line and had cleared its own resync bit, but a SYN carries no acknowledgement, so the peer's maximum end kept the fill's value. Only a segment with ACK reports the peer's edge, and the interface page now states the rule.

An RST closes the context only at the sender's exact sequence number, so that a blind sender who lands some other sequence number inside the window cannot tear the context down ("Improving TCP's Robustness to Blind In-Window Attacks", section 3.2). Any other RST in window is accepted, because the endpoint must see it to send its challenge ACK, and is held, which leaves the line's state A and state B as they were. The rule was first made in metal alone on release 1.2 (``eco1``), so it is built from one compare and two hold terms on the existing logic, and it adds no register:

.. list-table:: Exact RST in the RTL
   :header-rows: 1
   :widths: 20 20 60

   * - Signal
     - Module
     - Condition
   * - ``seq_change``
     - ``ctc_tcp_track``
     - ``seq ^ end_s``
   * - ``seq_at_end``
     - ``ctc_tcp_track``
     - ``seq_change == 0``, that is ``seq == end_s``
   * - ``seq_after_end``
     - ``ctc_tcp_track``
     - ``seq_change[0] & (seq_change[31:1] == (seq_change[30:0] & end_s[30:0]))``, that is ``seq == end_s + 1`` modulo 2^32
   * - ``hold``
     - ``ctc_tcp_track``
     - ``class_rst & !resync_s & !(seq_at_end | seq_after_end)``
   * - ``commit``
     - ``ctc_bank_pipe``
     - ``accept & !hold``
   * - ``update``
     - ``ctc_bank_pipe``
     - ``lookup_hit & commit``, which drives every field select of the state lines and ``state_write``
   * - ``verdict_state``
     - ``ctc_bank_pipe``
     - ``c1_hit ? (commit ? state_next : c1_state) : TCP_NONE``

``verdict_result`` still follows ``accept``, so a held RST returns accept with the old state. Its key line is written as for every hit, with the age set to the current epoch and the expiring mark cleared. No state line is written, and the C2 result register forwards the unchanged lines to the next slot on the set. A sender in resync (``resync_s``) has not yet reported an end of its own, so its RST closes the context as before. ``seq_after_end`` checks bit by bit that ``seq`` and ``end_s`` differ exactly in the bits that an increment flips, so neither compare holds a carry chain. Both read C1's registers and run beside the window checks, and C2 keeps a single carry chain on every path. An ``end_s`` of 0xFFFFFFFF matches a ``seq`` of 0.

Because the request carries no payload length, ``end[s]`` is the later of the sender's highest sequence number and the receiver's highest acknowledgement, not the receiver's next expected number. That is why ``end[s] + 1`` matches too. After a SYN-ACK at sequence number S the server's end is S, and an RST that the server sends next carries S + 1, since the SYN takes one number. The examples below take a client (direction 0) starting at 1000 and a server (direction 1) at 5000.

1. The server's SYN-ACK (``seq`` 5000, ``ack`` 1001) is accepted, the context is in SYN received, and ``end[1]`` is 5000.
2. An RST from the server at 5001 (``end[1] + 1``) or 5000 closes the context.
3. An RST from the server at 4999 or 5002 is accepted and held, and the context stays in SYN received. The client's challenge ACK (``ack`` 5001) is accepted and moves the context to established, with ``end[1]`` at 5001. The server's answer to it is an RST at 5001, which closes the context.

An RST sent behind data that the client has not yet acknowledged does not match. Say the connection is established and the server sends 1,460 bytes at 5001, so ``end[1]`` is 5001 and the server's next number is 6461. If the client's ACK of 6461 passes first, ``end[1]`` becomes 6461 and the server's RST at 6461 closes the context. If the RST comes first, it is held, because 6461 is neither 5001 nor 5002. A client that missed the data answers with a challenge ACK of 5001, and the server's RST at 5001 then closes the context. A client that has the data takes the RST as exact and sends no challenge ACK. The context then stays established until the aging scanner expires it or a fill evicts it, and a new SYN on the same key is judged invalid meanwhile, since a SYN is valid only in none, SYN sent, time wait and close. With a timeout of 15 epochs for the line's class (``TIMEOUT`` resets to 0xFFFF) the line never expires, and only an eviction removes it. The testbench needs these cases: an RST at ``end[s]``, at ``end[s] + 1``, one below and one above, in each state and direction, the SYN-ACK then RST, the RST behind unacknowledged data, and the challenge ACK then RST.

After each reset, the pipeline writes both key lines of every set invalid, one set per slot, which takes 256 slots (512 cycles). The bank raises ``init_done`` when it finishes.

Verdict FIFO, response crossbar and west buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A verdict is written into the bank's verdict FIFO of four entries at the end of C2, and moves to the bank's verdict register in the next cycle while the bank holds a credit for the verdict's port. Each bank's verdicts run to the west end on a stream of their own, about 36 wires with the credit and status returns. The bank's verdict register drives the spine midpoint register directly, and that register drives the west end. At the west end, each verdict port has a four-entry buffer for every bank, and one round-robin arbiter per port fills the port's output register from them. Verdicts of one port therefore return out of order, tagged. Because the banks hold the credits, a low ``verdictP_ready`` never has to reach a bank within a cycle.

A spare register stands behind each port's output register. The arbiter pops a buffer whenever the spare is empty, and a verdict that finds the output register full waits in the spare. ``verdictP_ready`` therefore steers only the valid bits of these two registers and the load enable of the output register, which goes through its clock gate. It reaches none of the buffers, the arbiter or a data select, because the output register loads from the spare or the arbiter according to the spare's own valid bit. The spare loads on every pop, so it needs no enable from the port either.

Flow-table link and east buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses, expiries and evictions leave each bank on its outbound queue in the order the bank made them, and wait in a two-entry buffer beside the bank, which the bank's ``OUTBOUND_CREDITS`` (2) reserve. A scheduler at the east end grants one waiting record a cycle, round robin, and the granted record joins a merge chain along the spine, with one register for every two bank columns, into a seven-entry east buffer. The buffer feeds the ``ft_out`` output register, with a spare register between them that works like the verdict ports' spare. ``ft_out_ready`` steers only the output register and the spare, never the buffer's pointers and level, which it could not reach within its port budget. Records leave ``ft_out`` on the same cycles as they would without the spare. Grants to the banks nearer the east end are delayed by the chain stages that their records skip, so every record reaches the east buffer a fixed time after its grant and no two records meet in the chain. The scheduler grants only while the buffer and the spare together have room for every record in the chain. Each bank's order is kept, so the engine always sees a key's expiry before a later miss on that key. A bank's credit comes back when its record leaves the buffer beside it.

A bank's misses, expiries and evictions must share this one ordered queue all the way to ``ft_out``. With separate queues for misses and write-backs, a miss can overtake the expiry or eviction record of its key, and the engine then answers the miss from a stale DRAM copy. The message model shows this case (``doc/protocol_models.rst``).

Fills arrive on ``ft_in``. The link hashes the fill's key, takes a fill credit of the bank, and broadcasts the fill along the spine. A bank out of fill credits holds ``ft_in_ready`` low. This is allowed only because the engine never waits on ``ft_in`` before accepting ``ft_out``, and for that the engine must be able to buffer a fill for every pending-miss entry of every bank, 8 x ``NUM_BANKS`` fills (48 at six banks). With less room the block can deadlock. The message model finds the case with room for one fill of the bank: one fill waits on ``ft_in`` for a bank whose fill queue is full, that bank's queued fill waits for an outbound entry, the outbound queue waits for ``ft_out``, and the engine holds ``ft_out`` off because its fill buffer is full. The integration notes state this as an obligation of the engine.

After a core reset, once every bank reports ``init_done``, the link sends one flush record. It then accepts fills and discards them, and the front ends keep ``lookupP_ready`` low, until it takes a fill with ``ft_in_flush`` set after the cycle in which the flush record leaves ``ft_out``. A marker taken earlier is discarded like a fill. The engine sends that marker after every fill that it owed for misses from before the reset. Without the marker, a fill owed for an old miss could meet a new pending entry for the same key and install a context from before the reset.

Aging scanner
~~~~~~~~~~~~~

The scanner walks the sets of all banks together. For each set it sends one AGE request to every bank and waits for every ``age_done`` before the next step, one step every ``SCAN_INTERVAL`` cycles at the fastest (16). The epoch counter advances every ``PRESCALE + 1`` cycles, and the epoch and timeouts reach the banks as levels. At the default prescaler an epoch is one millisecond, and a full pass over 256 sets takes 4,096 cycles at the fastest interval.

Both counters are built so that no wide compare or carry lies on one path. The scanner compares its count with a registered copy of the interval limit, so a write to ``SCAN_INTERVAL`` takes effect one cycle after the register changes. The prescaler counts down in two 16-bit halves, with registered flags for a zero low half and a zero count, so the upper half borrows from a flop. The epoch period stays exactly ``PRESCALE + 1`` cycles, and a write to the prescaler restarts the count as before.

MBIST controller and collars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ctc_mbist`` broadcasts one access per cycle to every macro, 36 at six banks, through the spine pipeline and each bank's edge registers. Each SRAM wrapper contains a collar that takes over the macro's pins while ``mbist_mode`` is high, compares every bit of read data with the expected value when the data returns, and keeps a sticky fail flag per macro. The sequence and its cycle count are given under Memory BIST below.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

``ctc_ring`` runs on ``ring_clk``. It takes a request packet addressed to this node off the ring and holds the ring (``ring_in_ready`` low) until the response's header has left and its data word waits in the output buffer, so the node can take the next word as the data word leaves. Words for other nodes pass through a two-word output buffer, and every ring link has a ``ready``, so a slow downstream node stalls the ring instead of dropping words. The registers (``ctc_regs``) are on ``clk``. A request crosses to them through a request and acknowledge handshake of ``ctc_sync`` synchronizers, with the address and data held in registers that have no reset, so a request that a ring reset cuts short still carries valid data if the core has already seen it.

While a synchronized copy of the core's reset is active, the ring node answers every request with busy itself, without crossing, and it does the same when the core enters reset before it has answered. While the sweep runs, the core side answers busy. Any request that reaches the core right after a short core reset lands in the sweep and is also answered busy, so a write is always applied whole or not at all. Once the core has answered, its acknowledge and response stay up through a core reset until the node drops the request, and the request's synchronizer on ``clk`` has no reset, so the node never copies a response that changes under it.

Bank boundary
-------------

The bank's port list in ``rtl/ctc_bank.sv`` is binding for both levels. Every input is registered at the bank's edge before any logic, and every output comes straight from a register, so each path between the top and a bank is register to register across the spine. Requests come straight from the spine midpoint register, and verdicts go straight to the midpoint register on their way back. Credits and one-cycle pulses replace ready signals on every link.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Group
     - Signals, as seen by the bank
     - Rule
   * - Clock and reset
     - ``clk``, ``rst_n`` in
     - ``rst_n`` is synchronous and active low, already synchronized and pipelined by the top. The bank registers it once more and uses it as the synchronous reset of its flops. No flop in the bank has an asynchronous reset.
   * - Test
     - ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in[31:0]`` in, ``scan_out[31:0]`` out
     - Static in operation. Clock gates take ``test_mode | scan_en`` as their test enable. The RTL ties ``scan_out`` to 0, and the chains are stitched in the layout.
   * - Requests
     - ``req0_*``, ``req1_*`` in (valid, set, dir, key, seq, ack, window, flags, tag), ``req_credit`` out
     - ``reqP_valid`` is high for one cycle per request. The top never has more than ``REQ_QUEUE_DEPTH`` (12) requests outstanding at a bank. ``req_credit`` pulses once for each request that leaves the input queue, at most once a cycle. Both ports may send in one cycle, and port 0's request is queued first.
   * - Fills
     - ``fill_valid``, ``fill_set``, ``fill_key``, ``fill_ctx``, ``fill_absent`` in, ``fill_credit`` out
     - As for requests, with ``FILL_QUEUE_DEPTH`` (2) credits. ``fill_set`` is the set of ``fill_key``, hashed at the top.
   * - Aging
     - ``age_valid``, ``age_set``, ``epoch[3:0]``, ``timeout[15:0]`` in, ``age_done`` out
     - ``age_valid`` is a one-cycle request. The bank keeps it pending until it issues the AGE, then pulses ``age_done``. No new AGE arrives before that pulse. ``epoch`` and ``timeout`` are levels.
   * - Verdicts
     - ``vd_valid``, ``vd_port``, ``vd_tag``, ``vd_result``, ``vd_state``, ``vd_dir`` out, ``vd_credit[1:0]`` in
     - One pulse per verdict. The bank starts with ``VERDICT_CREDITS`` (4) credits per port, sends a verdict for port p only while it holds a credit for p, and gets one back on each ``vd_credit[p]`` pulse.
   * - Outbound records
     - ``ob_valid``, ``ob_type``, ``ob_key``, ``ob_ctx`` out, ``ob_credit`` in
     - One pulse per miss, expiry or eviction record, with ``OUTBOUND_CREDITS`` (2) credits. Flush records are made at the top.
   * - Status
     - ``init_done`` out
     - High from the end of the init sweep until the next reset. Low in ``mbist_mode``.
   * - Memory BIST
     - ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``, ``bist_data``, ``bist_compare`` in, ``bist_fail[5:0]`` out
     - In a cycle with ``bist_valid`` all six macros are accessed at ``bist_addr``, written to ``bist_data`` in every bit with ``bist_write``, else read. With ``bist_compare`` each collar checks every bit of the returning data against ``bist_data`` and sets its sticky fail flag on a mismatch. Macro m is 0 and 1 for the key lines of ways 0 and 1, 2 and 3 for state A, 4 and 5 for state B. Ignored while ``mbist_mode`` is low. The flags clear only on reset.
   * - Latency
     -
     - At most 6 cycles from the edge that captures a request to the edge at which its ``vd_valid`` leaves the output register, in an idle bank.
   * - Timing
     -
     - 1.0 GHz at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV. The SRAM views take a further 10% derate. We aim at about 850 ps per stage, clock to output and setup included. Every spine port leaves 600 ps of the cycle to the top's side (below).

The cycle of each path across the boundary is split at the bank's pins. The bank is built and timed with 600 ps of the 1,000 ps cycle given to the top's side of every spine input and output, with a minimum of 0 ps for hold. The bank keeps the other 400 ps, less 30 ps of uncertainty, for the path between its pin and its edge or output register. In scan shift every port takes 40% of the shift period instead.

For requests and verdicts the top's 600 ps now cover the clock to output of the midpoint register and the repeated wire from it to the bank's pin, about half the spine. That is up to about 280 um at six banks, from the midpoint to the far end of an outer bank, and the same holds for a verdict leaving the bank toward the midpoint. Before the registers beside the banks were removed, the top's side of these paths was a short local hop. The layout must confirm that these hops close. At seven and eight banks the hop grows to about 380 um, and it has not been timed at those counts.

Latency
-------

The limit is 16 cycles from the edge that accepts a lookup (edge 0) to the edge at which its verdict is valid, without contention. The top takes 4 cycles to the bank's capture and 3 from the bank's verdict register, and the bank at most 6, which adds up to 13. The design uses 12 or 13.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - Unit
     - Register
   * - 0
     - front end
     - Port register (the lookup is accepted)
   * - 1
     - front end
     - Skid queue, with the canonical key, direction, bank and set
   * - 2
     - credit stage
     - Credit taken, launch register
   * - 3
     - spine
     - Midpoint register
   * - 4
     - bank
     - Edge register (capture). Top's share: 4
   * - 5 or 6
     - bank
     - Issue register, at the end of the slot's first cycle
   * - 6 or 7
     - bank
     - SRAM read
   * - 7 or 8
     - bank
     - C1
   * - 8 or 9
     - bank
     - C2 result, verdict written into the FIFO
   * - 9 or 10
     - bank
     - Verdict register, ``vd_valid``. Bank's share: 5 or 6 of 6
   * - 10 or 11
     - spine
     - Midpoint register
   * - 11 or 12
     - west end
     - West buffer
   * - 12 or 13
     - west end
     - Output register, ``verdictP_valid``. Top's share: 3

The one cycle of doubt is the slot phase that the request meets at the bank. When both directions of a flow arrive in one cycle, the second is served one slot later, at 14 or 15 cycles. That case is contention and lies outside the limit, and it now stays within 16 as well. The count rests on each spine hop closing in one cycle, which the layout must confirm. Three cycles of margin remain, so a register could be put back on the way to the bank or back if a hop fails to close.

The testbench counts a lookup's latency to the edge at which the verdict port takes the verdict, one edge after the output register loads it, and fails above 16. Its ``+test=latency`` run reads 14 for the uncontended lookups, which is edge 13 in the table above, so the worst slot phase leaves two cycles of margin at the bench's count. Before the spine copies were removed the same run read 16.

Bank slots and throughput
-------------------------

A bank has one slot every two cycles, so the block has ``NUM_BANKS / 2`` slots a cycle. Two lookups a cycle take 2 of them. The scanner at its fastest sends one AGE to each bank every 16 cycles, which is 1 of every 8 slots (12.5%) at any bank count.

Each new flow costs a miss lookup, a FILL, and later an expiry or an eviction. The miss lookup is one of the two lookups a cycle and costs nothing extra. An eviction happens inside the FILL's slot, and an expiry takes a slot of its own. We count the worse case, an EXPIRE for every flow, so with a fraction f of lookups starting new flows the block spends 2f slots a cycle on FILL and 2f on EXPIRE. Two lookups a cycle hold while

   2 + 4f + NUM_BANKS/16 <= NUM_BANKS/2, that is f <= (7 NUM_BANKS/16 - 2) / 4.

The flow-table link gives a second bound. Each new flow sends two records on ``ft_out`` (its miss and its expiry or eviction), and ``ft_out`` carries one record a cycle, so 2 x 2f <= 1 and f <= 25%. While the core runs the link takes at most one fill every two cycles, so fills need 2f <= 0.5 on ``ft_in``, which gives the same 25%.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Per cycle
     - 6 banks
     - 7 banks
     - 8 banks
   * - Bank slots
     - 3.0
     - 3.5
     - 4.0
   * - LOOKUP, two a cycle
     - 2.0 (66.7%)
     - 2.0 (57.1%)
     - 2.0 (50.0%)
   * - AGE at the scanner's maximum
     - 0.375 (12.5%)
     - 0.4375 (12.5%)
     - 0.5 (12.5%)
   * - Left for FILL and EXPIRE
     - 0.625 (20.8%)
     - 1.0625 (30.4%)
     - 1.5 (37.5%)
   * - New-flow rate allowed by the slots
     - 15.6%
     - 26.6%
     - 37.5%
   * - New-flow rate allowed by ``ft_out`` and ``ft_in``
     - 25%
     - 25%
     - 25%
   * - Two lookups a cycle hold up to
     - 15.6%
     - 25%
     - 25%

For example, at six banks with 10% new flows the banks are busy 2 + 0.375 + 0.4 = 2.775 slots of 3 (92.5%). The power-virus run has no new flows, and its hits with the scanner at full rate keep 2.375 of 3 slots busy at six banks (79.2%, against 62.5% at eight), above the specification's limit of 50%. The rate holds on random flows, where each lookup's bank is a free draw, and not only for lookups spread evenly over the banks. The bench run ``+test=workload`` takes each lookup on a random cached flow of its port and fails below 1.98 lookups a cycle or 50% of the slots busy. That window gives the judged figures and the activity for power and IR. A second window then visits every bank once in shuffled rounds, as an extra figure, and a third measures the rate with new flows (below). ``make throughput`` at the frozen queue depths (commit 216da6f) gave:

.. list-table::
   :header-rows: 1

   * - Banks
     - Lookups a cycle, random flows
     - Slots busy, random flows
     - Lookups a cycle, rounds
     - Slots busy, rounds
   * - 6
     - 1.995
     - 79.0%
     - 2.000
     - 79.2%
   * - 7
     - 2.000
     - 69.7%
     - 2.000
     - 69.6%
   * - 8
     - 2.000
     - 62.5%
     - 2.000
     - 62.5%

The workload run ends with three new-flow windows, which measure the rate with new flows, and ``+test=newflow`` runs them alone. Every line of every bank is installed afresh with an established flow of class 3, which never expires (``TIMEOUT`` 0xFFFF), and the scanner runs at its fastest. Each lookup on either port is a SYN on a new random key with a chance of 5%, 10% and then 15% (``+newflow_percent`` measures one share alone), and otherwise an ACK with a random window, in alternating directions, on a flow of the port whose bank is a free draw. The bench draws the bank first and then a random flow of the port in that bank that the reference model holds as established, drawing the bank again if there is none. The engine answers each miss record 10 to 40 cycles later with a present fill, which evicts a line. Each window counts lookups over 20,000 cycles after 3,000 cycles of its share, and fails below 1.98 a cycle. It reports each bank's share of the window's lookups and the number of banks drawn again. The windows draw from a seed of their own (``+newflow_seed``, 3 by default). At 15% the load keeps 2 + 2 x 0.15 + 0.375 = 2.675 of 3 slots a cycle busy at six banks (89%), since each eviction happens inside its FILL's slot. With lookups on random banks a bank's backlog grows as its slots fill, and a bank then has all 12 request credits in use at times. Its lookups wait in the issue windows, up to thirteen in each, while the ports go on to other banks. At 15% the windows read 1.995 to 1.998 lookups a cycle over newflow seeds 1 to 8 at six banks and 2.000 at eight (run r29).

Bench run ``+test=newflow_expire`` measures the budget's worse case, in which new flows end in expiries. In each bank 64 sets drawn at random hold two established flows of class 3, which never expire (``TIMEOUT`` 0xFFF0), an epoch is 512 cycles and the scanner runs at its fastest. Each lookup is a SYN on a new random key in one of the bank's other 192 sets with a chance of 15%, and otherwise an ACK with a random window on one of the port's established flows, each in a bank drawn at random. The engine answers each miss 10 to 40 cycles later with an established flow of class 0, which nothing touches again, so it is idle after one epoch and expires when the scanner next reaches its set, unless a later new flow of the set evicts it first. The run counts lookups over 20,000 cycles after 6,000 at the load and fails below 1.98 a cycle. At seven and eight banks a second window runs at 24%. At six banks about 87% of the new flows end in an expiry and the load asks for about 2.86 of the 3 slots a cycle. The scanner takes the slots that the lookups leave (Scheduler), and the run reads 1.995 to 2.000 over newflow seeds 1 to 8, with about 92.7% of the slots busy and the scanner at about 840 steps in the window against 1,256 at its fastest. At seven banks it reads 2.000 at 15% and 1.997 to 1.999 at 24%, and at eight banks 2.000 at both (newflow seeds 1 to 4, run r31).

A sweep in which every line expires does not fit the budget at six banks either. Its expiries come in a burst, up to two per AGE, so a bank then needs 2 EXPIRE slots of every 8. At seven and eight banks the slots left after lookups and AGE (2.4 and 3 of every 8) cover them. At six banks only 1.67 are left, so the banks crowd, the AGEs and their EXPIREs wait behind the backlog, and the scanner slows for the pass instead of the lookups. Bench run ``+test=sweep``, run by ``make bench`` outside the sign-off bench, measures the pass on random flows. Every line holds a context of class 0 that is idle after one epoch (``TIMEOUT`` 0xFFF0, prescaler 199), and the engine holds its fills, so every bank's pending-miss table is full and every lookup is a held miss that touches no line. Both ports offer a lookup every cycle, each on a bank drawn at random. The run counts lookups over the 4,096 cycles after the write that sets ``CONTROL[0]`` is answered, and fails below 1.98 a cycle. A second pass with the banks in shuffled rounds is reported as an extra figure. It reads 2.000 over seeds 1 to 4, with the scanner at 197 to 210 steps in the window against 256 at its fastest (run r31). At eight banks it reads 2.000. The aging run (``+test=aging``) checks that a bank saturated by lookups still expires its idle lines.

The pending-miss table bounds how fast new flows are installed, not how fast lookups are answered. With an engine round trip of T cycles, a bank has at most 8 misses outstanding, so the block installs at most 8 x ``NUM_BANKS`` / T new flows a cycle (0.192 at six banks for T = 250). Lookups beyond that still get a verdict at full rate, with result 3 (miss held).

Credits and buffers
-------------------

Each credit loop below is counted through the registers of the RTL, from the edge at which a credit is spent to the first edge at which it can be spent again. A loop of L cycles carries at most one transfer per credit per L cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Quantity
     - Value
     - Loop
     - Why it suffices
   * - ``REQ_QUEUE_DEPTH``
     - 12
     - 6 or 7
     - Launch at c, bank capture at c+2, issue at c+3 or c+4, credit counted at c+5 or c+6, reused at c+6 or c+7. A bank issues one request every 2 cycles, so 4 credits keep it busy on lookups alone, and the rest absorb runs of lookups to one bank. With random flows each bank's share of the lookups arrives in random runs, and while a bank is full its lookups wait in the skid queues. At six banks every bank is about 79% busy, so a run drains slowly: with 8 entries the workload fell to 1.954 lookups a cycle when each lookup's bank was a free draw. With 12 it keeps 1.985 to 1.998 over seeds 1 to 7, and with 16 it kept 1.997 to 2.000 for about 940 more flops per bank (``runs/r07_queue_depths.rst``). The pointers wrap by compare, since 12 is no power of two.
   * - ``FILL_QUEUE_DEPTH``
     - 2
     - 5 or 6
     - 2 fills per 6 cycles per bank (0.33 a cycle), against at most 0.5 fills a cycle on ``ft_in`` for all banks together. A run of fills to one bank only holds ``ft_in_ready`` low for a while.
   * - ``VERDICT_CREDITS``
     - 4 per port
     - 7
     - Verdict register at v, midpoint at v+1, west buffer at v+2, output register at v+3, credit back at the bank at v+5, counted at v+6, reused at v+7. A bank makes at most one verdict every 2 cycles, so it needs 3.5 credits to keep its full rate toward one port, and the 4 leave half a credit to spare. On average a bank sends only 1/``NUM_BANKS`` verdicts a cycle to each port.
   * - Verdict FIFO
     - 4
     -
     - Reserved when a lookup issues. Covers the two lookups still in the pipeline when the FIFO starts to drain.
   * - West buffers
     - 4 x ``NUM_BANKS`` per port
     -
     - One entry per credit, 24 per port at six banks, about 1,100 flops in all (32 per port and about 1,500 flops at eight).
   * - ``OUTBOUND_CREDITS``
     - 2
     - 9 or 10
     - One record every 5 cycles per bank (0.2 a cycle), while ``ft_out`` drains one a cycle for all banks, which is 1/``NUM_BANKS`` of a cycle for each when all of them send (1/6 at six banks). The loop runs from the bank through the buffer beside it, the scheduler at the east end and back, one cycle longer for the banks that skip a chain register.
   * - Buffers beside the banks
     - 2 x ``NUM_BANKS``
     -
     - One entry per credit, 12 records of 316 bits at six banks, about 3,800 flops (16 records and 5,056 flops at eight). This is the top's largest store.
   * - East buffer and spare
     - 7 + 1
     - 7
     - The scheduler grants only while the buffer and the spare have room for every record in the chain, so the chain never stalls. A grant holds its place from the grant until its record leaves the buffer, ``SEGMENTS`` + 5 cycles (7 at six, seven and eight banks), so 8 places let ``ft_out`` carry a record every cycle. With 3 + 1 it carried at most 0.57 a cycle, and a sweep in which every line expires stalled the outbound queues and dropped lookups to 0.332 a cycle. The spare keeps ``ft_out_ready`` off the buffer's pointers.
   * - ``OUTBOUND_DEPTH``
     - 4
     -
     - 2 entries for the operations between issue and C2 (one every 2 cycles over 3 stages) and 2 for records that wait for a credit.
   * - ``EXPIRE_DEPTH``
     - 4
     -
     - An AGE holds 2 entries from its issue until C2 says how many it used, and issues only while 2 entries are free. The other 2 let the next AGE go ahead while the last one's expiries wait for low-priority slots.
   * - ``PENDING_MISSES``
     - 8
     - engine
     - Bounds the misses that the engine can owe a bank, 8 x ``NUM_BANKS`` in all (48 at six banks). The engine must buffer that many fills, so that it can always accept ``ft_out`` without waiting for ``ft_in``. With less room the block can deadlock (Flow-table link and east buffer).
   * - Skid queue
     - 16
     -
     - The request in the port register, the one that may be accepted while the registered ``ready`` is still high, one so that a port at full rate runs without bubbles, and thirteen for lookups that wait for full banks. With random flows and 15% new flows at six banks, a bank is at times full, and each port then collects about one lookup in six for it. With eight entries the new-flow window at 15% read 1.970 to 1.984 lookups a cycle over newflow seeds 1 to 8, with twelve 1.987 to 1.997 and with sixteen 1.995 to 1.998 (run r29).

At two lookups a cycle, each verdict port carries one verdict every cycle and has no spare rate. The west buffers absorb the variation in bank delay, and when they fill, the credits carry the stall back to the lookup ports. This is why the specification's limit on measured throughput is 1.98 lookups a cycle, and the virus run shows what it costs.

With ``ft_out_ready`` held low, the outbound credits run out, the outbound queue fills with reserved entries, and the bank stops issuing LOOKUP, EXPIRE and FILL. It restarts as soon as the engine takes records again. Nothing is lost, and the engine cannot deadlock the block as long as it buffers a fill for every pending-miss entry of every bank and so accepts ``ft_out`` without waiting on ``ft_in``.

The loop counts rest on every spine hop closing in one cycle, which the layout must confirm. A register added to a hop lengthens its loop by one cycle. The request, fill and outbound credits would still cover their rates. The verdict loop would grow to 8 cycles, which the 4 credits still cover at a bank's full rate toward one port with nothing to spare, and a second added register would leave them short.

Memories
--------

Each bank holds six SRAMs, 36 in all at six banks (42 at seven, 48 at eight), each behind a wrapper that contains its MBIST collar. The kit's macros are ``fakeram_256x128`` (16.72 x 84 um) and ``fakeram_256x64`` (16.72 x 42 um), single-port, with their pins on one long side on M4.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Line
     - Macro
     - Per way
     - Content
   * - Key line
     - 256x128
     - 1
     - Key (119:0), valid (120), expiring (121), timeout class (123:122), age (127:124)
   * - State A
     - 256x128
     - 1
     - End and maximum end of each direction
   * - State B
     - 256x64
     - 1
     - Maximum window and scale of each direction, TCP state, originator direction, resync bits

The key line's positions are the ``LINE_*`` constants of ``rtl/ctc_pkg.sv``. State A and state B keep the layouts that the interface page gives for the context, so a fill's context is written and an eviction's read without any reordering. A hit writes back the hit way's key line (age and mark) and its state A and B (192 bits).

The kit's timing views are typical only (clock to output 218 ps, setup and hold 50 ps). We derate them by a further 10%, and every figure that rests on them is an estimate. The kit's simulation model ORs the data of successive writes, so the testbench and the netlist simulations use a model of our own.

Clocks, resets and test
-----------------------

Clocks and clock gates
~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.0 GHz in operation and in memory BIST, and at 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz in every mode and is asynchronous to ``clk``. Signals cross between the two clocks only in the ring's handshake and in the copy of the core's reset that the ring node watches, each through ``ctc_sync``. Clock gates sit behind ``ctc_clock_gate``, the kit's ICG with its test enable on ``test_mode | scan_en``, so every gate is open during scan shift.

Core reset
~~~~~~~~~~

Core flops use a synchronous reset, because ASAP7's scan flops have no asynchronous reset. ``ctc_reset_sync`` takes ``rst_n`` into ``clk`` through two flops, for assertion and release alike, and its output is both the core's reset and the gate of every ``ready`` and ``valid`` output. The core therefore enters reset, and its ports stop accepting and offering transfers, on one and the same edge, two to three cycles after ``rst_n`` falls. Lookups accepted before that edge get no verdict. The top pipelines the synchronized reset to the banks, and each bank registers it once more. The shortest reset pulse and the power-up sequence are given in the integration notes (``doc/integration.rst``).

A ``ready`` gated by an asynchronously asserted reset would fall at an arbitrary time within a cycle, and the neighbouring logic, which keeps running, could see the change inside its setup window. Synchronizing the assertion as well avoids this.

A core reset clears every line, the pending-miss tables, the queues and the registers on ``clk``, and restarts the init sweep. The ring keeps running and answers busy. After the sweep the flush handshake runs (Flow-table link), and only then does ``lookupP_ready`` rise.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is taken into ``ring_clk`` in the same way. A ring reset alone clears the ring node and the ring side of the crossing, and the core keeps its registers and its traffic. While the node is in reset, ``ring_in_ready`` and ``ring_out_valid`` are low.

Scan
~~~~

Scan is full and muxed. Chains hold at most 280 flops, against the specification's limit of 300, and never mix clocks. Each bank has 32 chains of its own, and the placed bank's 8,588 scan flops give chains of 268 or 269 (run r32). The top's chain count follows the bank count as 10 x ``NUM_BANKS`` + 16, one chain for its ``ring_clk`` flops and the rest for its ``clk`` flops, which grow with the bank count and the issue windows. At six banks the placed top holds 19,471 ``clk`` scan flops on 75 chains of at most 260, and 90 on ``ring_clk`` (run r32). The constants are ``BANK_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` in ``rtl/ctc_pkg.sv``, so ``scan_in`` and ``scan_out`` are 42 x ``NUM_BANKS`` + 16 bits wide, 268 at six banks (310 at seven, 352 at eight). The synchronizers stay off the chains. Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. In shift both clocks run at 100 MHz, so one load of 280 flops takes 2.8 us.

Memory BIST
~~~~~~~~~~~

``mbist_mode`` changes only while ``rst_n`` is asserted, so the top's logic takes it through one register, and each bank registers it once more for its own use. The cycle that this costs passes while the core is still in reset. While it is high, the collars own the SRAMs, every functional ``ready`` is low, the bank schedulers and the scanner issue nothing, and ``init_done`` stays low. At the release of ``rst_n``, ``ctc_mbist`` runs March C- on all 6 x ``NUM_BANKS`` macros in parallel, 36 at six banks. Its six elements are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 (MBIST and LBIST overview, section "MBIST: March algorithms for memories"). That is 10N accesses per macro. With N = 256 words and one access a cycle, the run takes 2,560 cycles, and the controller then waits 32 cycles for the last compares to come back along the spine, 2,592 cycles in all (2.6 us). The done flag and the 36 fail flags are read over the ring. ``MBIST_FAIL0`` to ``MBIST_FAIL2`` have room for the 48 flags of eight banks, and the bits above the last macro read 0. The core leaves the mode through a reset with ``mbist_mode`` low, which runs the init sweep. The March C- run must pass in simulation on the final netlist.

Floorplan
---------

Bank
~~~~

The bank is a 3:2 rectangle with a first cut of 180 x 120 um. The placed area sets its final outline at RTL freeze, at the specification's utilization of 56%.

.. list-table:: Bank area
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 4 macros 256x128 (16.72 x 84 um)
     - 5,618
   * - 2 macros 256x64 (16.72 x 42 um)
     - 1,404
   * - 6,500 scan flops (``SDFHx1``, 0.36 um2)
     - 2,370
   * - 17,500 other instances at about 0.1 um2
     - 1,750
   * - Upsizing in repair and large clock buffers, about 15% of the cells
     - 620
   * - Total
     - 11,760

The total is 54% of the 21,600 um2 outline of the first cut. At 56% the outline would shrink to about 20,900 um2, 177 x 118 um at 3:2.

The bank came out larger than this estimate, with 7,595 flops instead of 6,500, so the first cut stays. On the kit's placement grid it measures 180.036 x 119.88 um, with the core inset by 1.08 um, and the first placement filled it to 56.5% (``runs/r01_first_placement.rst``). That figure rested on placement before the clock tree. At RTL freeze the input queue had grown to 12 entries, and the outline grew to 187.704 x 125.28 um (464 rows), which the routed bank fills to 55.0% (``runs/r08_bank_rebuild.rst``).

All ports lie on the long edge that faces the spine (the south edge in the bank's own orientation), with the clock pin at its middle. There are about 1,260 signal pins, placed on M5 at a mean spacing of 0.14 um, one every third track. The six macros stand along the far edge as five columns 84 um tall, the two 256x64 stacked in one column. The macros keep R0 or MY, so their horizontal M4 supply pins meet the vertical M5 straps, and each pair is turned so that its pins face a shared channel:

* The key lines of ways 0 and 1 face each other across the compare channel, where C1 compares both keys.
* The state A macros face each other across the update channel, where C2 forms the write-back.
* The state B stack faces a third channel.

The columns take 5 x 16.72 = 83.6 um of the width, which leaves about 96 um for the three channels, the gaps between them and the side edges, each above the 2 um macro halo. Under the macros, a band of about 32 um along the port edge holds the edge registers, the input queue, the verdict FIFO, the outbound and expiry queues and the pending-miss table. These hold most of the bank's flops, about 1,900 of them in the input queue alone.

The bank routes signals on M1 to M6. Its power grid uses the M1 and M2 rails, vertical straps on M5 and horizontal straps on M6, and the M6 straps are its supply pins.

Top
~~~

The top places the six banks in two rows of three about a spine 80 um high, banks 0 to 2 in the north row and 3 to 5 in the south row, each from west to east. The south row is mirrored (MX) so that both rows face the spine. Channels between banks are 8 um, against the specification's limit of 10 um, and the banks keep 4 um from the die edge. With the bank's outline of 187.704 x 125.28 um the die is

* 3 x 187.704 + 2 x 8 + 2 x 4 = 587.1 um wide,
* 2 x 125.28 + 80 + 2 x 4 = 338.6 um high.

The south row spans y = 4 to 129.28 um, the spine 129.28 to 209.28 um and the north row 209.28 to 334.56 um. Top-level cells are placed only in the spine and its mouths, and the rows above and beside the banks are removed. The scripts in ``flow/fernbird_ctc/`` compute the die from the bank's abstract, so it follows the bank's outline at every bank count.

.. list-table:: Die by bank count
   :header-rows: 1

   * - Banks
     - North row
     - South row
     - Die (um)
   * - 6
     - banks 0 to 2
     - banks 3 to 5
     - 587.1 x 338.6
   * - 7
     - banks 0 to 3
     - banks 4 to 6, the east place empty
     - 782.8 x 338.6
   * - 8
     - banks 0 to 3
     - banks 4 to 7
     - 782.8 x 338.6

At seven banks the empty place at the east end of the south row lies beside the east mouth and is left to the flow-table link and the spine's cells. The seven- and eight-bank floorplans are kept in the flow as variants, and the spine, pins and channels keep the same rules.

.. list-table:: Pins of the top
   :header-rows: 1
   :widths: 14 52 34

   * - Edge
     - Ports
     - Placement
   * - West
     - ``lookup0_*``, ``lookup1_*``, ``verdict0_*``, ``verdict1_*`` (502 pins)
     - Spine mouth, M4 and M6
   * - East
     - ``ft_out_*``, ``ft_in_*`` (636 pins)
     - Spine mouth, M4 and M6
   * - North
     - ``clk`` at the middle, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``, ``ring_*``, ``ring_node_id``, the scan chains of the north row and of the top
     - M5 and M7
   * - South
     - The scan chains of the south row
     - M5 and M7

The spine's horizontal tracks on M4 (48 nm pitch) and M6 (64 nm pitch) number 1,666 + 1,250, about 2,900 over 80 um. The busiest cut lies toward the west mouth:

.. list-table:: Wires at the busiest spine cut
   :header-rows: 1
   :widths: 52 24 24

   * - Bus
     - 6 banks
     - 8 banks
   * - Request buses, 2 x about 235
     - 470
     - 470
   * - Verdict streams, about 36 per bank
     - 216
     - 288
   * - Merged outbound records
     - 330
     - 330
   * - Fill broadcast
     - 330
     - 330
   * - Aging, epoch, timeouts and BIST broadcast
     - about 30
     - about 30
   * - Total
     - about 1,380
     - about 1,450

That is about half of the tracks. At 70% of them routable, about 650 tracks remain at six banks (600 at eight) for the spine's own cells, pipeline registers, repeaters and hold buffers. A 60 um spine would have had 2,187 tracks, about 1,580 after routing derates and straps, which left almost nothing beside the through-wires, and that is why the spine is 80 um.

A global-route estimate of the placed six-bank top counts 1,694 nets across its busiest cut (x = 152 um) against 2,913 tracks, 58%. The count is higher than the table because the spine's own nets between its pipeline registers and buffers cross the cut too. It is an estimate from placement, and the top has not been routed yet.

The top routes signals up to M7, and over the banks on M7 alone. The scan chains of the north row leave the banks on their spine edge and reach the north edge over the banks on M7 and through the channels.

Clock tree
----------

The insertion delay from ``clk`` to any register must stay at or below 600 ps, and the skew below 100 ps through the hierarchy. We plan 300 ps from the port to the bank clock pins and at most 200 ps inside a bank, which leaves 100 ps of margin. The skew is shared 40 ps in the bank, 40 ps across the top and 20 ps for the difference between the bank's timing view and the routed bank.

``clk`` enters at the middle of the north edge (x = 282.05 um at six banks), which lies over bank 1, and comes down over that bank on M7 to the middle of the spine (y = 163.88 um). There it feeds a balanced trunk that runs 188 um east and west to the middle of the outer bank columns, and each column's branch feeds the clock pins of its north and south banks 40 um away. An outer bank's pin is then 164 + 188 + 40 = 392 um of wire from the port. The middle column's pins are only 164 + 40 = 204 um away, so their branch is delayed to match. This is the plan for the tree, and the top's tree has not been built yet.

At seven and eight banks the middle of the north edge (x = 391.4 um) lies over the channel between banks 1 and 2, and the clock runs down that channel to the spine. The feed to the bank pins at eight banks is described under Eight-bank derivative.

The top's own registers are balanced to the banks' registers, not to the bank pins. Their branches therefore carry the bank's internal latency as well, taken from its timing view. With a single trunk feeding both, the spine registers would clock about 220 ps before the bank registers, and most of the about 6,700 bits from the top to the banks would miss hold at FF. SRAM clock pins join the register tree, not a separate macro tree. ``ring_clk`` has a small tree of its own from the north edge to the ring node in the spine.

Power and IR drop
-----------------

For IR analysis each 256x128 macro draws 2.4 mW and each 256x64 1.4 mW, accessed every cycle. That is 12.4 mW per bank and 74.4 mW for the SRAMs of six banks (99.2 mW at eight). The logic's power comes from the power-virus run, with both ports at full rate, alternating-direction hits on random flows, random windows and the scanner at its maximum rate.

The static drop may reach 3% per rail at 1.25 times the virus power. The drops of the two levels add, so the bank gets 1.0% and the top 2.0%. The top takes the larger share because its path from the bumps through M9, M8 and M7 carries the current of every bank. Static drop is linear in current, so at the virus power itself the limits are 0.8% for the bank and 1.6% for the top, and 2.4% for the two together. The flat estimate adds the worst drop inside any bank to the top's worst drop at a bank's supply pins.

The grid of the top has vertical M7 straps that meet the banks' M6 pins, and M8 and M9 carrying power from bumps at a 48 um pitch over the whole block, VDD and VSS alternating. The bump array is centred on the die with 16 um pads kept inside it, which gives 12 x 7 bumps at six banks and 16 x 7 at seven and eight. The M8 and M9 straps repeat every 8 um, a sixth of the bump pitch, and are offset so that every pad covers exactly two M9 straps of its own net. The floorplan writes the feed points under each pad for the IR analysis. The hot spots are expected at the macro pins, where the read data, the 120-bit compares, the 192-bit write-back and the clock buffers crowd. They are cleared with local straps and vias and by spreading clock buffers, never by lowering activity or frequency, and the IR maps from before and after each fix are kept with the run records.

Spare cells and the revision register
-------------------------------------

A change after tape-out is made in the metal layers alone, so every level carries spare cells that a later change can wire up, and the top carries a revision register whose value such a change can set. Release 1.2 added both to release 1.1, which had neither. The first change made this way was ``eco1`` on release 1.2 (``eco/README.rst``), and release 1.3 carries it in the RTL and lays every level out anew.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (ring address 0x0B, read-only) holds the base-layer revision in bits 15:8 and the metal revision in bits 7:0, and reads 0x0300 at both tops. Each of its 16 bits comes from a tie cell of its own in ``ctc_revision_bit``, which also holds a tie of the other polarity whose output is left open. Synthesis keeps both, the flow sets them and their nets dont-touch before the floorplan's tie repair, and after global placement the unused tie is put beside the used one (``flow/scripts/revision_ties.tcl``). A metal change then moves the register's read input from one tie to the other. The register came in after RTL freeze, for the review of the spare cells and the first metal-only change (DR-26 to DR-30 in ``doc/design_review.rst``), and the bank's RTL is unchanged by it.

Spare plan
~~~~~~~~~~

Every level uses one cluster, in LVT, the levels' first flavour, so that a change can use a spare without a swap, which would be a base-layer change:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``INVx1``, ``BUFx2``
     - 1 each
     - inversion, repeaters
   * - ``HB1xp67``
     - 1
     - delay cell, for hold after a change
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - small logic and the reduction of a compare
   * - ``XOR2x1``, ``XNOR2x1``
     - 2 each
     - bit compares
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - muxes and hold terms
   * - ``SDFHx1``
     - 1
     - a register
   * - ``TIELOx1``
     - 3
     - tie-offs, each feeding at most 12 of the cluster's inputs

The 13 gates have their inputs on the cluster's ties, their outputs open, and dont-touch. The flop is not dont-touch, because the clock tree builder stops on a dont-touch flop. Its data input is tied, its clock is ``clk`` from the port and its scan enable ``scan_en``, so the tree clocks it and the stitch puts it on a chain like any other flop. It is tested by scan, and a change that uses it needs no clock or chain work.

``flow/scripts/spare_cells.tcl`` inserts the clusters after the first global placement, before the chains are stitched, and detailed placement legalizes them. It cuts the core into bins of a regular grid and puts a cluster at the centre of the placed cells of each bin that holds enough of them. Over the regions where a change is likeliest, which it finds from the registers that the level names, the grid is finer. It then adds a cluster at the centre of the cells around the cell farthest from any cluster, until every placed cell lies within the reach target (Manhattan distance), which catches the channels and corners that the grid skips.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - ``ctc_bank``
     - ``fernbird_ctc``, ``fernbird_ctc8``
   * - Regular grid
     - 24 x 24 um, at least 200 cells a bin
     - 48 x 40 um (two bins across the spine), at least 300 cells a bin
   * - Finer grid
     - 8 x 8 um over the tracker's registers: the ends (``u_pipe.c1_end_*``, ``c1_maxend_*``) in the state A channel and the window scales (``c1_mw*``) in the state B channel
     - 32 x 32 um over the front ends and the ring registers (``u_front0``, ``u_front1``, ``u_regs``, ``u_ring``)
   * - Reach target
     - 28 um
     - 48 um
   * - Plan
     - about 2% of the logic cells
     - about 1%

The bank's clusters count in its utilization, and the bank keeps its outline. Its 50 clusters (25 on the regular grid, 19 on the finer one and 6 fill-ins) hold 700 spare gates and flops and 150 ties, 2.1% of its 33,000 routed logic cells. They cover about 100 um2, 0.45% of the core, and the routed bank fills 56% of its core (run r24). Its chains grow from 8,534 to 8,584 flops, the longest from 267 to 269 of the 280 allowed. A 32-bit compare needs 32 XOR or XNOR cells and about 31 gates for the reduction. In the state A channel, where the tracker compares sequence numbers with the ends, the 32nd nearest XOR or XNOR spare lies 15 um from the middle of the compare's registers.

At the tops the clusters count in the spine's utilization, and the outlines stay. The six-bank top holds 40 clusters (23 on the regular grid, 13 on the finer one and 4 fill-ins), 560 spare gates and flops, 0.87% of its 64,582 logic cells; the eight-bank top holds 57 (32, 14 and 11), 798 spares, 1.05% of 75,913 (run r24). Every logic cell lies within 48.3 um of a spare of each kind at six banks and 49.0 um at eight. The 32nd nearest XOR or XNOR lies within 97 um of the middle of every top stage's registers. The flow-table link is the farthest, 96.6 um at six banks and 79.9 um at eight, because its registers run the length of the spine and their middle lies between two columns of clusters. The top's own chains hold 90 to 232 flops at six banks (56 chains) and 90 to 206 at eight (72).

Census
~~~~~~

``make spare-census-bank`` and ``make spare-census-top`` (with ``NUM_BANKS`` for the top) read a level's final layout, or its detailed placement before there is one, and pass only if every rule below holds. A logic cell is a standard cell outside the clock tree, the taps, the fill and the spares. The reach limits are above the insertion targets because the clock tree and timing repair add cells after the spares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - ``ctc_bank``
     - tops
   * - Spare gates and flops over logic cells
     - 1.5 to 3%
     - 0.7 to 1.5%
   * - Farthest logic cell from the nearest spare of each kind
     - 40 um
     - 64 um
   * - 32nd nearest XOR or XNOR from each pipeline stage (the median of its registers)
     - 60 um
     - 100 um
   * - Free spares of each kind (output open, inputs on the cluster's ties)
     - all in release 1.2, at least half after a change
     - the same

The census is seen to fail on the bank's layout with the west half's XOR and XNOR spares taken out (``make spare-census-bad-case``).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Target
     - Limit
     - Design value
   * - Core clock
     - 1.0 GHz at SS (0.63 V, 100 C), hold also at FF
     - 850 ps per stage with derates
   * - Ring clock and scan shift
     - 100 MHz each, ring asynchronous
     -
   * - Clock uncertainty and OCV
     - 30 ps setup, 8 ps hold, 5% derate
     - SRAM views a further 10%
   * - Port budgets
     - Per interface, in the integration notes
     -
   * - Latency without contention
     - 16 cycles
     - 12 or 13 (bench: 14 at the verdict's transfer)
   * - Throughput in the virus run
     - 2 lookups a cycle, at least 1.98 measured
     - 2, up to the new-flow rates above (bench: 2.000 at six banks)
   * - Bank slots busy in the virus run
     - at least 50%
     - 79.2% at six banks (bench: 79.2%)
   * - Clock skew
     - 100 ps
     - 40 bank, 40 top, 20 view
   * - Insertion delay
     - 600 ps
     - 300 to the bank pins, 200 inside
   * - SLVT cells
     - at most 35%, LVT free
     -
   * - Bank utilization
     - 56%
     - 55.0% routed in 187.704 x 125.28 um
   * - Top channels
     - 10 um
     - 8 um, die 587.1 x 338.6 um at six banks
   * - Static IR drop per rail at 1.25 times virus power
     - 3%
     - 1.0% bank, 2.0% top
   * - Static IR drop at virus power
     - 0.8% bank, 1.6% top
     -
   * - Scan chain length
     - 300 flops
     - 280 flops (placed bank: 238)
   * - Scan chains
     -
     - 32 per bank, 76 at the top, 268 in all at six banks
   * - Placed instances
     - about 210,000
     - 6 x 29,415 + 52,300 = 228,800 (estimate from the first placement)
   * - Top level after synthesis
     - about 18,000 cells, an estimate
     - about 24,300 cells, 11,533 flops at six banks (estimate)
   * - SRAMs
     - 48 at eight banks, 6 per bank
     - 36 at six banks
   * - Signal layers
     - bank M1 to M6, top up to M7
     -
   * - Power layers
     - M8 and M9, bumps at 48 um
     - 12 x 7 bumps at six banks

Eight-bank derivative
---------------------

The DPU's plan calls for eight banks, 4,096 contexts in 48 SRAMs, and that block is the first derivative, ``fernbird_ctc8``. It reuses the signed-off ``ctc_bank`` as it stands, with its GDS, abstract, timing views and sign-off run, and builds a new top from the same sources with ``CTC_NUM_BANKS`` defined as 8. The derivative is a sign-off level of its own (``signoff/fernbird_ctc8.toml``, which includes the locked ``signoff/fernbird_ctc8.limits.toml``), and the flow builds it into ``build/fernbird_ctc8``, so the six-bank release keeps its own netlists, layouts and views. Clocks, modes, port prefixes and supplies are those of the base, and every target in the table above holds for the derivative as it does for the base.

.. list-table:: The derivative beside the release
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release, six banks
     - Derivative, eight banks
   * - Banks, contexts, SRAMs
     - 6, 3,072, 36
     - 8, 4,096, 48
   * - Die (um)
     - 587.112 x 338.56
     - 782.816 x 338.56
   * - Die area goal (um2)
     - at most 198,800
     - at most 265,100
   * - Bumps
     - 12 x 7
     - 16 x 7
   * - Top scan chains (``clk`` and ``ring_clk``)
     - 76 (75 and 1)
     - 96 (95 and 1)
   * - ``scan_in`` and ``scan_out`` width
     - 268
     - 352
   * - Bank slots a cycle
     - 3.0
     - 4.0
   * - Spine registers on a lookup's path, each way
     - 2
     - 2, or 3 where the placed timing needs it

Bank reuse
~~~~~~~~~~

No bank source reads ``NUM_BANKS``, and it must stay so, because the bank elaborated under the derivative's define has to be the signed-off bank. Everything that changes with the bank count is generated on ``NUM_BANKS`` in the top's own modules (the front ends and hash, ``ctc_req_credit``, ``ctc_req_xbar``, ``ctc_rsp_xbar``, ``ctc_ft_link``, ``ctc_ager``, ``ctc_mbist``, ``ctc_regs`` and ``fernbird_ctc``) and in the top's scan count, and at six banks it elaborates to the released logic. The bank still reads ``ctc_pkg``, where the define is taken, so the equivalence checker proves the bank built with ``CTC_NUM_BANKS`` at 8 equal to the bank built without it (``make bank-define-equivalence``). An edit to any file that the bank reads is a change to the released bank and makes its sign-off run stale for both tops.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative's floorplan is the base's with a fourth column of banks. With the bank's outline of 187.704 x 125.28 um, 8 um channels, the 80 um spine and 4 um from the banks to the die edge, the die is

* 4 x 187.704 + 3 x 8 + 2 x 4 = 782.816 um wide,
* 2 x 125.28 + 80 + 2 x 4 = 338.56 um high,

which is 265,030 um2. Banks 0 to 3 form the north row and banks 4 to 7 the south row, each from west to east, and the south row is mirrored (MX) as before. The rows and the spine keep the base's heights (south row y = 4 to 129.28 um, spine 129.28 to 209.28 um, north row 209.28 to 334.56 um), and the columns start at x = 4, 199.704, 395.408 and 591.112 um. The middle of the die, x = 391.408 um, falls in the channel between the second and third columns, and the clock enters there. The floorplan scripts compute the die from the bank's abstract and the bank count, so none of their settings is specific to eight banks.

The sign-off limits hold the die to at most 265,100 um2. That leaves 70 um2, about 0.2 um of width, so a wider channel or a taller spine fails the goal. With channels at the limit of 10 um, for example, the die would be 788.8 um wide and 267,061 um2.

The spine keeps its height and its 2,900 horizontal tracks on M4 and M6. Its busiest cut, toward the west mouth, carries about 1,450 through-wires at eight banks (Floorplan, Top), 72 more than at six for the two added verdict streams. That leaves about 600 of the 70% routable tracks for the spine's own cells, repeaters and hold buffers. The placed six-bank top counted 1,694 nets at its busiest cut, 58% of the tracks, and the same 72 wires would raise that to about 1,770, or 61%. This is an estimate from the base's placement.

The lookup and verdict ports keep the west mouth and the flow-table ports the east mouth, with the base's 502 and 636 pins. The north edge carries the clock at its middle, the ring, reset and test inputs, and the scan pins of the north row's 128 chains and the top's 96 chains, 448 scan pins over 783 um. The south edge carries the 256 scan pins of the south row's chains.

Spine register stages
~~~~~~~~~~~~~~~~~~~~~

The spine is a third longer than the base's. A request runs from the west mouth to the middle of the farthest bank's port edge, 685 um at eight banks against 489 um at six, and then about 40 um across half the spine to the bank's edge. The launch and midpoint registers split that run into two hops, so the hop from the midpoint register to the farthest bank's edge registers grows from about 260 to about 360 um. The verdict streams, the fills and the outbound records cover the same distances. At six banks this hop was already the worst placed path of the top. The midpoint register fed the request pins of both east banks over about 300 um of spine with nine repeaters and missed by 37.2 ps before repair (run r05c).

The stages are therefore placed by distance. At eight banks every spine bus starts with the base's registers, and a register is added to a hop only where the placed timing of that hop at SS needs one. At most one stage is added on the way to the banks (requests) and at most one on the way back (verdicts). The added stages are generated on ``NUM_BANKS`` in the top's modules and are absent at six banks, and each one sits near the middle of the hop that it splits.

An added request stage lengthens the request credit loop from 6 or 7 cycles to 7 or 8, which the 12 credits still cover. An added verdict stage lengthens the verdict credit loop to 8 cycles, and the 4 credits per port then cover a bank's full rate toward one port with nothing to spare (Credits and buffers). The fills and the outbound records may take a stage on the same rule. It costs them no latency, and their credit loops have room for one more cycle.

.. note::

   No hop took a stage. Before repair, with ideal clocks and global-route parasitics, the derivative's worst paths at SS were the core reset's fan-out to ``u_ft_link`` (-134.8 ps), the request pins of bank 3 (-113.9 ps), ``verdict0_valid`` (-107.9 ps) and the fill pins of bank 0 (-105.8 ps). All of them met after the clock tree and repair, and the routed derivative has +35.9 ps of setup at SS (run r20).

Latency at eight banks
~~~~~~~~~~~~~~~~~~~~~~

Without an added stage the derivative has the base's registers on the lookup path, because none of the stages counted under Latency depends on the bank count. The verdict is then valid at edge 12 or 13, and the testbench, which counts one edge further to the verdict's transfer, reads 14 at eight banks as at six (``+test=latency`` on the eight-bank build of ``make throughput`` at commit ``7feabbe``). Each added stage costs one cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Added stages
     - Verdict valid at edge
     - Testbench count
   * - None
     - 12 or 13
     - 14
   * - One, on requests or on verdicts
     - 13 or 14
     - 15
   * - One each way
     - 14 or 15
     - 16

The limit of 16 applies to the testbench's count. One stage each way is therefore the most that the derivative can take, and it leaves no margin. A second stage on either way, or a stage anywhere else on the lookup path, is not allowed.

Block clock feed
~~~~~~~~~~~~~~~~

In the base, the clock tree is built for the top's registers alone, and each bank clock pin then gets a driver in front of it in the spine. Two trunk buffers below the clock port drive these drivers, one for each half of the spine. Delay buffers even out the bank pins and set the offset at which the top's registers clock after them, the bank's mean internal latency (264 ps at SS), so that the top's registers are balanced to the banks' registers. The longest trunk net runs from the port to the outer column, about 196 um, and the worst slew at SS in the released top is 216 ps, at a bank clock driver, against a limit of 320 ps.

At eight banks the same feed would run 294 um from the port at x = 391.4 um to each outer column, fail the slew limit, and bring the outer banks' pins about 100 ps after the inner ones'. The derivative's feed therefore has a buffer at each bank column in the spine, which drives the clock drivers of the column's north and south banks. The inner columns' buffers hang on the trunk buffers 98 um away, and each outer column's buffer hangs on the inner one beside it, one column pitch (196 um) further out, so no net of the feed is longer than the base's longest. The outer columns sit one buffer deeper, and the feed's delay buffers even them out in front of the inner columns' drivers, as they even out the pins in the base.

The targets are the base's: at most 100 ps of skew and 600 ps of insertion delay through the hierarchy at SS and FF, shared as under Clock tree. The released block measured 455.0 ps of insertion and 44.8 ps of skew at SS, and 59.3 ps of skew at FF (run r17). The column buffers add one buffer level, and the longer spine adds wire to the register tree, so we expect the insertion to grow by about one buffer delay. The derivative's routed layout must confirm the skew and the insertion.

Scan and memory BIST
~~~~~~~~~~~~~~~~~~~~

The top's flops grow with the bank count, mostly in the buffers beside each bank and the issue windows' claims. The placed eight-bank top holds 21,341 ``clk`` scan flops and 90 on ``ring_clk`` (run r33), too many for the base's 55 ``clk`` chains at 280 flops a chain. The top's chain count therefore follows the bank count as ``TOP_SCAN_CHAINS`` = 10 x ``NUM_BANKS`` + 16 in ``ctc_pkg``: 96 chains at eight banks, 95 for the ``clk`` flops (at most 225 a chain in run r33) and one for the ``ring_clk`` flops. The flow reads the number of ``clk`` chains from the width of the netlist's scan ports. With 32 chains in each bank, ``scan_in`` and ``scan_out`` are 8 x 32 + 96 = 352 bits wide. The bank chains take bits 0 to 255, the top's ``clk`` chains bits 256 to 350 and its ``ring_clk`` chain bit 351.

March C- runs on all 48 SRAMs in parallel, and the 48 fail flags fill ``MBIST_FAIL0`` to ``MBIST_FAIL2``. An added spine stage delays the last compares by a cycle or two, well inside the controller's wait of 32 cycles, so the run still takes 2,592 cycles.

Power grid
~~~~~~~~~~

The top's grid keeps the base's structure and pitches: M7 straps every 2.7 um over the banks, an M8 and M9 mesh with six strap pairs in each bump pitch, and bumps at 48 um with 16 um pads, VDD and VSS alternating. On the wider die the bump array is 16 x 7, 112 bumps against 84 at six banks. The grid is sized for the current of eight banks at the top's share of the drop, 1.6% at virus power. Each bank draws 38.3 mW at virus power in the top's analysis (run r10), about 306 mW for the eight banks, of which the 48 SRAMs take 99.2 mW. The bank current grows by 8/6 and so does the number of bump columns, so each bump feeds about the same current as in the base. We therefore expect the top's drop to stay near the base's 1.34% at virus power (run r17), an estimate that the derivative's sign-off IR analysis must confirm.

Slots and throughput at eight banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight banks give 4 slots a cycle. Two lookups a cycle take half of them and the scanner's AGE an eighth, which leaves 1.5 slots a cycle (37.5%) for FILL and EXPIRE. The slots would then allow 37.5% new flows, so the flow-table link's 25% is the bound (Bank slots and throughput). The power-virus run has no new flows and keeps 2.5 of 4 slots busy, 62.5%, above the limit of 50%.

A sweep in which every line expires needs 2 EXPIRE slots in every 8 of a bank. At eight banks 3 are left after lookups and AGE, so the slots cover it and lookups should keep their full rate, unlike at six banks. The link has less room. Each bank can then make two expiry records every 16 cycles, up to 1.0 record a cycle for eight banks, which is all that ``ft_out`` can carry. In the bench's sweep the flows kept alive by the workload leave some lines unexpired, and ``ft_out`` carried 0.81 records a cycle while lookups held 2.000 a cycle.

.. list-table:: Bench runs at eight banks
   :header-rows: 1
   :widths: 34 16 16 34

   * - Run
     - Lookups a cycle
     - Slots busy
     - Source
   * - Workload, random flows
     - 2.000
     - 62.5%
     - ``make throughput``, run r17 (commit ``216da6f``) and again at ``7feabbe``
   * - Workload, banks in rounds
     - 2.000
     - 62.5%
     - the same runs
   * - Expiry sweep, every line idle
     - 2.000
     - 82.8%
     - ``+test=sweep +seed=1`` on the eight-bank build at ``7feabbe``, 3,326 records on ``ft_out`` in 4,100 cycles

The judged figures on random flows come from the derivative's own sign-off bench, whose goals are the base's: at least 1.98 lookups a cycle, at least 50% of the slots busy and at most 16 cycles of latency.

Results at eight banks
~~~~~~~~~~~~~~~~~~~~~~

The plan above was written before the derivative was synthesized or laid out, with only the bench runs at eight banks in hand. The layout (run r20) and the recorded sign-off of all three levels (run r22, commit ``bd5272d``) then gave: no spine stage and a latency of 14; +36.0 ps of setup at SS and +8.2 ps of hold at FF in every mode (flat +49.9 and +6.1 ps); 520.7 ps of insertion and 46.3 ps of skew at SS through the hierarchy; 1.386% of top drop at virus power against the base's 1.343%, and 2.065% flat at 1.25 times virus power (estimate); 333.5 mW; 328 chains of at most 267 flops; 2.000 lookups a cycle with 62.5% of the slots busy; a die of 265,030 um2. The bank's equivalence under both defines is proved by ``make bank-define-equivalence``.
