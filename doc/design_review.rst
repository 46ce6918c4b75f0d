Design review
=============

Before any design work, the plan was reviewed against the requirements alone by reviewers who had no part in writing it. Each finding is a concrete case worked through the plan until it fails. The plan was then fixed, and the specification (``doc/spec.rst``) and the interface contract (``doc/interface.rst``) state the result. A second reading of the revised plan found DR-13 to DR-17, and DR-16 replaces the fix of DR-7.

The last column names the run that covers each finding. Testbench runs are given by the case they must exercise until the testbench names them. Layout runs are recorded in ``runs/``.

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
     - Protocol model of the messages with two misses, an eviction and a late fill. Bench run with an engine model that delays and reorders fills and holds ``ft_in`` off.
   * - DR-2
     - The request carries neither payload length nor scale option. After a 1460-byte segment at seq 1000 the sender's end stays at 1000, so the peer's ACK 2460 is judged invalid, and so is every ACK of data. The reply direction's scale is never learned.
     - serious
     - Tracker rules that use only the request's fields. A direction's end advances from its own seq and from the peer's ack, acks are bounded by the peer's maximum end, and an unknown scale counts as 14. The interface contract states exactly which segments are invalid.
     - Directed bench run of a handshake, bulk data both ways and a close, all accepted. Reference model with the same rules. Out-of-window segments judged invalid.
   * - DR-3
     - A bank has one credit left, and the two ports carry both directions of one flow to it in the same cycle. Neither stalls, two requests reach a queue with one free entry, and one tag never returns.
     - serious
     - The credit stage counts both ports' claims in one cycle and gives the last credit by rotating priority. Each port has a skid queue, and its ``ready`` follows the queue's level.
     - Bench run with both directions of one flow in one cycle while the bank is starved of credits. Queue-overflow assertion.
   * - DR-4
     - ``ft_out`` is held off and the outbound queue has one free entry. A LOOKUP that will miss and an EXPIRE issue in consecutive slots. The miss takes the entry, and the expiry record, the only copy of the final context, meets a full queue.
     - serious
     - Every LOOKUP, EXPIRE and FILL reserves an outbound entry when it issues, and a hit or no-op gives it back. The bank issues none of them while every entry is reserved.
     - Protocol model of the bank pipeline. Bench run with ``ft_out_ready`` held low for long stretches. Outbound-overflow assertion.
   * - DR-5
     - The slot budget counted AGE alone. Each AGE can queue two EXPIREs and each new flow costs a FILL. At six banks lookups already take 67% of the slots, so an expiry sweep or 20% new flows caps lookups near 1.88 a cycle.
     - serious
     - EXPIRE ranks below lookups. The specification gives the slot budget with FILL and EXPIRE and the new-flow rate up to which two lookups a cycle hold at 6, 7 and 8 banks. The refusal of AGE on a full expiry queue was later changed by DR-13. A full sweep at six banks still costs up to 6% of lookups for one pass, which is accepted.
     - Power-virus run (throughput and slot occupancy). Runs at 6 and 7 banks and an expiry-sweep run, recorded in ``runs/``.
   * - DR-6
     - Raising ``mbist_mode`` only dropped the ready signals. The scanner, queued fills and accepted lookups kept issuing on March data. All-ones lines were marked expiring and sent to the engine as contexts, and leaving the mode in mid-run left two copies of one key.
     - serious
     - ``mbist_mode`` changes only under reset. While it is high no bank scheduler or scanner issues. The init sweep runs at the next release of reset.
     - Bench MBIST run entered under reset with the scanner enabled, checking that ``ft_out`` stays idle, then a reset and normal traffic.
   * - DR-7
     - ``rst_n`` falls 0.3 ns into a cycle with ``lookup0_valid`` high. A synchronously reset ``ready`` stays high to the next edge, where the lookup counts as accepted while its port register is being reset. ``ft_in_ready`` and ring writes fail the same way.
     - serious
     - Gating every ``ready`` with the synchronizer's asynchronously asserted output. Replaced by the fix of DR-16.
     - Bench reset runs with reset asserted in mid-cycle and valid high on every port, and an access in the first cycle after each reset ends.
   * - DR-8
     - ``verdict0_ready`` falls while verdicts sit in the output register, two crossbar stages and a FIFO pop already leaving a bank 650 um away. The stop cannot reach them within the cycle, so verdicts are overwritten or dropped. ``ft_out_ready`` has the same fault.
     - moderate
     - Verdict buffers for every bank and port at the west end, and outbound buffers beside the banks that feed an east buffer through a merge chain, with the credits held at the banks and sized to their round trips.
     - Bench runs with ``verdictP_ready`` and ``ft_out_ready`` toggling at random and held low, checking that every tag returns once.
   * - DR-9
     - One trunk fed both the bank pins and the spine registers. The spine registers clock at about 330 ps and the bank's input registers at about 550 ps, 220 ps apart, and at FF nearly every bit from the top to a bank misses hold by about 70 ps.
     - serious
     - The top's registers are balanced to the banks' registers with the bank's latency from its timing view. Skew is shared 40 ps bank, 40 ps top and 20 ps view mismatch, and the insertion is 300 ps to the bank pins and at most 200 ps inside.
     - Flat timing across the hierarchy at SS and FF in every mode. Skew and insertion script through the hierarchy.
   * - DR-10
     - A 60 um spine has 2,187 horizontal tracks, about 1,580 after derates and straps, against about 1,450 through-wires, which leaves almost nothing for the spine's cells, repeaters and hold buffers.
     - moderate
     - An 80 um spine and a die of about 752 x 328 um, with the verdicts carried as per-bank streams to the west buffers.
     - Global route of the top with no overflow, with its congestion map in ``runs/``.
   * - DR-11
     - Stage C2 held a scale shift, a 32-bit add and a wrap-around compare in series, about 1,040 ps at SS with LVT cells against 970 ps.
     - moderate
     - Direction ordering and the scale shifts move to C1. Each window check is one three-operand compare in carry-save form, which leaves C2 a single carry chain.
     - Timing of the placed bank at SS with scan, clock gates, OCV and uncertainty, within 5% of the period, with the worst paths in ``runs/``.
   * - DR-12
     - 24,000 cells plus 20% growth gives 28,800 placed per bank, and the plan's own rule then picks 7 banks (223,000 instances), for which no floorplan existed.
     - moderate
     - The estimates are placed instances. The bank count comes from the synthesized count times the growth seen at the first placement, and floorplans for 6 and 7 banks are written with the one for 8.
     - Record of the first synthesis and placement in ``runs/``, with the count and the bank-count decision.
   * - DR-13
     - One bank is saturated by lookups, so it never reaches its low-priority EXPIREs. Its expiry queue stays full and it refuses every AGE. The scanner waits for that bank's ``age_done``, so aging stops in every bank and no idle entry ever expires.
     - serious
     - A bank whose expiry queue cannot take two more entries issues an EXPIRE in the AGE slot and keeps the AGE pending. Aging slows in a busy bank but never stops.
     - Bench run with every lookup hashed into one bank and the scanner at its fastest, checking that ``SCAN_STEPS`` advances and every bank sends expiry records.
   * - DR-14
     - Packets of a connection keep arriving while its fill is pending. They miss, and their window updates are lost. The installed context then lies behind the connection, its next segments fall outside the stored edges and are judged invalid, and since invalid segments update nothing the connection stays locked out.
     - serious
     - Every fill installs its line with both resync bits set, whatever the engine sent. The first accepted segment from each direction seeds that direction's end and window.
     - Bench run in which both directions advance their windows while a fill is held back, then every segment after the fill is accepted. Reference model with the same rule.
   * - DR-15
     - After a core reset the pending-miss tables are empty, but the engine may still owe fills for misses sent before the reset. A new miss on the same key enters the table, the old fill arrives first, and it installs a context from before the reset.
     - serious
     - After the init sweep the top sends one flush record. Until a fill with ``ft_in_flush`` arrives, ``ft_in`` accepts fills and discards them, and lookups stay held off. The engine sends that marker after every fill it owed.
     - Bench run: core reset in mid-traffic with misses outstanding, the engine model delivering the owed fills after the reset and then the marker, checking that no line holds a context from before the reset, and a lookup in the first cycle that ``ready`` is high.
   * - DR-16
     - With DR-7's fix, ``ready`` dropped as soon as ``rst_n`` fell, at an arbitrary time within the cycle. The parser, the engine and the ring keep running, so they could see ``ready`` change inside their setup window, go metastable, or count a transfer that the block never took.
     - serious
     - The reset synchronizer synchronizes assertion as well as release. The core enters reset, and every ``ready`` and ``valid`` output drops, on the same ``clk`` edge, two to three cycles after ``rst_n`` falls. Lookups accepted before that edge get no verdict.
     - Bench run: ``rst_n`` asserted at random phases in mid-traffic on every port, checking that ``ready`` and ``valid`` fall on the edge at which the core enters reset and that every transfer before it completes. Four-state reset simulation. Clock-domain crossing check.
   * - DR-17
     - The ring had valid and data but no ready. While a node served a request across the crossing, or while its core was in reset, words from upstream had nowhere to wait and were lost, and a write could be sent to a core that could not apply it.
     - serious
     - A ``ready`` on each ring link. The node holds the ring while it serves a request, and answers busy without applying a write while its core is in reset or sweeping. The requester retries.
     - Bench run: back-to-back ring reads and writes with ``ring_out_ready`` toggling, during a core reset and its sweep, checking busy answers and no lost words. Ring reset alone in mid-traffic.

Protocol models
---------------

The flow-table message protocol and the bank's read-modify-write pipeline are model-checked before the bank RTL is written. ``doc/protocol_models.rst`` describes the models, what they leave out, what they found and the decisions that their writing forced. Each counterexample they find becomes a row of the table above and a bench test.
