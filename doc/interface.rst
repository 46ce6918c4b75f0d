Interface of fernbird_ctc
=========================

fernbird_ctc is the connection cache of the stateful firewall. It takes TCP lookups on two ports, one per packet pipeline, and answers each with a tagged verdict. A hit updates the connection context in place. A miss is answered at once with a miss verdict and a record to the flow-table engine, which later returns the context as a fill. This page states what is seen at the ports and in the ring registers, fully enough to build a testbench from. Field positions and codes are those of ``rtl/ctc_pkg.sv``.

Ports
-----

Every transfer on a valid/ready link happens on a rising edge of its clock where both ``valid`` and ``ready`` are high. A sender holds ``valid`` and its data until the transfer. A receiver may lower ``ready`` at any time. All ports except the ring and ``ring_node_id`` are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous to ``ring_clk``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Scan test; both low in operation
   * - ``mbist_mode``
     - in
     - 1
     - Memory BIST; changes only while ``rst_n`` is low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 268
     - Scan chains, 32 for each bank (bank ``b`` has bits ``32b`` to ``32b+31``) and 10 x ``NUM_BANKS`` + 16 of the top level (bits ``32 * NUM_BANKS`` and up); 268 at six banks
   * - ``lookupP_valid``, ``lookupP_ready``
     - in, out
     - 1
     - Lookup port P (P = 0, 1)
   * - ``lookupP_key``
     - in
     - 120
     - Flow key as the parser gives it, either direction
   * - ``lookupP_seq``, ``lookupP_ack``
     - in
     - 32
     - TCP sequence and acknowledgement numbers
   * - ``lookupP_window``
     - in
     - 16
     - TCP window field, unscaled
   * - ``lookupP_flags``
     - in
     - 8
     - TCP flags: bit 0 FIN, 1 SYN, 2 RST, 3 PSH, 4 ACK, 5 URG, 6 ECE, 7 CWR
   * - ``lookupP_tag``
     - in
     - 16
     - Returned with the verdict
   * - ``verdictP_valid``, ``verdictP_ready``
     - out, in
     - 1
     - Verdict port P, for lookups accepted on port P
   * - ``verdictP_tag``
     - out
     - 16
     - Tag of the lookup
   * - ``verdictP_result``
     - out
     - 2
     - 0 accept, 1 invalid, 2 miss (record sent), 3 miss held (no record)
   * - ``verdictP_state``
     - out
     - 4
     - TCP state of the line after the lookup; 0 on a miss
   * - ``verdictP_dir``
     - out
     - 1
     - Direction of the lookup in the canonical key
   * - ``ft_out_valid``, ``ft_out_ready``
     - out, in
     - 1
     - Records to the flow-table engine
   * - ``ft_out_type``
     - out
     - 2
     - 0 miss, 1 expiry, 2 eviction, 3 flush
   * - ``ft_out_key``
     - out
     - 120
     - Canonical key
   * - ``ft_out_ctx``
     - out
     - 194
     - Context (expiry, eviction) or request fields (miss); zero for a flush
   * - ``ft_in_valid``, ``ft_in_ready``
     - in, out
     - 1
     - Fills from the flow-table engine
   * - ``ft_in_key``, ``ft_in_ctx``
     - in
     - 120, 194
     - Canonical key and context
   * - ``ft_in_absent``
     - in
     - 1
     - The engine has no context for the key
   * - ``ft_in_flush``
     - in
     - 1
     - Flush marker: the engine has sent every fill that it owed before the flush record
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 16
     - Ring words from the upstream node, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 16
     - Ring words to the downstream node, on ``ring_clk``
   * - ``ring_node_id``
     - in
     - 4
     - This node's number on the ring, static

Keys and contexts
-----------------

A key holds two endpoints, the protocol and the zone.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 119:88
     - Address handle of endpoint A
   * - 87:56
     - Address handle of endpoint B
   * - 55:40
     - Port of endpoint A
   * - 39:24
     - Port of endpoint B
   * - 23:16
     - Protocol
   * - 15:0
     - Zone

