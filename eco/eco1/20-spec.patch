diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -234,10 +234,14 @@
      - State before
      - From
      - State after
-   * - RST
+   * - RST, exact
      - any of 0 to 8
      - either
      - close
+   * - RST, not exact
+     - any of 0 to 8
+     - either
+     - unchanged, held
    * - SYN
      - none, SYN sent, time wait, close
      - originator
@@ -275,14 +279,16 @@
      - either
      - time wait
 
-The verdict is 0 (accept) when the change is valid and the segment is in window, and then the line is updated as below. Otherwise it is 1 (invalid), the state and windows stay, and the verdict carries the old state.
+An RST is exact when ``resync[s]`` is set, or when ``seq`` equals ``end[s]`` or ``end[s] + 1`` (modulo 2^32). The second value is the one that follows a SYN or a FIN, each of which takes a sequence number. Only an exact RST closes the context. An RST in window that is not exact is held, as "Improving TCP's Robustness to Blind In-Window Attacks", section 3.2, asks: it is accepted, so that the endpoint can answer it with a challenge ACK, but it changes nothing in state A or state B. Its verdict is 0 (accept) with the old state.
+
+The verdict is 0 (accept) when the change is valid and the segment is in window, and then the line is updated as below, unless the segment is a held RST. Otherwise it is 1 (invalid), the state and windows stay, and the verdict carries the old state.
 
 * ``end[s]`` becomes ``seq`` if ``resync[s]`` is set, else the later of ``end[s]`` and ``seq``.
 * ``maxwin[s]`` becomes ``window`` if ``resync[s]`` is set, else the larger of the two (unsigned).
 * With ACK, ``end[r]`` becomes the later of ``end[r]`` and ``ack``, and ``maxend[r]`` becomes ``ack + ws`` if ``resync[s]`` is set, else the later of ``maxend[r]`` and ``ack + ws``.
 * With ACK, ``resync[s]`` is cleared, and in any case the state takes its new value. A direction leaves resync only with an ACK because only then has it reported the peer's edge: a SYN alone would leave ``maxend[r]`` unseeded, and the handshake's third segment would fail its acknowledgement check.
 
-These rules use only the request's fields. The end of a direction advances from its own sequence numbers and from the peer's acknowledgements, since the request carries no payload length, and acknowledgements are bounded by the peer's maximum end.
+These rules use only the request's fields. The end of a direction advances from its own sequence numbers and from the peer's acknowledgements, since the request carries no payload length, and acknowledgements are bounded by the peer's maximum end. For the same reason ``end[s]`` is not always the receiver's next expected number. An RST sent behind data that the peer has not yet acknowledged is not exact and is held.
 
 Fills
 -----
@@ -422,10 +428,10 @@
    * - 0x0B
      - REVISION
      - read
-     - 0x0100
+     - 0x0101
      - Base-layer revision in bits 15:8, metal revision in bits 7:0
 
-Addresses 0x0C to 0xFF are unused. REVISION is a constant of each release and no reset changes it. Release 1.2 reads 0x0100, and a metal-only change raises the low byte.
+Addresses 0x0C to 0xFF are unused. REVISION is a constant of each release and no reset changes it. Release 1.2 read 0x0100; ``eco1``, the first metal-only change, raises the low byte and reads 0x0101.
 
 Latency and throughput
 ----------------------
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -191,6 +191,47 @@
 
 A direction leaves resync only with a segment that carries ACK. We changed this rule during bring-up, when a handshake's third segment failed its acknowledgement check. The SYN had been accepted on a freshly filled line and had cleared its own resync bit, but a SYN carries no acknowledgement, so the peer's maximum end kept the fill's value. Only a segment with ACK reports the peer's edge, and the interface page now states the rule.
 
