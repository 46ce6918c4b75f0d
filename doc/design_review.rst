Design review
=============

Before any design work, the plan was reviewed against the requirements alone by reviewers who had no part in writing it. Each finding is a concrete case worked through the plan until it fails. The plan was then fixed, and the specification (``doc/spec.rst``) and the interface contract (``doc/interface.rst``) state the result. A second reading of the revised plan found DR-13 to DR-17, and DR-16 replaces the fix of DR-7. DR-18 came from bring-up, and DR-19 and DR-20 from the throughput runs. DR-21 to DR-25 come from the review of the eight-bank derivative (Eight-bank derivative, below), and DR-26 to DR-30 from the review of the spare cells and the first metal-only change. DR-31 to DR-33 came from bench runs of release 1.2.1, and their fixes are release 1.3. DR-34 came from a bench run of release 1.3, and its fix is release 1.4. DR-35 came from a bench run of release 1.4, and its fix, which also mends DR-33, is release 1.5.

The last column names the run that covers each finding. Bench runs are named by their plusargs as ``designs/fernbird_ctc.json`` lists them (``make sim TEST=name`` runs one), and a run passes when it ends with ``BENCH PASS``. Protocol-model runs are those of ``make model`` (``model/ctc_messages.m``, ``model/ctc_pipeline.m`` and the broken copies in ``model/bad/``). Layout runs are recorded in ``runs/`` and listed in ``runs/index.rst``. Where nothing covers a finding yet, the column says so and names the run that will.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two misses on key K each send a record. The first fill installs K, which is then hit and evicted. The second fill, read from DRAM before the eviction was written back, finds K absent and installs the old context again. With misses unbounded, a burst of new flows also fills the engine's buffers and every outbound queue, and a fill that needs an eviction entry then blocks ``ft_in`` while the engine blocks ``ft_out``, a deadlock.
     - serious
     - A pending-miss table of 8 keys per bank. A key has at most one miss record outstanding, and with the table full a miss returns "miss held" without a record. The engine answers every miss record with one fill, possibly absent, and a fill is installed only while its key is pending.
     - ``make model``: the message model passes, and its broken copies ``messages_no_pending_table`` (the stale fill) and ``messages_small_engine`` (the deadlock, with room for one fill of the bank in the engine) fail on their checks. Bench run ``+test=collide``: ten misses in one bank with their fills held give eight records and two held misses, and key K misses twice, is filled, hit and evicted, and a stale fill of K is dropped. Bench runs ``+test=random`` (seeds 2 and 3: fills delayed up to 300 cycles, reordered, 10% absent, stale and unsolicited fills) and ``+test=backpressure`` (every fill held back for 300 cycles in each 1,000). The bench's engine model buffers every fill, so the deadlock is shown only by the model.
   * - DR-2
     - The request carries neither payload length nor scale option. After a 1460-byte segment at seq 1000 the sender's end stays at 1000, so the peer's ACK 2460 is judged invalid, and so is every ACK of data. The reply direction's scale is never learned.
     - serious
     - Tracker rules that use only the request's fields. A direction's end advances from its own seq and from the peer's ack, acks are bounded by the peer's maximum end, and an unknown scale counts as 14. The interface contract states exactly which segments are invalid.
     - Bench run ``+test=latency``: the reference model's self-test, then one connection through its handshake, six rounds of bulk data both ways, its close and an RST segment, all accepted, and a segment beyond the window, an ACK of data never sent and a SYN from the reply side, all invalid. Its RST cases take a flow into each state from each direction, and there a FIN with ACK is sent wherever it leaves the state as it is. It must be invalid in SYN sent, SYN received, time wait and close, although an ACK alone is valid in SYN received and time wait, and accepted in last ACK, in FIN wait from the originator and in close wait from the reply. The ``+test=random`` and ``+test=backpressure`` runs also drive some flows through repeated handshakes and closes with 3% of their segments out of window, checked against the reference model.
   * - DR-3
     - A bank has one credit left, and the two ports carry both directions of one flow to it in the same cycle. Neither stalls, two requests reach a queue with one free entry, and one tag never returns.
     - serious
     - The credit stage counts both ports' claims in one cycle and gives the last credit by rotating priority. Each port has a skid queue, and its ``ready`` follows the queue's level.
     - Bench run ``+test=collide``: both directions of six flows of one bank on both ports at once while the verdict ports are held low and the bank runs out of credits, in three phases, the last with ``ft_out_ready`` low. Overflow assertions of the bank's input queue and the credit counters. Weak: the run prints how many pairs were accepted in one cycle but does not fail when none were.
   * - DR-4
     - ``ft_out`` is held off and the outbound queue has one free entry. A LOOKUP that will miss and an EXPIRE issue in consecutive slots. The miss takes the entry, and the expiry record, the only copy of the final context, meets a full queue.
     - serious
     - Every LOOKUP, EXPIRE and FILL reserves an outbound entry when it issues, and a hit or no-op gives it back. The bank issues none of them while every entry is reserved.
     - ``make model``: the pipeline model passes, and its broken copy ``pipeline_no_reservations`` fails on exactly this sequence. Bench runs ``+test=backpressure`` (``ft_out_ready`` high in 70% of cycles, with stretches of 200 to 1,000 cycles low) and ``+test=collide`` (``ft_out_ready`` held low while new flows miss). Outbound-queue overflow assertion in ``ctc_bank_out``. The exact sequence, one free entry and then a miss and an EXPIRE in consecutive slots, is arranged only in the model.
   * - DR-5
     - The slot budget counted AGE alone. Each AGE can queue two EXPIREs and each new flow costs a FILL. At six banks lookups already take 67% of the slots, so an expiry sweep or 20% new flows caps lookups near 1.88 a cycle.
     - serious
     - EXPIRE ranks below lookups. The specification gives the slot budget with FILL and EXPIRE and the new-flow rate up to which two lookups a cycle hold at 6, 7 and 8 banks. The refusal of AGE on a full expiry queue was later changed by DR-13. A full sweep at six banks still costs up to 6% of lookups for one pass, which is accepted.
     - Bench run ``+test=workload +seed=1``: 2.000 lookups a cycle and 79.2% of the slots busy at six banks. The same run's new-flow window, with 10% new flows (specification, Bank slots and throughput), reads 1.992 lookups a cycle at six banks and fails below 1.98. Run alone as ``+test=newflow``, the window reads 1.988 to 1.995 over seeds 1 to 20 at six banks, with 8-entry issue windows and each lookup's bank a free draw, and 2.000 at eight banks. Bench run ``+test=sweep +seed=1``, which ``make bench`` and CI run beside the sign-off bench's twelve runs, reads 1.805 lookups a cycle at six banks against the run's limit of 1.75 (1.776 to 1.807 over seeds 1 to 4, 2.000 at eight banks). Two lookups a cycle through the sweep stand as a listed miss (specification, Bank slots and throughput). ``make throughput`` runs the workload at seven and eight banks as well (``runs/r02_bank_count_throughput.rst``), outside the sign-off bench.
   * - DR-6
     - Raising ``mbist_mode`` only dropped the ready signals. The scanner, queued fills and accepted lookups kept issuing on March data. All-ones lines were marked expiring and sent to the engine as contexts, and leaving the mode in mid-run left two copies of one key.
     - serious
     - ``mbist_mode`` changes only under reset. While it is high no bank scheduler or scanner issues. The init sweep runs at the next release of reset.
     - Bench run ``+test=mbist``: the mode is entered under reset with aging enabled, every line idle and lookups and a fill waiting at the ports, and the run checks that no ``ready`` rises, that ``ft_out`` stays idle and that every fail flag reads 0, then leaves through a reset and runs normal traffic. The two ``+test=mbist +sram_fault`` runs break macro 15 and macro 28 and check that only that macro's flag rises.
   * - DR-7
     - ``rst_n`` falls 0.3 ns into a cycle with ``lookup0_valid`` high. A synchronously reset ``ready`` stays high to the next edge, where the lookup counts as accepted while its port register is being reset. ``ft_in_ready`` and ring writes fail the same way.
     - serious
     - Gating every ``ready`` with the synchronizer's asynchronously asserted output. Replaced by the fix of DR-16.
     - Bench run ``+test=core_reset``: ``rst_n`` falls 0.43 of a cycle after an edge with both lookup ports and ``ft_in`` valid, the bench fails any transfer accepted in reset, and the lookups held at the ports are taken in the first cycle that ``ready`` rises after the flush marker. Bench run ``+test=ring_reset``: the request that waits through a ring reset is taken in the first cycle ``ring_in_ready`` rises.
   * - DR-8
     - ``verdict0_ready`` falls while verdicts sit in the output register, two crossbar stages and a FIFO pop already leaving a bank 650 um away. The stop cannot reach them within the cycle, so verdicts are overwritten or dropped. ``ft_out_ready`` has the same fault.
     - moderate
     - Verdict buffers for every bank and port at the west end, and outbound buffers beside the banks that feed an east buffer through a merge chain, with the credits held at the banks and sized to their round trips.
     - Bench runs ``+test=backpressure`` (verdict ``ready`` high in 60% and 70% of cycles with stretches of 100 to 800 cycles low, ``ft_out_ready`` as for DR-4), ``+test=random`` (``ready`` toggling at 85% and 90%) and ``+test=collide`` (verdict ``ready`` held low until the lookup ports stop). The scoreboard fails a verdict whose tag has no lookup outstanding, a changed or dropped verdict or record, and any lookup without a verdict at the end.
   * - DR-9
     - One trunk fed both the bank pins and the spine registers. The spine registers clock at about 330 ps and the bank's input registers at about 550 ps, 220 ps apart, and at FF nearly every bit from the top to a bank misses hold by about 70 ps.
     - serious
     - The top's registers are balanced to the banks' registers with the bank's latency from its timing view. Skew is shared 40 ps bank, 40 ps top and 20 ps view mismatch, and the insertion is 300 ps to the bank pins and at most 200 ps inside.
     - Not covered yet. Flat timing across the hierarchy at SS and FF in every mode, and the skew and insertion script through the hierarchy, will run on the routed top in ``make signoff`` and be recorded in ``runs/``.
   * - DR-10
     - A 60 um spine has 2,187 horizontal tracks, about 1,580 after derates and straps, against about 1,450 through-wires, which leaves almost nothing for the spine's cells, repeaters and hold buffers.
     - moderate
     - An 80 um spine, which gave a die of 564.1 x 327.8 um at six banks (752.1 x 327.8 um at eight) and, with the bank's outline at RTL freeze, 587.1 x 338.6 um (782.8 x 338.6 um), with the verdicts carried as per-bank streams to the west buffers.
     - Not covered yet. A global-route estimate of the placed six-bank top counts 1,694 nets at the busiest spine cut against 2,913 tracks, but still leaves about 100 routing-grid edges over capacity near the spine's south edge, and it has no record in ``runs/``. The top's global route with no overflow, with its congestion map in ``runs/``, will cover it.
   * - DR-11
     - Stage C2 held a scale shift, a 32-bit add and a wrap-around compare in series, about 1,040 ps at SS with LVT cells against 970 ps.
     - moderate
     - Direction ordering and the scale shifts move to C1. Each window check is one three-operand compare in carry-save form, which leaves C2 a single carry chain.
     - ``runs/r01_first_placement.rst``: the placed bank, with its scan flops and clock gates, meets 1.0 GHz at SS with the flow's constraints and ideal clocks, WNS +38 ps. Not covered yet: timing after the clock tree and routing, with OCV, uncertainty and the worst paths, in ``runs/``.
   * - DR-12
     - 24,000 cells plus 20% growth gives 28,800 placed per bank, and the plan's own rule then picks 7 banks (223,000 instances), for which no floorplan existed.
     - moderate
     - The estimates are placed instances. The bank count comes from the synthesized count times the growth seen at the first placement, and floorplans for 6 and 7 banks are written with the one for 8. That rule gave six banks.
     - ``runs/r01_first_placement.rst``: 29,415 placed instances per bank and 58,810 for the top at eight banks give 228,800 at six banks, the count nearest 210,000, so ``NUM_BANKS`` is 6.
   * - DR-13
     - One bank is saturated by lookups, so it never reaches its low-priority EXPIREs. Its expiry queue stays full and it refuses every AGE. The scanner waits for that bank's ``age_done``, so aging stops in every bank and no idle entry ever expires.
     - serious
     - A bank whose expiry queue cannot take two more entries issues an EXPIRE in the AGE slot and keeps the AGE pending. Aging slows in a busy bank but never stops.
     - Bench run ``+test=aging``: one flow of a random bank at full rate on port 0 while port 1 keeps half its flows warm and the scanner runs at its fastest, then two sweeps with the epoch frozen. Every idle line of every bank must have expired, and every bank must have sent expiry records. ``make model``: the broken copy ``pipeline_no_age_slot_expire`` misses its cover. Weak: the run does not read ``SCAN_STEPS``, and shows the scanner's progress only through the expiries.
   * - DR-14
     - Packets of a connection keep arriving while its fill is pending. They miss, and their window updates are lost. The installed context then lies behind the connection, its next segments fall outside the stored edges and are judged invalid, and since invalid segments update nothing the connection stays locked out.
     - serious
     - Every fill installs its line with both resync bits set, whatever the engine sent. The first accepted segment from each direction seeds that direction's end and window.
     - Bench run ``+test=collide``: both directions of K advance their sequence numbers by 0x50000000 while K's fill is owed, then the first segment of each direction after the fill is accepted, a segment beyond the window is invalid again, and a normal segment is accepted. The reference model's self-test in ``+test=latency`` covers expiry, refill and resync. During bring-up the rule was changed so that a direction leaves resync only with a segment that carries ACK (``doc/interface.rst``, TCP tracker), after a handshake's third segment failed its acknowledgement check because a SYN accepted on a freshly filled line had cleared its resync bit. Not covered yet: no run arranges a SYN on a freshly filled line followed by the handshake. A directed case in ``+test=latency`` will cover it.
   * - DR-15
     - After a core reset the pending-miss tables are empty, but the engine may still owe fills for misses sent before the reset. A new miss on the same key enters the table, the old fill arrives first, and it installs a context from before the reset.
     - serious
     - After the init sweep the top sends one flush record. Until a fill with ``ft_in_flush`` arrives after the cycle in which that record leaves, ``ft_in`` accepts fills and discards them, and lookups stay held off. The engine sends that marker after every fill it owed.
     - Bench run ``+test=core_reset``: a core reset in mid-traffic with fills owed (delayed 100 to 400 cycles) and 64 unsolicited fills queued. The owed fills arrive after the flush record and are discarded, the keys whose fills were discarded are looked up again and must miss, the scoreboard's model holds no line from before the reset, and the lookups held at the ports are taken in the first cycle that ``ready`` is high. ``make model``: the broken copies ``messages_no_flush_wait`` and ``messages_pending_survives_reset`` fail on their checks. Not covered yet: a second core reset during the flush wait, which the message model checks.
   * - DR-16
     - With DR-7's fix, ``ready`` dropped as soon as ``rst_n`` fell, at an arbitrary time within the cycle. The parser, the engine and the ring keep running, so they could see ``ready`` change inside their setup window, go metastable, or count a transfer that the block never took.
     - serious
     - The reset synchronizer synchronizes assertion as well as release. The core enters reset, and every ``ready`` and ``valid`` output drops, on the same ``clk`` edge, two to three cycles after ``rst_n`` falls. Lookups accepted before that edge get no verdict.
     - Bench run ``+test=core_reset``: ``rst_n`` falls in mid-traffic with every port busy, and the bench fails any transfer accepted from the third edge of reset on and any ``valid`` still high from the fourth. The other runs' resets fall at other fixed phases (0.29 to 0.71 of a cycle), not at random ones. The four-state reset check (``make xcheck-rtl``) fails now on seven outputs whose registers have no reset, listed in ``signoff/pending``. Not covered yet: the sign-off's clock-domain crossing check at the top.
   * - DR-17
     - The ring had valid and data but no ready. While a node served a request across the crossing, or while its core was in reset, words from upstream had nowhere to wait and were lost, and a write could be sent to a core that could not apply it.
     - serious
     - A ``ready`` on each ring link. The node holds the ring while it serves a request, and answers busy without applying a write while its core is in reset or sweeping. The requester retries.
     - Bench run ``+test=core_reset``: ring reads back to back through the core reset and its sweep, where every answer must be busy and a missing answer fails. Bench run ``+test=ring_reset``: a ring reset alone in mid-traffic with ``ring_out_ready`` high in 70% of cycles, a request cut short by the reset, the next one waiting at the port through it, lookups going on and the core's registers kept. The same run then sweeps a core reset of 10 cycles one ``clk`` cycle at a time from a request's data word to 60 cycles after it, across a read of ``REVISION``, a write of ``TIMEOUT`` and a write of the read-only ``STATUS``. Every answer must be busy, or done with the register's or the written value, or error for ``STATUS``, and ``TIMEOUT`` must read its reset value after each cut write. Bench run ``+test=latency``: back-to-back reads and writes, error answers, and packets for other nodes passed on unchanged. ``make bench`` runs ``+test=ring_reset`` a second time from a power-up state of all ones (``+verilator+rand+reset+1``): a node whose ring reset left its request high would give no answer to the first request after power-up (run r34).
   * - DR-18
     - Bring-up removed the request copy beside each bank and the verdict register beside each bank, which stood right in front of the bank's own edge registers. A request now runs from the spine midpoint register straight into a bank's edge register, about 280 um at six banks and 380 um at seven and eight, inside the top's 600 ps share of the boundary path. At six banks the farthest hop was untimed when the change was made.
     - moderate
     - None in the architecture: the hop is one spine half with repeaters, and the boundary split gives the top 600 ps of the 1,000. The top's placement and routing must show it met at SS, and a register stage comes back only if they do not.
     - Top placement and route at SS with the bank's timing view (``runs/r05_top.rst``); flat timing across the hierarchy (``runs/r06_own_hierarchy_checks.rst``). The latency of 14 at the bench's count is measured by bench run ``+test=latency``.
   * - DR-19
     - In a sweep in which every line expires, the banks make 0.75 expiry records a cycle at six banks, but ``ft_out`` carried at most 0.57. The east end's scheduler held a place for each grant for 7 cycles and had 4 places. The outbound queues filled, every LOOKUP waited for an outbound reservation, and lookups fell to 0.332 a cycle.
     - serious
     - The east buffer grows from 3 to 7 entries, so with its spare it holds 8 places and the scheduler can grant a record every cycle.
     - Bench run ``+test=sweep +seed=1`` (``make bench``): ``ft_out`` carries 2,895 expiry records in the 4,096 cycles of the pass at six banks, and lookups stay at 1.805 a cycle. The in-flight bound and no-collision assertions of ``ctc_ft_link`` hold in every bench run.
   * - DR-20
     - With a random bank for each lookup, runs of lookups to one bank filled its 8-entry input queue. The port whose head waited for that bank's credit stopped, and at six banks, where each bank is 79% busy, the run drained slowly. Lookups fell to 1.954 a cycle against the goal of 1.98.
     - moderate
     - ``REQ_QUEUE_DEPTH`` grows from 8 to 12, and the queue's pointers wrap by compare. A depth of 16 gave 1.997 to 2.000 but cost about 940 more flops per bank.
     - Bench run ``+test=workload +seed=1``: the random-bank window reads 1.994 and fails below 1.98. Seeds 2 to 7 read 1.985 to 1.998 (``runs/r07_queue_depths.rst``). The input queue's overflow assertion and the credit stage's overflow assertion hold in every bench run.

