eco1 testbench
==============

``eco/eco1/30-bench.patch`` brings the testbench to the RST rule of ``eco1``. The reference model
(``tb/ctc_ref_pkg.sv``) closes a context on an RST only when the sender is out of resync and
``seq`` is ``end[s]`` or ``end[s] + 1``, modulo 2^32. Any other RST in window is accepted and
held: state A and state B stay as they were, and the verdict carries the old state. An RST from a
sender still in resync closes wherever it lands, as before, and an RST out of window is invalid
("Improving TCP's Robustness to Blind In-Window Attacks" (RFC 5961), section 3.2). The model's
self-test gains a row for each of these, and ``REVISION_EXPECTED`` becomes 0x0101.

The patch adds the RST cases as ``+test=rst_exact``, and the latency run ends with the same
cases. The sign-off command takes at most twelve runs of a bench and the release's list already
holds twelve, so the ECO's run lists can stay the release's and still reach every case at both
tops.

RST cases
---------

Each case opens a flow of its own, in a set of its own: a miss, the fill, and one ACK from each
direction, which leaves both directions out of resync with windows of 1000 (direction 0) and
2000 (direction 1) at the unknown scale, so the windows span 16 and 32 million numbers. The
bench counts each flow's edges itself. ``end[d]`` is the later of d's highest sequence number and
the peer's highest acknowledgement, over the segments that the rule lets move an edge. Each step
is then checked three ways: its verdict against the result and state written in the case, its
verdict against the model through the scoreboard, and the model's two ends against the bench's
count. A model that moves an edge on a held RST therefore fails too, and cannot hide the same
fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Steps and expected outcome
   * - State and sender (32 flows)
     - Each of SYN sent, SYN received, established, FIN wait, close wait, last ACK, time wait
       and close, from each direction, once closed at ``end[s]`` and once at ``end[s] + 1``. The
       flow first reaches the state through accepted segments (FINs, the last ACK, or an RST at
       ``end`` followed by a SYN and a SYN-ACK). Then: an RST 0x60000000 above ``end[s]``,
       invalid; an RST that misses by one, accepted and held, either at ``end[s] - 1`` or as an
       RST-ACK at ``end[s] + 2`` whose ACK would move the peer's end and whose window of 65535
       would widen ``maxwin[s]``; for each direction an RST at the bottom of its window, held,
       and one number below it, invalid; last the RST at ``end[s]`` or ``end[s] + 1``, which
       closes. The window probes show that the held RST moved no end and no window.
   * - SYN-ACK then RST
     - The server's RST at the SYN-ACK's number plus one closes the context, and the client's
       next SYN on the key is accepted (SYN sent).
   * - RST behind unacknowledged data (each direction)
     - Data at ``end[s]``, then an RST 1460 above it, held. A new SYN is invalid, and further
       data, the peer's ACK of it and data above the window are judged as before. The RST at
       the new ``end[s]`` closes.
   * - Challenge ACK (each direction)
     - The same held RST, then the peer's ACK of that number, accepted, then the sender's RST
       at it, which closes.
   * - Resync (each direction)
     - With the sender out of resync and the peer still in it, every number is in window: an
       RST 0x60000000 above ``end[s]`` is held, and one at ``end[s] + 1`` closes. An RST from
       the direction still in resync closes at a random number. A context that the engine fills
       in state none closes on an RST at a random number.
   * - Same slot (each direction)
     - Both directions of one flow in one cycle, port 0 first, so the second lookup takes the
       line forwarded from the first: the challenge ACK and the RST at the number it
       acknowledges (accepted, closed); a held RST-ACK whose ACK would move ``end[s]`` and the
       RST at that ACK (both held, then the RST at ``end[s]`` closes); the RST at ``end[s]`` and
       the peer's ACK (closed, invalid); a held RST and the peer's RST at ``end + 1`` (held,
       closed).
   * - Expiry in flight
     - Two lines of one set, the only lines that can expire (class 3 with a timeout of 0), are
       marked by the scanner while both ports hammer a third flow of the bank, so that their
       EXPIREs wait behind the lookups. ``EPOCH`` is read around the steps, so that the lines
       are known to be idle. The RST at ``end[s]`` closes one line and the RST at ``end[s] + 2``
       is held on the other. Both are hits that clear the mark, neither line leaves an expiry
       record, and both answer again afterwards. One epoch later, idle and not hit, both lines
       expire on the scanner's next visit, which shows that the first visit did mark them, and
       each expiry record carries the line's ends as the bench counted them.
   * - ``REVISION``
     - Reads 0x0101.

The simulator that the sign-off command uses copies a task's body into each place that calls it, so the cases have one caller, after the test's own task, for both ``rst_exact`` and ``latency``. Called from both tasks, they tripled the bench's largest generated function and its build took over 20 minutes, against 4 now. Names that pick between two words use a function on strings, since the conditional operator between two string literals gives a packed value that this simulator prints with leading spaces.

A run of ``rst_exact`` takes about 18,200 cycles for 333 steps. It ends with a line
``RST CASES n steps, m failed, k errors outside them`` and a line ``RST CASE FAIL name`` for each
step that failed, whichever way it failed.

Targets
-------

``eco/bench.mk`` works on the copies that ``eco/eco.mk`` makes, so it needs that file included.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``eco-bench``
     - Builds the patched bench on ``eco-source``'s copy at six and eight banks. At six banks it
       runs the thirteen runs of ``make bench`` and ``rst_exact`` seed 9, and at eight banks
       ``latency``, ``rst_exact`` seed 10, ``random`` seed 3 and ``collide`` seed 5, whose
       lifecycle flows send RSTs at their next sequence number. It passes when every run passes.
   * - ``eco-bench-base``
     - Makes a copy with ``30-bench.patch`` alone, in ``build/eco1/bench_base``, and runs
       ``rst_exact`` seed 9 on the release's RTL. It passes only when that run fails, with no
       error outside its RST steps, in exactly the steps listed in
       ``tests/cases/eco1_bench_base_failures.txt``.

On the release's RTL every RST in window closes. The listed steps are therefore ``REVISION``
(0x0100), each RST that the new rule holds, and the steps after it on the same flow that then
see a closed context, 167 of the 333:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Steps
     - Fail on the release
   * - ``REVISION``
     - 1
     - 1
   * - State and sender, seven states other than close
     - 244
     - 140
   * - State and sender, close
     - 32
     - 4
   * - SYN-ACK then RST
     - 5
     - 0
   * - RST behind unacknowledged data
     - 14
     - 10
   * - Challenge ACK
     - 8
     - 4
   * - Resync
     - 12
     - 2
   * - Same slot
     - 12
     - 4
   * - Expiry in flight
     - 5
     - 2

In close the held and the closing RST give the same verdict, so there the release fails only at
the window probes that see the edges and the window that its RST-ACK at ``end[s] + 2`` moved.
The closing RSTs, the RSTs out of window and the RSTs from a sender in resync give the same
outcome under both rules, and they must pass on the release.