+An RST closes the context only at the sender's exact sequence number, so that a blind sender who lands some other sequence number inside the window cannot tear the context down ("Improving TCP's Robustness to Blind In-Window Attacks", section 3.2). Any other RST in window is accepted, because the endpoint must see it to send its challenge ACK, and is held, which leaves the line's state A and state B as they were. The rule is the metal-only change ``eco1`` on release 1.2, so it is built from one compare and two hold terms on the existing logic, and it adds no register:
+
+.. list-table:: Exact RST in the RTL
+   :header-rows: 1
+   :widths: 20 20 60
+
+   * - Signal
+     - Module
+     - Condition
+   * - ``seq_change``
+     - ``ctc_tcp_track``
+     - ``seq ^ end_s``
+   * - ``seq_at_end``
+     - ``ctc_tcp_track``
+     - ``seq_change == 0``, that is ``seq == end_s``
+   * - ``seq_after_end``
+     - ``ctc_tcp_track``
+     - ``seq_change[0] & (seq_change[31:1] == (seq_change[30:0] & end_s[30:0]))``, that is ``seq == end_s + 1`` modulo 2^32
+   * - ``hold``
+     - ``ctc_tcp_track``
+     - ``class_rst & !resync_s & !(seq_at_end | seq_after_end)``
+   * - ``commit``
+     - ``ctc_bank_pipe``
+     - ``accept & !hold``
+   * - ``update``
+     - ``ctc_bank_pipe``
+     - ``lookup_hit & commit``, which drives every field select of the state lines and ``state_write``
+   * - ``verdict_state``
+     - ``ctc_bank_pipe``
+     - ``c1_hit ? (commit ? state_next : c1_state) : TCP_NONE``
+
+``verdict_result`` still follows ``accept``, so a held RST returns accept with the old state. Its key line is written as for every hit, with the age set to the current epoch and the expiring mark cleared. No state line is written, and the C2 result register forwards the unchanged lines to the next slot on the set. A sender in resync (``resync_s``) has not yet reported an end of its own, so its RST closes the context as before. ``seq_after_end`` checks bit by bit that ``seq`` and ``end_s`` differ exactly in the bits that an increment flips, so neither compare holds a carry chain. Both read C1's registers and run beside the window checks, and C2 keeps a single carry chain on every path. An ``end_s`` of 0xFFFFFFFF matches a ``seq`` of 0.
+
+Because the request carries no payload length, ``end[s]`` is the later of the sender's highest sequence number and the receiver's highest acknowledgement, not the receiver's next expected number. That is why ``end[s] + 1`` matches too. After a SYN-ACK at sequence number S the server's end is S, and an RST that the server sends next carries S + 1, since the SYN takes one number. The examples below take a client (direction 0) starting at 1000 and a server (direction 1) at 5000.
+
+1. The server's SYN-ACK (``seq`` 5000, ``ack`` 1001) is accepted, the context is in SYN received, and ``end[1]`` is 5000.
+2. An RST from the server at 5001 (``end[1] + 1``) or 5000 closes the context.
+3. An RST from the server at 4999 or 5002 is accepted and held, and the context stays in SYN received. The client's challenge ACK (``ack`` 5001) is accepted and moves the context to established, with ``end[1]`` at 5001. The server's answer to it is an RST at 5001, which closes the context.
+
+An RST sent behind data that the client has not yet acknowledged does not match. Say the connection is established and the server sends 1,460 bytes at 5001, so ``end[1]`` is 5001 and the server's next number is 6461. If the client's ACK of 6461 passes first, ``end[1]`` becomes 6461 and the server's RST at 6461 closes the context. If the RST comes first, it is held, because 6461 is neither 5001 nor 5002. A client that missed the data answers with a challenge ACK of 5001, and the server's RST at 5001 then closes the context. A client that has the data takes the RST as exact and sends no challenge ACK. The context then stays established until the aging scanner expires it or a fill evicts it, and a new SYN on the same key is judged invalid meanwhile, since a SYN is valid only in none, SYN sent, time wait and close. With a timeout of 15 epochs for the line's class (``TIMEOUT`` resets to 0xFFFF) the line never expires, and only an eviction removes it. The testbench needs these cases: an RST at ``end[s]``, at ``end[s] + 1``, one below and one above, in each state and direction, the SYN-ACK then RST, the RST behind unacknowledged data, and the challenge ACK then RST.
+
 After each reset, the pipeline writes both key lines of every set invalid, one set per slot, which takes 256 slots (512 cycles). The bank raises ``init_done`` when it finishes.
 
 Verdict FIFO, response crossbar and west buffers
