Mutants of the top level and the bank
=====================================

The sign-off command's mutants check flips or sticks one bit of one operator, condition,
constant or register in the RTL, reruns the bench on each such copy, and counts the copies that
the bench catches. It draws 30 mutants over all modules and 20 more in control logic, and the
bars are 26 of 30 and 14 of 20. We ran it at both levels with

.. code-block:: sh

   signoff run signoff/fernbird_ctc.toml --only lock,design,bench,mutants --out build/tb2/so_mutants -j 4
   signoff run signoff/ctc_bank.toml --only lock,design,bench,mutants --out build/tb2/so_mutants_bank -j 4

on the working tree of the day, with the timing fixes to the top level's RTL in progress beside
it. The figures below come from those sign-off runs and not from a commit. The draw follows each
expression's own text, so the same mutants came back after the RTL edits, some on other lines.
The bank level runs the same bench, through the top level.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First run
     - Final run
     - Bar
   * - ``fernbird_ctc``
     - all modules
     - 25 of 30
     - 29 of 30
     - 26
   * - ``fernbird_ctc``
     - control logic
     - 18 of 20 (one more proved equivalent and replaced)
     - 19 of 20
     - 14
   * - ``ctc_bank``
     - all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - ``ctc_bank``
     - control logic
     - 18 of 20
     - 19 of 20
     - 14

From the first top-level run::

   FAIL  mutants      1 of 2 items passed, 840 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

and from the final one::

   PASS  mutants      2 of 2 items passed, 1181 s
           note: survivor 10 (all): rtl/ctc_mbist.sv:97: u_mbist.op_data inverted
           note: survivor 110 (control): rtl/ctc_bank_pipe.sv:239: '!read_cycle & issue_any' stuck at 1 ...

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Change
     - Before
     - After
     - Caught by
   * - top 1
     - ``ctc_tcp_track`` (bank 5)
     - ``take_seq`` stuck at 1
     - survived
     - caught
     - ``test=latency``, ``test=collide``
   * - top 10
     - ``ctc_mbist``
     - ``op_data`` inverted
     - survived
     - survived
     - none (see below)
   * - top 11
     - ``ctc_ft_link``
     - ``flush_sent`` stuck at 1
     - survived
     - caught
     - ``test=core_reset``
   * - top 13
     - ``ctc_ager``
     - ``done_mid[0]`` stuck at 1
     - survived
     - caught
     - ``test=aging``
   * - top 28
     - ``ctc_bank_pipe`` (bank 5)
     - bit 0 of ``way_mwr[0]`` stuck at 1
     - survived
     - caught
     - ``test=latency``
   * - top 95
     - ``ctc_bank_out`` (bank 0)
     - ``expire_second == i`` stuck at 1 in the load of expire entry 3
     - survived
     - caught
     - ``test=aging``
   * - top 110
     - ``ctc_bank_pipe`` (bank 0)
     - load enable of the C1 data registers stuck at 1
     - survived
     - survived
     - none (see below)
   * - bank 27
     - ``ctc_bank_pipe``
     - ``expiring`` of way 1 read as 0 in the AGE mark
     - survived
     - survived
     - none (see below)
   * - bank 103
     - ``ctc_bank_sched``
     - reset of ``issue_expire`` lost
     - survived
     - survived
     - none (see below)
   * - bank 105
     - ``ctc_bank_sched``
     - ``age_pending & !age_take`` inverted
     - survived
     - caught
     - ``test=random``

Causes and the runs that catch them
-----------------------------------

The tracker mutants (top 1 and 28) sat one sequence number away from a window limit, and no
run put a segment exactly there. Every bench segment moved forward, so a sender's end never
had to stay put either. The latency run now takes two flows into one set of every bank, one in
each way, and tries each of the four window checks one step inside and one step outside its
limit in both directions, with the limits read from the reference model's line. A segment
accepted at the bottom of the window is followed by the same check again, which fails if the
accepted segment moved the edge back. One epoch later a third and a fourth flow evict the two,
the older way first and way 0 on equal ages, and each eviction record must carry the context
that the model holds.