The canonical key orders the endpoints. With ``ea = {addr_a, port_a}`` and ``eb = {addr_b, port_b}`` as 48-bit unsigned numbers, a key with ``ea > eb`` has its endpoints swapped and direction 1; any other key is already canonical and has direction 0. Both directions of a flow therefore give one canonical key. A flow whose endpoints are equal has direction 0 both ways.

The hash ``h`` is CRC-16 with polynomial ``0x1021`` and initial value ``0xFFFF``, no reflection and no final XOR, over the 120 canonical key bits from bit 119 down to bit 0. The bank is ``(h * NUM_BANKS) >> 16`` and the set is ``h[7:0]``. Each bank has 256 sets of two ways, 512 contexts.

A context on the flow-table links has 194 bits. Bits 127:0 are state A and bits 191:128 state B, laid out as the lines below, and bits 193:192 are the timeout class.

.. list-table:: State A
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``end[0]``, highest sequence number seen from direction 0
   * - 63:32
     - ``maxend[0]``, highest sequence number that direction 1 allows direction 0
   * - 95:64
     - ``end[1]``
   * - 127:96
     - ``maxend[1]``

.. list-table:: State B
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``maxwin[0]``, largest unscaled window sent by direction 0
   * - 19:16
     - ``scale[0]``, window scale of direction 0; 15 means unknown and counts as 14
   * - 35:20
     - ``maxwin[1]``
   * - 39:36
     - ``scale[1]``
   * - 43:40
     - TCP state
   * - 44
     - Originator direction
   * - 45, 46
     - ``resync[0]``, ``resync[1]``
   * - 63:47
     - Zero

TCP states are 0 none, 1 SYN sent, 2 SYN received, 3 established, 4 FIN wait (FIN seen from the originator first), 5 close wait (FIN seen from the reply first), 6 last ACK (both FINs seen), 7 time wait, 8 close.

A miss record's context carries the request instead: ``seq`` in bits 31:0, ``ack`` in 63:32, ``window`` in 79:64, ``flags`` in 87:80 and the direction in bit 88, the rest zero.

Lookups
-------

A lookup is looked up by its canonical key in the set and bank that the hash gives. Its verdict returns on the verdict port of the same number, with the lookup's tag. Verdicts of one port may return in any order; each accepted lookup gets exactly one verdict.

On a hit the TCP tracker judges the segment (below). An accepted segment updates the line's state A and state B. Any hit, accepted or invalid, sets the line's age to the current epoch and clears its expiring mark, so an entry hit while its expiry is in flight survives.

On a miss the pending-miss table of the bank is consulted. It holds the keys of up to 8 misses whose fill is outstanding. If the key is not in the table and the table has room, the key is entered, a miss record goes out and the verdict is 2 (miss). Otherwise no record goes out and the verdict is 3 (miss held).

TCP tracker
~~~~~~~~~~~

The request's fields are the segment from sender ``s`` (the lookup's direction) to receiver ``r = 1 - s``. Sequence numbers are compared modulo 2^32, and ``a <= b`` means that ``(b - a) mod 2^32`` is below 2^31. Of two numbers exactly 2^31 apart neither is later, and an update that takes the later of the two keeps the line's value. The scale ``sc[x]`` of a direction is ``scale[x]``, or 14 where ``scale[x]`` is 15. Shifts give 32-bit results.

* ``ws = window << sc[s]``, the segment's scaled window
* ``mwr = maxwin[r] << sc[r]`` and ``mws = maxwin[s] << sc[s]``

The segment is in window when both resync bits are clear and all of these hold, or when either resync bit is set:

1. ``seq <= maxend[s]``
2. ``end[s] - mwr <= seq``
3. with ACK: ``ack <= maxend[r]``
4. with ACK: ``end[r] - mws <= ack``

