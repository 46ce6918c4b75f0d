Protocol models
===============

A bank keeps the state of its flow-table protocol in three places at once: the key lines, the pending-miss table, and the records and fills in flight to and from the flow-table engine. We model-checked that protocol in Murphi before trusting the bank RTL, with two small models. ``model/ctc_messages.m`` follows the messages between one bank and the engine, one bank operation at a time. ``model/ctc_pipeline.m`` follows the bank's read-modify-write pipeline cycle by cycle, with every table that the pipeline reads in one cycle and writes in a later one.

``make model`` translates both with rumur (Debian package 2025.02.02), compiles the verifiers with ``cc -O2 -mcx16`` and runs them on four threads. It then runs every broken copy described by ``model/bad/``, each of which must fail on the check that its script names. A run that errs, deadlocks or runs past five minutes fails the target. The target runs outside CI, takes about ten minutes, and leaves its logs and counterexample traces in ``build/model``.

Message model
-------------

The message model holds one bank with one set of two ways, four keys that all hash to that set, and the engine. Each bank operation (FILL, AGE, LOOKUP, EXPIRE) is one atomic step, taken in the scheduler's order of priority, except that a lookup may go ahead of a waiting AGE and of the EXPIRE in its slot. The model leaves that choice free, since the RTL makes it from the backlog of lookups and the AGE's patience, which the model does not hold. Every operation that can send a record waits for a free outbound entry, as its reservation does in the RTL. A lookup is offered by the ports at any time, and a hit always updates the context.

A version number stands for the context. A hit makes a newer version, and every copy of a key (a line, a write-back record, a fill, DRAM) carries the version it holds. Versions are renumbered after every step, keeping only their order, so that repeated hits do not grow the state space.

The engine takes records from the head of the bank's outbound queue. A miss record makes it owe one fill, present with DRAM's version or absent, and an expiry or eviction record writes DRAM. Its fill buffer is shared with the other banks, which appear as one fill of another bank, and it holds ``ft_out`` off while that buffer is full. ``ft_in`` is one link. The engine drives its fills on it in any order, and a fill stays on the link until its bank takes it, so a fill for a bank whose fill queue is full blocks every other fill. The scanner asks for an AGE at any time, and which valid ways are idle, and which way is older, are free choices.

A core reset may come at any step, twice in a run at most. It clears the lines, the pending-miss table and the bank's queues, and DRAM's copy becomes the newest version of every key. After the sweep the bank sends the flush record and takes and discards every fill until the marker. The engine drives the marker once it has driven every fill that it owed when it took the flush record.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - one holder per key
     - invariant
     - two ways, or a way and a write-back record, hold one key (ownership)
   * - cached context is the newest
     - invariant
     - a cached line holds an older version than exists elsewhere, for example after a stale fill (data)
   * - newest context is held
     - invariant
     - the newest version is in no line, write-back record or DRAM (lost update)
   * - miss record overtakes the write-back of its key
     - engine assertion
     - the engine takes a miss record while an earlier expiry or eviction record of its key waits (order)
   * - fill of a key that is not pending
     - bank error
     - a running bank receives a fill that answers no entry of its table (unexpected message)
   * - bank and engine drain
     - liveness
     - some reachable state can no longer reach one with empty queues, table and link (deadlock)
   * - eight covers
     - reach
     - a case that the checks depend on is never reached, for example two flush markers owed

Pipeline model
--------------

The pipeline model holds the key lines of one set in an SRAM that reads in even cycles and writes in odd ones. An operation issues and reads in an even cycle, passes C1 in the next odd cycle and C2 in the even cycle after that. C2 loads the result register, and the SRAM writes it in the following odd cycle, three cycles after the read. The next slot's operation has already read by then, so its C1 takes the set from the result register whenever that holds a write. With one set, every pair of consecutive slots meets on one line. The pending-miss table is read in C1 and written at the end of C2.

The model also holds the input queue, the fill queue, the expire queue and the outbound queue with its count of reserved entries. Every LOOKUP, FILL and EXPIRE reserves an outbound entry when it issues, and at the end of C2 it either fills that entry with its record or gives it back. The scheduler issues at most one operation in each even cycle, in the specified order (fill, AGE, the oldest lookup, EXPIRE), or with the oldest lookup ahead of a waiting AGE as a free choice of the rule, and it counts the queues as they stand at the start of that cycle. An AGE that the expire queue cannot take gives its slot to an EXPIRE. An operation that needs an outbound entry waits while every entry is queued or reserved. These are the only stalls, and the forward is the only bypass.