``flush_sent`` (top 11) makes the core count a flush marker that arrives before its own flush
record has left. The bench engine only ever answered a flush record that it had taken. The
core-reset run now resets the core twice within one flush wait, holds the second marker back,
resets a third time, and delivers that stale marker while ``ft_out`` still holds the new flush
record. The lookup waiting at port 0 must stay refused until the next marker, and the
scoreboard now ends a flush wait only at a marker taken after the flush record.

``done_mid[0]`` (top 13) lets the scanner step on before bank 0 has taken its AGE, and the
expire-entry mutant (top 95) overwrites queued expire entries when an AGE marks way 1. Neither
showed, because no bank ever refused an AGE for long, and expire entries rarely waited while
another AGE marked both ways. The aging run now fills sixteen sets of every bank with idle
lines, one bank at a time. With ``ft_out`` held the bank's records and then its expire queue fill
up, and the scanner must stop inside that bank's sets. With ``ft_out`` open and the bank hammered
from both ports, its EXPIREs must take the AGE slots until the scanner is through. Every idle
line must leave exactly one expiry record, except a line hit between its mark and its EXPIRE.

Bank 105 makes ``age_pending`` fall in the odd cycle of the slot, so an AGE that arrives in
that phase is lost and the scanner waits for ever. With the scan interval at 16 every AGE came
in the good phase. The random runs now scan at interval 17 and check that the scanner keeps at
least half its nominal rate.

Top 10 cannot be caught at the ports. Inverting the March C- data inverts every write and every
expected read alike, and March C- finds the bench's stuck-at fault either way. The macros end
the test holding ones instead of zeros, but the sweep after ``mbist_mode`` rewrites every key
line, and no state line is read before a fill has written it.

Top 110 and bank 103 change no output. The C1 data registers of top 110 load in every cycle,
but everything that reads them is gated by the C1 operation bits, which are high only in the
cycle after a real load. ``issue_expire`` of bank 103 is cleared by the first edge of the reset
anyway, because ``read_cycle`` is reset to 0 and no slot opens in reset. The prover did not
settle either within its minute.

Bank 27 lets AGE mark a line that is already marked, which queues a second EXPIRE of that line.
The second EXPIRE normally finds the line gone. It changes an output only when a fill has put a
new line into that way and a later AGE has marked it, and a hit on the new line falls between
the second EXPIRE and the new line's own one. The scanner has to come round to the set twice
while the EXPIREs wait behind lookups, more than two sweeps of 4,096 cycles, and we found no
sequence that does this within a run's budget.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - Final run
   * - ``fernbird_ctc``, mutants check
     - 840 s
     - 1,181 s
   * - ``ctc_bank``, mutants check
     - 376 s
     - 886 s

The machine was shared with layout jobs, and the final runs met a load of about 13 on 15 cores,
so the rise is partly load. In the final top-level check the mutated netlist took 5 minutes,
its Verilator build 6, the runs 5 (a mutant that survives runs all twelve, fastest first) and
the wrap-up 2, with the proofs running alongside. The bench check before it took another 372 s, most of it the same kind of build,
while the twelve runs themselves take 8.4 s of wall time together (4.8 s of processor time).
CI runs the mutants check at both levels on every landing and aims at 20 minutes in all, so the
two checks alone take about 35 minutes on this machine. To stay within the aim the check needs a
shorter build, or it has to move out of the per-landing run.

Not checked
-----------

* The two remaining top-level survivors and the two of the bank are explained above, not caught.
* The new checks were seen to fail on these mutants: the window limits on top 1 and 28, the
  flush-marker rule on top 11, the scanner stop and the expiry count of the idle sets on top 13
  and 95, and the scanner rate on bank 105. The outbound-entry checks of the back-pressure run
  (a lookup that must wait, ``ft_in`` held off) failed on a drawn mutant that never lets bank 0
  take an AGE. The starved pairs, the timed fills, the back-to-back misses and the held misses
  have not been seen to fail on a faulty design.