Eight-bank derivative
---------------------

The derivative's part of the plan and its locked limits were reviewed once more before its layout, against the budgets, with the released block's scripts and run records as the facts. The plan and the limits were fixed as stated below, and the specification's section Eight-bank derivative gives the result. When this review was held the derivative had no layout, so the rows name the runs that covered them since.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-21
     - The derivative's limits carried the base's targets but no die-area goal and no outline. A top with channels at the 10 um limit would be 788.8 um wide (267,061 um2), and one with a 90 um spine 348.56 um high (272,858 um2). Either would pass every check.
     - serious
     - The limits hold the planned outline, 782.816 x 338.56 um (265,030 um2), as a goal of at most 265,100 um2 on the die area.
     - The sign-off goals check of ``fernbird_ctc8`` (``die_area_um2``), and ``make partition-targets`` on its routed top for the channel width. Run r22: 265,030 um2 against the goal of 265,100, channels 7.99 um, both passed.
   * - DR-22
     - The base's trunk buffers below the clock port each drive the bank clock drivers of one half of the spine, over up to 196 um, and the worst slew at SS is 216 ps at a bank clock driver. With four banks a half, the net from the port to the outer column runs 294 um. That fails the slew limit of 320 ps, and the outer banks' pins arrive about 100 ps after the inner ones'.
     - serious
     - A buffer at each bank column drives that column's two bank clock drivers. The outer column's buffer hangs on the inner one's, so no net of the feed is longer than the base's 196 um, and the feed's delay buffers even out the extra buffer level.
     - The sign-off electrical check of ``fernbird_ctc8`` (slew at SS and FF), and ``make hier-clock`` on its routed top with the bank, for skew of at most 100 ps and insertion of at most 600 ps at SS and FF. Run r22: the electrical check passed, and insertion and skew were 520.7 and 46.3 ps at SS, 327.6 and 51.2 ps at FF.
   * - DR-23
     - ``TOP_SCAN_CHAINS`` was fixed at 56, which gives 55 ``clk`` chains with room for 15,400 flops at 280 a chain. At eight banks the buffers beside the banks and at the west end bring the top to about 15,400 ``clk`` flops, and a spine stage each way adds about 700. The stitch then stops, or the chains grow past 280.
     - serious
     - The top's chain count follows the bank count, as 10 x ``NUM_BANKS`` + 16 (76 at six banks and 96 at eight; 95 ``clk`` chains, room for 26,600 flops). The flow reads the number of ``clk`` chains from the netlist's scan ports.
     - ``make scan-shift`` through every chain of the derivative's final netlists, which fails on a broken chain or one over 300 flops. The stitch stops when the ``clk`` flops do not fit their chains at 280. Run r22: 328 chains of 90 to 267 flops, every one shifts. The floorplan and scan check (``make bank-check-floorplan``) reads the bank alone, and ``make partition-targets`` checks no chains, so no landing check holds the top's chain lengths.
   * - DR-24
     - At eight banks the hop from the request crossbar's midpoint register to the farthest bank's edge registers grows from about 260 to about 360 um. At six banks a 300 um path of that hop already missed by 37.2 ps at placement and needed repair (run r05c). If the derivative is taken as the same RTL, it may not close, and a stage added in a file that the bank reads leaves the bank's sign-off run stale at both tops.
     - serious
     - Spine stages are placed by distance. A stage is added where the placed timing at SS needs one, at most one on the way to the banks and one on the way back, which brings the testbench's latency to 16 at most. The stages are generated on ``NUM_BANKS`` in the top's own modules and elaborate to the released logic at six banks. No bank source reads ``NUM_BANKS``, and the bank built under the derivative's define is proved equal to the signed-off bank.
     - Placed timing of ``fernbird_ctc8`` at SS, hop by hop. Bench run ``+test=latency`` at eight banks, which fails above 16 (14 at commit ``7feabbe``, before any added stage), and the derivative's sign-off goal on latency. ``make bank-define-equivalence`` for the bank under both defines. Run r20: no hop needed a stage, so the latency stays 14; run r22: the proof passed on the final bank netlist, and the rebuilt six-bank layouts equalled release 1.0's byte for byte, which no target checks by itself.
   * - DR-25
     - The limits' comment read the cell setting of 36,000 as a ceiling. The sign-off size check allows 1.5 times the setting, so the top's real bar is 54,000 cells, three times the planned 18,000.
     - minor
     - The comment states the check's rule. The setting stays at twice the planned 18,000, as for the base, because synthesis settings alone move the count by half.
     - The sign-off size check of ``fernbird_ctc8``, with the synthesized count recorded in ``runs/``. The six-bank top synthesized to 24,329 cells (run r05). The size check of ``fernbird_ctc8`` passed in run r22.
   * - DR-26
     - Spare flops kept by dont-touch stop the clock tree builder (ODB-0370) at every level. Left off the chains instead, they fail the floorplan and scan check's full-scan rule, whose skip list holds only the synchronizers.
     - serious
     - Spare flops are not dont-touch. The tree clocks them and the stitch puts them on the chains, with their data tied, about two more flops on a bank chain (267 in release 1.1, 280 allowed). The revision register that the change plan needs came in after RTL freeze for this review.
     - The clock tree stage of every level in release 1.2. ``make bank-check-floorplan`` (full scan, chains of at most 280: 269 in run r24) and ``make scan-shift`` through every chain of the final netlists.
   * - DR-27
     - Mapping the whole fan-in cones of every register whose next state the change moves (state A result, windows, state, resync, verdict state) onto spares takes well over a thousand cells, adders and muxes among them, against about 640 bank spares of which half are to stay free.
     - serious
     - The patch is the smallest gate-level difference on the base netlist's nets, about a hundred cells (the compare and two hold terms), proved by the sign-off equivalence against the patched RTL's synthesis. The clusters near every pipeline stage hold enough XOR and XNOR cells for a 32-bit compare.
     - The spare census of each level (``make spare-census-bank``, ``make spare-census-top``): the 32nd nearest XOR or XNOR within 60 um of each bank stage and 100 um of each top stage, and at least half of each kind free after the change. The change's equivalence and frozen checks. Run r26: the patch is 106 spare gates from 16 clusters, the census after the change leaves at least 70 of 100 XOR2 and XNOR2 and 36 of 50 NOR2 free, and the sign-off equivalence (against ``make eco-bank-synth``) and frozen checks of ``ctc_bank_eco1`` passed, run one by one.
   * - DR-28
     - ``end[s]`` is the later of the direction's highest sequence number and the peer's highest acknowledgement, not the receiver's next expected number. A server RST at S + 1 after its SYN-ACK at S would not be exact if the rule read ``end[s]`` alone, the context would stay in SYN received, and the client's next SYN on that key would be invalid. With ``TIMEOUT`` at 0xFFFF the line would never expire.
     - serious
     - An RST at ``end[s]`` or ``end[s] + 1`` is exact. The change's specification, model and bench state that an RST behind unacknowledged data leaves the context to the challenge ACK's answering RST, or to aging.
     - The bench's RST cases at the end of ``+test=latency``: RST at ``end[s]``, ``end[s] + 1``, one below and one above, in each state and direction, SYN-ACK then RST, RST behind unacknowledged data, challenge ACK then RST. They pass at six and eight banks in the sign-off bench of release 1.3 (run r28). At ``063ee2e``, where the rule was a patch, the patched bench failed on release 1.2's RTL in exactly the 167 listed steps of 333 (``eco/bench.rst``).
   * - DR-29
     - The ECO's router moves neighbouring wires and the clock trunks, and FIXED or dont-touch do not stop it. The bank held 2.2 ps of hold at FF in release 1.1, so a few picoseconds of clock shift fail many endpoints, and no cell may be added to repair them.
     - serious
     - Only the patch's nets are routed, with every other net held as special wiring, and the clock nets' wires are compared with the start database. Delay cells join the spare mix. The bank's spine inputs are repaired once more after global route with 8 ps of extra margin, which leaves release 1.2's bank at +4.8 ps of hold at FF (run r24).
     - Hold at FF in every mode of the change's levels, and the clock-wire comparison with its bad input. The bank's hold at FF in the sign-off slack check of release 1.2 (+4.8 ps, run r24). Run r26: every clock net's wires equal the start's at all three levels (368 nets at the bank), and the bank's hold at FF is +4.4 ps in ``ctc_bank_eco1``'s slack check, run alone, because new wires couple to some clock nets.
   * - DR-30
     - CI took 34 minutes at the release 1.1 commit against a 20-minute aim, with the bank's function checks setting the time, and three more levels would push it further.
     - moderate
     - CI runs the product's function checks (the change's levels once they exist) on every landing, and the README lists what it leaves to ``make signoff``.
     - A CI trial from a clean clone, timed in the README.
   * - DR-31
     - A core reset falls just after the core has answered a ring read of ``REVISION``. The raw ``rst_n`` clears the request synchronizer at once, so ``ack`` falls, and the core's reset then clears the response fields while the ring node's acknowledge synchronizer still carries the ack. The node answers done with 0x0000, for about 17 of every 90 reset times, and a write of ``TIMEOUT`` or of the read-only ``STATUS`` is answered done as well.
     - serious
     - The request synchronizer has no clear, and a core reset leaves ``ack`` and the response as they are while the request is seen, so the answer stays stable until the node drops the request. The other crossings clear only what their own domain samples.
     - ``+test=ring_reset``, whose second part sweeps a core reset cycle by cycle across a read of ``REVISION`` and writes of ``TIMEOUT`` and ``STATUS`` and checks every answer (run r27: 16 wrong answers of 61 per operation before the fix, none after).
   * - DR-32
     - At six banks with 10% new flows the banks are about 86% busy, and a bank at times has all 12 request credits in use. The head of a port's skid FIFO then waits, and it holds that port's lookups to every other bank behind it: 1.959 to 1.964 lookups a cycle against 1.98.
     - serious
     - Each port's skid queue is an issue window, from which the oldest lookup whose bank has a credit leaves, so a lookup that waits for a full bank holds back no other bank's (sixteen entries, DR-34). Lookups of one port to one bank keep their order.
     - The new-flow windows of ``+test=workload`` (each ACK's bank a free draw), which fail below 1.98: at 10%, 1.988 to 1.995 over seeds 1 to 20 at six banks with eight entries (run r27), and 1.997 to 2.000 with sixteen (run r29).
   * - DR-33
     - In a scanner pass in which every line expires at six banks, the pass's EXPIREs take slots that lookups need. The specification's 1.875 lookups a cycle holds only for lookups spread evenly over the banks, and on random flows the run read 1.733 to 1.768.
     - moderate
     - The scanner slows during the pass: in a bank with a backlog of lookups the AGE and its EXPIREs wait (DR-35).
     - ``+test=sweep``, which fails below 1.98: 1.832 to 1.869 over seeds 1 to 4 at six banks before the fix and 2.000 after, 2.000 at eight banks (run r31).
   * - DR-34
     - At six banks with 15% new flows, inside the specification's slot budget, the banks are 89% busy and a bank at times has all 12 request credits in use. Its lookups collect in both issue windows, and once a window of eight holds five waiting entries its port's ``ready`` falls, although the port's later lookups are for banks with credits: 1.970 to 1.984 lookups a cycle against 1.98.
     - serious
     - Each port's issue window holds sixteen entries, so thirteen can wait for full banks before ``ready`` falls. The top's chain count grows with the window's flops (DR-23).
     - The 15% new-flow window of ``+test=workload``, which fails below 1.98: 1.974 with eight entries and 1.997 with sixteen at six banks, and 1.995 to 1.998 over newflow seeds 1 to 8 with ``+test=newflow`` (1.970 to 1.984 with eight), 2.000 at eight banks (run r29).
   * - DR-35
     - At six banks with 15% new flows that each end in an expiry, the budget's worse case, the banks are about 95% busy. A bank whose slots go to AGE and EXPIRE while its lookups wait uses up its 12 request credits, its lookups fill both issue windows, and the ports stop: 1.932 to 1.952 lookups a cycle against 1.98. At seven banks 24% new flows read 1.948 and 1.969.
     - serious
     - While nine or more lookups wait in a bank, its AGE, and the EXPIRE that would take the AGE's slot, let them go first for up to 15 slots. The scanner slows while banks are crowded and keeps its fastest rate in the power-virus run.
     - ``+test=newflow_expire``, which fails below 1.98: at six banks 1.932 to 1.952 before the fix (newflow seeds 1 to 4) and 1.995 to 2.000 after (seeds 1 to 8), at seven banks and 24% 1.948 and 1.969 before and 1.997 to 1.999 after, 2.000 at eight banks (run r31).

Protocol models
---------------

The flow-table message protocol and the bank's read-modify-write pipeline were model-checked before the bank RTL was trusted. ``doc/protocol_models.rst`` describes the models, what they leave out, what they found and the decisions that their writing forced. ``make model`` runs both models and fourteen broken copies. In the run recorded there, the message model passes with 541,466 states and the pipeline model with 764,698, and each broken copy fails on the check that it names. The copies that show DR-1 are ``messages_no_pending_table`` and ``messages_small_engine``, and the one that shows DR-4 is ``pipeline_no_reservations``. The others guard the rules that the specification took from the models.

Every counterexample is a bench case. ``+test=collide`` holds the late fills after a hit or an eviction, back-to-back operations on one set, back-to-back and held misses, and the forced pairs of DR-3. ``+test=backpressure`` holds ``ft_out_flows_while_ft_in_blocked`` and ``last_outbound_entry``, the exact sequence of DR-4. ``+test=aging`` holds the expiry cases and ``+test=core_reset`` the fills across a core reset, ``double_core_reset`` and the table cleared by reset. ``runs/r03_mutants.rst`` lists which of them catch a mutant; the starved pairs, the timed fills and the back-to-back and held misses have not yet been seen to fail on a faulty design.