A serial model runs beside the pipeline. When an operation reaches C1, it is applied to a copy of the set and the table, one operation at a time in issue order, and C1 must see exactly what that copy holds. The engine takes at most one record a slot, owes a fill for every miss record and delivers owed fills in any order, present or absent. A lookup arrives at most once a slot. Versions count hits modulo two, which is enough to show a lost update at the next read of the line.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Kind
     - Fails when
   * - operation sees a line that the serial order does not hold
     - assertion in C1
     - the forward or the SRAM gives C1 another set than the serial model holds
   * - operation sees a pending-miss table that the serial order does not hold
     - assertion in C1
     - the table that C1 reads misses an update of an earlier operation
   * - record meets a full outbound queue
     - assertion in C2
     - a record finds no free outbound entry
   * - expire queue overflow
     - assertion in C2
     - an AGE marks more ways than the expire queue has room for
   * - bank drains
     - liveness
     - some reachable state can no longer reach one with empty stages, queues and table (deadlock)
   * - five covers
     - reach
     - a case is never reached, for example an EXPIRE that goes ahead of a waiting lookup

Sizes
-----

Both models are cut to the smallest sizes at which requests collide. Three keys on two ways make fills evict. The message model needs a fourth key and a table of three for the deadlock of the shared engine buffer, where one fill waits on the link, one in the bank's fill queue, and a miss record in the outbound queue behind the record of a fourth key. In the message model the outbound queue stays deeper than the fill queue, as in the design.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - Sets, ways
     - 256, 2
     - 1, 2
     - 1, 2
   * - Keys
     - any
     - 4
     - 3
   * - Pending-miss table
     - 8
     - 3
     - 2
   * - Outbound queue
     - 4
     - 2
     - 2
   * - Fill queue
     - 2
     - 1
     - 2
   * - Expire queue
     - 4
     - 3
     - 3
   * - Input queue
     - 8
     - none (atomic lookups)
     - 2
   * - Engine fill buffer
     - every table of every bank
     - 3 of this bank and 1 of another
     - 2
   * - Core resets
     - any
     - 2 a run
     - none

Results
-------

Both models pass. The figures below come from one run of ``make model`` on the shared machine, the proofs on four threads and the broken copies on one.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 541,466
     - 2,860,254
     - 48 s
     - no error, every cover reached
   * - Pipeline model
     - 764,698
     - 7,198,376
     - 85 s
     - no error, every cover reached
   * - 14 broken copies
     - 65 to 737,870 each
     -
     - 0 to 146 s each
     - each fails on its named check

Most of the time goes to the liveness proof, which rumur runs on one thread after the search. A reset always leads back to a drained state, so the message model's liveness property can only fail once a run's two resets are spent. Two resets at the very start bring the model back to its starting state, so every behaviour without a reset is still checked. The deadlock trace of ``messages_small_engine`` begins with those two resets for this reason.

What the models leave out
-------------------------

* Other banks appear only as one fill in the engine's shared buffer and on the link. Crossbars, credits, the verdict FIFO and the verdict ports are not modeled, and the engine takes records straight from the bank's queue.
* With one set, the set compare of the forward is never exercised. A forward taken for another set is left to the testbench.
* The TCP tracker is reduced to a version number. Every hit updates the context, and accept, invalid and the verdict codes are not told apart.
* Ages, epochs and timeout classes are free choices, made when an operation issues. The scanner's interval is not modeled, so an AGE may be asked for in every slot.
* The message model has no pipeline. The pipeline model has no reset, no DRAM and a private engine buffer, so the deadlock of the shared buffer is only in the message model.
* Inputs of the pipeline model arrive once a slot, in the odd cycle, so two lookups never arrive in one cycle.
* The liveness properties ask that every state can still drain. They cannot show starvation under sustained load, such as EXPIRE ranking below lookups. The AGE slot rule is checked only by a cover, and starvation is left to the testbench's expiry-sweep run.
* Ring, memory BIST and the init sweep's length are not modeled.

What we decided
---------------

These rules came out of the models and belong in the specification.