The segment's class is the first that applies of RST (RST set), SYN-ACK (SYN and ACK), SYN, FIN, ACK, and none. The segment is from the originator when ``s`` equals the originator direction. The state changes as follows, and any other combination is invalid.

.. list-table::
   :header-rows: 1

   * - Class
     - State before
     - From
     - State after
   * - RST, exact
     - any of 0 to 8
     - either
     - close
   * - RST, not exact
     - any of 0 to 8
     - either
     - unchanged, held
   * - SYN
     - none, SYN sent, time wait, close
     - originator
     - SYN sent
   * - SYN-ACK
     - SYN sent, SYN received
     - reply
     - SYN received
   * - FIN
     - established
     - originator / reply
     - FIN wait / close wait
   * - FIN
     - FIN wait
     - originator / reply
     - FIN wait / last ACK
   * - FIN
     - close wait
     - originator / reply
     - last ACK / close wait
   * - FIN
     - last ACK
     - either
     - last ACK
   * - ACK
     - SYN received
     - originator / reply
     - established / SYN received
   * - ACK
     - established, FIN wait, close wait
     - either
     - unchanged
   * - ACK
     - last ACK, time wait
     - either
     - time wait

An RST is exact when ``resync[s]`` is set, or when ``seq`` equals ``end[s]`` or ``end[s] + 1`` (modulo 2^32). The second value is the one that follows a SYN or a FIN, each of which takes a sequence number. Only an exact RST closes the context. An RST in window that is not exact is held, as "Improving TCP's Robustness to Blind In-Window Attacks", section 3.2, asks: it is accepted, so that the endpoint can answer it with a challenge ACK, but it changes nothing in state A or state B. Its verdict is 0 (accept) with the old state.

The verdict is 0 (accept) when the change is valid and the segment is in window, and then the line is updated as below, unless the segment is a held RST. Otherwise it is 1 (invalid), the state and windows stay, and the verdict carries the old state.

* ``end[s]`` becomes ``seq`` if ``resync[s]`` is set, else the later of ``end[s]`` and ``seq``.
* ``maxwin[s]`` becomes ``window`` if ``resync[s]`` is set, else the larger of the two (unsigned).
* With ACK, ``end[r]`` becomes the later of ``end[r]`` and ``ack``, and ``maxend[r]`` becomes ``ack + ws`` if ``resync[s]`` is set, else the later of ``maxend[r]`` and ``ack + ws``.
* With ACK, ``resync[s]`` is cleared, and in any case the state takes its new value. A direction leaves resync only with an ACK because only then has it reported the peer's edge: a SYN alone would leave ``maxend[r]`` unseeded, and the handshake's third segment would fail its acknowledgement check.

These rules use only the request's fields. The end of a direction advances from its own sequence numbers and from the peer's acknowledgements, since the request carries no payload length, and acknowledgements are bounded by the peer's maximum end. For the same reason ``end[s]`` is not always the receiver's next expected number. An RST sent behind data that the peer has not yet acknowledged is not exact and is held.

Fills
-----

Every fill installs its line with both resync bits set, whatever the engine sent. The first accepted segment from each direction then seeds that direction's end and window, so that updates lost while the fill was outstanding cannot lock a connection out.

A fill whose key is not in the pending-miss table is dropped. Otherwise it clears the key's entry. An absent fill does nothing more. A present fill takes the way that holds its key, if any, else the first invalid way (way 0 first), else the way whose age is older (``(epoch - age) mod 16`` larger, way 0 on a tie). A valid line that it replaces leaves as an eviction record with its key and context. The new line has the fill's key, context and timeout class, the current epoch as its age, and no expiring mark.

The engine answers every miss record with exactly one fill, and may mark it absent. It must accept every ``ft_out`` record without waiting for ``ft_in`` to drain.

Aging and expiry
----------------