1. The pending-miss table is read in C1 and written at the end of C2, in step with the key line, so the operation in the next slot sees the update. A miss enters its key in C2, not when its record leaves on ``ft_out``.
2. Every LOOKUP, FILL and EXPIRE reserves one outbound entry when it issues, hits, held misses, absent fills and EXPIRE no-ops included. The entry is filled or given back at the end of C2. The issue test counts queued and reserved entries as they stand at the start of the even cycle.
3. An AGE is taken when the expire queue, counted at issue, has room for two entries. No room is reserved for an AGE in flight. That is safe because the scanner keeps AGEs of one bank at least 16 cycles apart. The expire queue can hold stale entries, since a line hit after marking and then marked again has two entries, so its occupancy is not bounded by the number of ways.
4. A waiting AGE that the expire queue cannot take gives its slot to an EXPIRE, ahead of lookups. The RTL lets a backlog of lookups go first for up to 15 slots (specification, Scheduler), and the models allow either order.
5. After a core reset, the pending-miss table is empty, and fills are taken and discarded from the end of the sweep until the flush marker. A marker taken before, or in the cycle in which, the flush record leaves ``ft_out`` is discarded like a fill. The message model ends the wait on such a marker, and the design's stricter rule only lengthens the wait, since the engine owes a marker for the new flush record as well. The marker that ends the wait may answer the flush record of an earlier reset, and a marker that arrives while the core runs is discarded. Both are safe because no miss record can be made between a reset and the marker that follows it.
6. The engine's fill buffer must hold a fill for every pending-miss table entry of every bank (8 times NUM_BANKS), so that it takes every ``ft_out`` record without waiting for ``ft_in``. With room for one fill of the bank, the model deadlocks.
7. A bank's records leave in the order it made them, through one queue, so a write-back always precedes a later miss of its key. Separate queues for misses and write-backs break this rule.
8. In correct operation a running bank never gets a fill whose key is not pending, nor a present fill whose key is cached. The model makes the first an error, and we checked the second once by making that branch an error too, which the model never reached. The specification's rules for those cases are safety nets, and the testbench may flag either as an error.

The shortest DR-1 counterexample needs no eviction. The second fill simply overwrites a line that a hit has updated since.

Broken copies
-------------

Each script in ``model/bad/`` turns one model into a broken copy (``build/model/bad/NAME.m``), and ``make model`` fails unless the copy fails on the check that the script's ``# expect:`` line names. Every check above fails in at least one copy.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Fault
     - Failing check and counterexample
   * - ``messages_no_pending_table``
     - no pending-miss table, as before DR-1, so every miss sends a record and every fill is installed
     - cached context is the newest. K misses twice and both records go out, the engine reads K's context for each, the first fill installs K, a hit updates it, and the second fill installs the old context over it.
   * - ``messages_small_engine``
     - engine buffer with room for one fill of the bank (DR-1)
     - bank and engine drain. Keys A, B and C are pending. B's fill waits in the bank's fill queue for an outbound entry, C's fill is on ``ft_in``, another bank's fill takes the last buffer entry, and the outbound queue holds the miss of A and the expiry of a fourth key.
   * - ``messages_unordered_records``
     - the engine takes any queued record
     - miss record overtakes the write-back of its key. K is installed, aged and expired, K misses, and the engine takes the miss ahead of the expiry record.
   * - ``messages_expire_keeps_line``
     - EXPIRE sends its record and leaves the line valid
     - one holder per key, right after the EXPIRE.
   * - ``messages_eviction_without_record``
     - a fill replaces a valid line without an eviction record
     - newest context is held. Three keys miss and are filled, the first is hit in between, and the third fill replaces it.
   * - ``messages_no_flush_wait``
     - the bank runs right after the sweep
     - fill of a key that is not pending. K misses, a core reset follows, and K's fill, owed from before the reset, reaches the running bank.
   * - ``messages_pending_survives_reset``
     - a core reset keeps the pending-miss table
     - bank and engine drain. The fill owed for a pending key is discarded during the flush wait, so the key stays pending for good.
   * - ``messages_no_aging``
     - AGE never marks a line
     - cover "both ways expiring" not reached.
   * - ``pipeline_no_reservations``
     - operations issue while one entry is free, without reservations (DR-4)
     - record meets a full outbound queue. With ``ft_out`` held and one free entry, a LOOKUP that misses issues, an EXPIRE of a marked line issues in the next slot, the miss takes the entry and the expiry record finds the queue full.
   * - ``pipeline_no_forward``
     - C1 always takes the SRAM read data
     - operation sees a line that the serial order does not hold. A FILL installs K and an AGE in the next slot reads the set before the write.
   * - ``pipeline_table_entered_late``
     - a miss enters its key when its record leaves on ``ft_out``
     - operation sees a pending-miss table that the serial order does not hold. A LOOKUP of K misses, and the AGE in the next slot reads the table in C1 before K's record has left.
   * - ``pipeline_age_when_room``
     - AGE taken while the expire queue has any room
     - expire queue overflow. An AGE marks both lines, hits clear both marks, and a second AGE marks them again while the two stale entries are still queued.
   * - ``pipeline_held_miss_keeps_entry``
     - a held miss never gives back its reservation
     - bank drains. Two held misses hold both entries and nothing issues again.
   * - ``pipeline_no_age_slot_expire``
     - a waiting AGE never gives its slot to an EXPIRE
     - cover "EXPIRE ahead of a waiting lookup" not reached.

Testbench cases
---------------

Every counterexample becomes a testbench case. The bench's flow-table engine model must delay and reorder fills, hold ``ft_out_ready`` and ``ft_in_valid`` as each case says, and buffer a fill for every table entry of every bank.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected
   * - ``late_fill_after_hit``
     - K misses, the engine delays its fill, K misses again, the fill installs K, K is hit
     - the second lookup gets result 3 and sends no record, the engine sees one miss record, K keeps the hit's update
   * - ``late_fill_after_eviction``
     - as above, then two other keys of K's set are filled so that K is evicted, and K misses again
     - one eviction record with K's updated context, and K's refill brings that context back
   * - ``ft_out_flows_while_ft_in_blocked``
     - one bank's fill queue full and its next fill held on ``ft_in``, misses and an expiry queued in its outbound queue, the engine's buffer otherwise full of other banks' fills
     - the engine takes every ``ft_out`` record and every bank drains
   * - ``miss_behind_expiry``
     - K cached, aged and expired with ``ft_out_ready`` low, then K misses
     - on ``ft_out``, the expiry record of K before the miss record of K
   * - ``expiry_removes_line``
     - K cached, aged and expired with ``ft_out`` open, then K is looked up
     - exactly one expiry record, and the lookup gets result 2
   * - ``eviction_carries_update``
     - A and B filled into one set, A hit, C filled with A the older way
     - an eviction record of A with the updated context
   * - ``fill_across_core_reset``
     - K misses, the engine holds K's fill, a core reset comes in mid-traffic, and after the flush record the engine sends K's fill and then the marker
     - the fill is taken and discarded, ``lookupP_ready`` stays low until the marker, and a lookup of K in the first cycle after it gets result 2 with a new record
   * - ``double_core_reset``
     - a second core reset during the first flush wait, and the engine answers both flush records once the second has left
     - the first marker ends the wait, the second is discarded, and no fill owed from before either reset installs
   * - ``pending_cleared_by_reset``
     - K misses, a core reset follows, then the marker, then K is looked up
     - result 2 and a new miss record, not result 3
   * - ``last_outbound_entry``
     - ``ft_out_ready`` low with three records queued in one bank, then a LOOKUP that misses and an EXPIRE of a marked line in consecutive slots
     - no outbound overflow (assertion), the EXPIRE waits, and both records leave in order once ``ft_out_ready`` rises
   * - ``back_to_back_same_set``
     - a fill of K followed in the next slot by a lookup of K (the model's trace has an AGE there), and the two directions of one flow on both ports in one cycle
     - the lookup hits K, and the second direction sees the first one's update
   * - ``back_to_back_misses``
     - two lookups of one new flow in consecutive slots with ``ft_out_ready`` low
     - results 2 then 3, and one miss record
   * - ``expire_queue_stale_entries``
     - both ways marked and then hit, and AGE repeated until the expire queue cannot take two more
     - the AGE slot goes to an EXPIRE, and the expire queue never overflows (assertion)
   * - ``held_misses_release_entries``
     - the pending-miss table full and ``ft_out_ready`` low, then lookups of new keys followed by hits
     - every lookup gets its verdict, and the bank keeps issuing
   * - ``expire_ahead_of_lookups``
     - lookups at full rate on one bank while its expire queue cannot take two more and the scanner waits
     - EXPIREs take the AGE slots, and ``SCAN_STEPS`` keeps advancing