An epoch counter of 4 bits advances every ``PRESCALE + 1`` cycles. A line of timeout class ``c`` is idle when ``(epoch - age) mod 16`` exceeds ``TIMEOUT[4c+3:4c]``, so a timeout of 15 never expires.

While ``CONTROL[0]`` is set, the scanner steps through the sets, one set every ``SCAN_INTERVAL`` cycles (16 at least) or more slowly while banks are crowded with lookups, with one AGE operation in every bank for that set. An AGE marks each valid, idle way that is not yet expiring, and queues an expiry for it. A later EXPIRE removes the line only if it is still valid and still marked, and sends an expiry record with its key and final context. A hit in between clears the mark, and the EXPIRE then does nothing. The scanner moves on when every bank has taken its AGE. A bank whose expiry queue cannot take two more entries uses the AGE slot for an EXPIRE instead, so a busy bank still drains its expiries and aging never stops. Clearing ``CONTROL[0]`` stops the scanner before its next step. An AGE already sent and the expiries already queued still complete and send their records.

An entry is gone only once an EXPIRE has removed it, and its expiry record then leaves ahead of any later miss record for the same key.

Bank slots and order
--------------------

A bank performs one operation every two cycles: a fill, an AGE, a lookup or an EXPIRE, in that order of priority. While nine or more lookups wait in the bank, an AGE lets them go first for up to 15 slots. Each operation sees the effect of every earlier one in its bank. Where requests meet on one line or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lookups of one flow, one on each port, in one cycle
     - Served one after the other, in either order. The second sees the first's update.
   * - Lookups from one port to one bank
     - Served in the order accepted.
   * - Lookups from the two ports to one bank in different cycles
     - Order free.
   * - A lookup and a fill of its key in flight together
     - A lookup accepted at or after the first edge after the fill's transfer at which ``ft_in_ready`` is high sees the fill. One accepted earlier and not yet answered may come before or after it. Served before the fill, the lookup misses held (3) while its key is pending. Served after it, the lookup hits the new line, or sends a new miss record (2) if the fill was absent.
   * - A lookup on a line whose expiry is queued
     - The hit clears the mark and the entry survives; if the EXPIRE came first, the lookup misses.
   * - A fill against the pending-miss table
     - Installed only if its key is pending; a late or duplicate fill is dropped.
   * - The last credit of a bank wanted by both ports
     - One port takes it by rotating priority and the other waits; no request is lost.
   * - The last outbound queue entry
     - Every lookup, fill and EXPIRE reserves an entry when it issues, so no record meets a full queue; the bank stops issuing them while every entry is reserved.

Records leave ``ft_out`` in the order each bank made them, and records of different banks interleave freely. A miss record has no fixed time relative to its verdict.

Resets
------

``rst_n`` is taken into ``clk`` by a synchronizer, assertion and release alike. The core is in reset from the first ``clk`` edge at which the synchronized reset is active, two to three cycles after ``rst_n`` falls, and on that same edge ``lookupP_ready``, ``ft_in_ready``, ``verdictP_valid`` and ``ft_out_valid`` go low. Lookups accepted before that edge get no verdict. A core reset clears every line, the pending-miss table, the queues and the ring registers of the core.

After ``rst_n`` rises, each bank writes every set's key lines invalid, which takes 512 cycles. The core then sends one flush record on ``ft_out``. From the end of the sweep until a flush marker (a fill with ``ft_in_flush`` set) arrives, ``ft_in`` accepts fills and discards them, and ``lookupP_ready`` stays low. A marker taken before, or in the cycle in which, the flush record leaves ``ft_out`` is discarded like a fill. The marker that ends the wait is discarded too, and lookups are accepted from the next cycle on, so that no fill owed for a miss from before the reset can reach a line. ``ft_in_flush`` at other times is discarded with its transfer.

``ring_rst_n`` is taken into ``ring_clk`` in the same way. While the ring node is in reset, ``ring_in_ready`` and ``ring_out_valid`` are low. A ring reset clears the ring node and its side of the crossing only, and the core keeps its registers. A core reset alone leaves the ring running, and the node answers requests with busy.

Memory BIST
-----------

With ``mbist_mode`` high when ``rst_n`` rises, the core runs March C- (w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0) on all SRAMs in parallel, instead of the sweep. Every lookup and fill ``ready`` stays low, and no bank or scanner operation issues, so ``ft_out`` stays idle. ``STATUS[2]`` rises when the test is done, and each macro's fail flag stands in ``MBIST_FAIL0`` to ``MBIST_FAIL2``. Macro ``6b + m`` is bank ``b``'s macro ``m``: 0 and 1 the key lines of ways 0 and 1, 2 and 3 their state A, 4 and 5 their state B. The core leaves the mode through a reset with ``mbist_mode`` low, which runs the sweep.

Register ring
-------------

Ring words form packets of two words, a header and a data word.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - Kind: 0 read, 1 write, 2 response
   * - 13:10
     - Node number
   * - 9:8
     - Status in a response: 0 done, 1 busy, 2 error
   * - 7:0
     - Register address

A request whose node number equals ``ring_node_id`` is taken off the ring and replaced by a response with the same node number and address. A read's response carries the register's value, and a write's carries the written value. Every other packet passes through unchanged. A node holds the ring while it serves a request. The answer is busy, and a write is not applied, while the core is in reset or its sweep runs; the requester must retry. A write to a read-only or unused address, and a read of an unused one, are answered with error.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - STATUS
     - read
     - 
     - 0 core ready for lookups, 1 ``mbist_mode``, 2 BIST done, 3 any BIST fail, 7:4 number of banks. A core reset clears bits 2 and 3.
   * - 0x01
     - CONTROL
     - read, write
     - 0x0000
     - 0 aging enabled
   * - 0x02
     - PRESCALE_LO
     - read, write
     - 0x423F
     - Epoch prescaler, bits 15:0
   * - 0x03
     - PRESCALE_HI
     - read, write
     - 0x000F
     - Epoch prescaler, bits 31:16 (reset value 999,999, one epoch a millisecond)
   * - 0x04
     - TIMEOUT
     - read, write
     - 0xFFFF
     - Timeout in epochs of class ``c`` in bits ``4c+3:4c``
   * - 0x05
     - SCAN_INTERVAL
     - read, write
     - 0x0010
     - Cycles between scanner steps. Values below 16 count as 16 and read back as written.
   * - 0x06
     - EPOCH
     - read
     - 0x0000
     - Current epoch in bits 3:0
   * - 0x07
     - SCAN_STEPS
     - read
     - 0x0000
     - Scanner steps taken, wrapping
   * - 0x08 to 0x0A
     - MBIST_FAIL0 to 2
     - read
     - 0x0000
     - Fail flag of macro ``16w + i`` in bit ``i`` of word ``w``
   * - 0x0B
     - REVISION
     - read
     - 0x0300
     - Base-layer revision in bits 15:8, metal revision in bits 7:0

Bits that the table does not list read 0, and writes to them are ignored. Addresses 0x0C to 0xFF are unused. REVISION is a constant of each release and no reset changes it. A metal-only change raises the low byte, and a new layout of the base layers raises the high byte and clears the low one.

Latency and throughput
----------------------

Without contention a verdict is valid at most 16 cycles after its lookup is accepted, counting the accepting edge as cycle 0. The block takes two lookups per cycle, one a port, on random flows, whose banks are free draws (at least 1.98 a cycle at six, seven and eight banks). The rate holds for every load within the specification's slot budget ("Bank slots and throughput"), and through a scanner pass in which every line expires. A verdict port held not ready can stop the other port's lookups too, because each bank returns the verdicts of both ports in order through one FIFO. No lookup or verdict is lost, and both ports go on once it is ready again.
