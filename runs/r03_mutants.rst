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
     - ``make bench`` (mbist runs with ``+macro_watch``), not the sign-off bench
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
     - load enable of ``c1_state`` stuck at 1
     - survived
     - survived
     - proved equivalent, ``make mutant-proofs``
   * - bank 27
     - ``ctc_bank_pipe``
     - ``expiring`` of way 1 read as 0 in the AGE mark
     - survived
     - survived
     - ``test=aging`` since this record's second part
   * - bank 103
     - ``ctc_bank_sched``
     - reset of ``issue_expire`` lost
     - survived
     - survived
     - proved equivalent for a reset of 2 cycles or more, ``make mutant-proofs``
   * - bank 105
     - ``ctc_bank_sched``
     - ``age_pending & !age_take`` inverted
     - survived
     - caught
     - ``test=random``
   * - top8 2
     - ``ctc_bank_pipe`` (bank 7, eight banks)
     - ``c1_resync_r`` inverted while it holds
     - survived
     - not run again
     - proved equivalent, ``make mutant-proofs``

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

The four survivors of the final runs
------------------------------------

These four were answered after the runs above, without a new mutants check. Each mutant was
applied by hand, as a patch under ``tests/mutants/patches``, to a copy of the RTL in the build
folder. The patches follow the text of the draw (``mutants.csv`` of the last sign-off runs), in
which each change reaches only the one register named after "in the logic of".

**Bank 27** marks way 1 again while it is already marked, so the line has two entries in the
expiry queue. We first took the second entry for the only effect, but it can act only on a line
marked after the first entry has run. When no lookup waits, the clean design runs that line's
own EXPIRE in the same slot in which the mutant runs the duplicate, with the same record, so
nothing shows. What shows is the count. The specification gives the expiry
queue four entries and lets an AGE issue while two more fit, so a bank with two marked lines
still takes every AGE. The mutant has three entries after the scanner's second pass over the
set, refuses the next AGE and gives its slot to the oldest EXPIRE, which removes a line that the
clean design keeps while lookups fill the bank. A new phase of the aging run, after its dense
sets, does this in every bank in turn. (It was first a run of its own, ``+test=marks``, but the
sign-off bench takes at most 12 runs.) It installs two lines of timeout class 1 in one set a
little ahead of the scanner and a class 0 line elsewhere in the bank, hammers the class 0 line
from both ports, steps the epoch with the scanner off (``TIMEOUT`` 0xFF0F, so only class 1 can
expire and no line left by the dense sets adds an entry, ``SCAN_INTERVAL`` 16), and then turns
the scanner on (``CONTROL[0]``). Once
``SCAN_STEPS`` shows the second pass over the set and two more steps, it checks that neither line
has left an expiry record, hits both, and checks that both hits find their line and that no
expiry record follows. ``ft_out`` stays open, because lookups alone keep the EXPIREs back.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - clean
     - ``+test=marks``, seeds 1 to 6 and 9
     - BENCH PASS (seed 9: 36,990 cycles, 2.3 s)
   * - bank 27 patch, every bank
     - ``+test=marks +seed=9``
     - BENCH FAIL, 18 errors, 3 in each bank
   * - clean
     - ``+test=aging +seed=6``, with the phase
     - BENCH PASS, 69,466 cycles, 4.1 s (3.1 s without the phase)
   * - bank 27 patch, every bank
     - ``+test=aging +seed=6``, with the phase
     - BENCH FAIL, 18 errors, 3 in each bank

From the mutant's run of ``+test=marks`` in ``make mutant-bench`` (before the phase moved)::

   ERROR at cycle 6623: bank 0: idle line 1b281d6bb7c1d3340ad9d387060466 expired with two expiry entries queued
   ERROR at cycle 6824: bank 0: marked line 1b281d6bb7c1d3340ad9d387060466 missed (result 2) while the bank was saturated
   ERROR at cycle 6824: bank 0: hit line 1b281d6bb7c1d3340ad9d387060466 left an expiry record

The check rests on the bank taking a lookup
in every slot that no AGE or EXPIRE takes, while two ports hammer one of its lines. A gap in
the hammer would let the clean design run the EXPIRE too, and the run would then fail on clean
RTL. It has not done so on the seven seeds tried.

**Top 10** inverts the March C- data. March C- finds the bench's stuck-at fault in either
polarity, and March C- with inverted data finds the same classes of fault (stuck-at, transition
and coupling faults are each matched by their complement), so no fault of the model can tell
the two apart. The specification fixes the data, though: the fifth element writes 0 to every
word and the sixth reads it back, so every word of every macro holds 0 when the test is done.
``make bench`` now binds a watcher to each macro model (``tb/ctc_tb_macro_watch.sv``), which
keeps whether the last value written to each word was 0, and its mbist runs (``+macro_watch``)
check all 36 macros once ``STATUS[2]`` is set, before the core leaves the mode. The sign-off
bench may not reach into the design, and its design check failed on the ``bind`` lines
(``fail bench/inside``), so the watcher is left out of its file list and its mbist runs skip the
check. Top 10 therefore still survives the sign-off's mutants check, and only ``make bench``
and ``make mutant-bench`` catch it. Nothing at the block's ports can, as the ports never show
the content of a word that BIST wrote last.

The table comes from the first version of the check, which ran in every mbist run. It is the
same check that ``+macro_watch`` now turns on.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=mbist``
     - with ``+fault_macro=15``
     - with ``+fault_macro=28``
   * - clean
     - PASS, 0 words not zero
     - PASS, 0 words not zero
     - PASS
   * - top 10 patch
     - FAIL, 9,216 words not zero (36 x 256)
     - FAIL, fail flags still right
     - FAIL, fail flags still right

**Top 110** makes ``c1_state`` load in every cycle, where the clean register loads only when
an operation issues. Everything that reads it is qualified by the C1 operation bits, which are
high only in the cycle after a real load. **Bank 103** drops the reset of ``issue_expire``. The
first reset edge clears ``read_cycle`` but leaves ``issue_expire`` as it was if ``read_cycle``
was high, and the second edge loads it from ``expire_take``, which is low while ``init_done`` is
reset. So it is cleared by the second edge, not the first as we wrote before. After a reset of
one cycle the mutant can issue a phantom EXPIRE that gives back an outbound entry it never
reserved. The integration notes ask for ``rst_n`` low for at least 8 cycles, and the bank sees
that as a reset of the same length.

Both are proved with ``make mutant-proofs``, which runs ``tests/mutants/prove.sh``. Yosys builds a
miter of the bank's scheduler and pipeline (``tests/mutants/bank_core.sv``, wired as in
``ctc_bank``) from ``rtl/`` and from the patched copy, and yosys-abc runs ``&scorr`` and then
PDR on it. The proof assumes the following.

* Every other signal of the bank is a free input, shared by both copies: queue heads, room
  flags, ``pending``, ``epoch``, ``timeout``, ``mbist_mode`` and the SRAM read data in every
  cycle. Read data that no SRAM could return are included, so this covers more than the bank.
* Each copy starts in its own arbitrary state (``write_aiger -zinit``).
* The scheduler and pipeline reset is low for the first cycle and free after that (top 110),
  or low for the first two cycles with every later reset lasting two cycles or more (bank 103).
  Outputs are compared from the first edge on. A first bank 103 proof that let later resets last
  one cycle found a difference at frame 516. We did not read its trace.
* Strobes are compared in every cycle, and data only while the strobe that their receiver loads
  them with is high: SRAM address, write data, verdict, record, pending key and expiry set, and
  ``issue_key`` while a lookup or fill is in the issue register.
* Undefined constants that synthesis leaves for out-of-range part-selects are set to 0 in both
  copies.

Each proof was also seen to fail on a bad input: bank 103 with a reset of one cycle, and
``c1_state`` frozen (``patches/c1_state_frozen.patch``), which changes the verdict state. The
four were run one by one with ``tests/mutants/prove.sh`` as ``make mutant-proofs`` calls it, not
through the target in one go. ``c1_state_frozen`` ran before ``bank_core.sv`` learned to
stretch later resets, a change that leaves a one-cycle reset as it was.

.. list-table::
   :header-rows: 1

   * - Proof
     - Reset cycles
     - Expected
     - Result
     - Time
   * - ``top_110``
     - 1
     - equal
     - Property proved
     - 562 s
   * - ``bank_103``
     - 2
     - equal
     - Property proved
     - 496 s
   * - ``bank_103_short_reset``
     - 1
     - differ
     - asserted in frame 2
     - 0.8 s
   * - ``c1_state_frozen``
     - 1
     - differ
     - asserted in frame 516
     - 205 s
   * - ``top8_2``
     - 1
     - equal
     - Property proved
     - 602 s
   * - ``c1_resync_r_enable_inverted``
     - 1
     - differ
     - asserted in frame 516
     - 60 s

The bank 103 miter has 3,207 flops in Yosys and still 3,206 latches and 50,539 AND nodes after
``&scorr``. Because the copies start in different states, ``&scorr`` can merge almost no
register, and PDR does nearly all the work, which is why a proof takes minutes. The target gives PDR 1,800 s each (``PROOF_SECONDS``), twice the longest time
seen, and an undecided proof fails it. The three proofs and the three bad inputs take about
34 minutes of one core in all.

``make mutant-bench`` builds the bench on the bank 27 and top 10 patches and requires
``+test=aging +seed=6`` and ``+test=mbist +macro_watch`` to fail on them. At commit 6a5b1b0 it passed in
14.8 minutes, most of it the two builds::

   bank_27: 18 errors
   PASS bank_27: +test=aging +seed=6 fails on the mutant
   top_10: 1 errors
   PASS top_10: +test=mbist +macro_watch fails on the mutant

With the phase and the zero check, ``make bench`` passes all 13 runs in 14.2 s of run time
(commit 96fbe33, built with two threads in 6.7 minutes, on a machine shared with a sign-off
run). The aging run grows by about 1 s to 2 s, so the sign-off bench list, which leaves out the
sweep, takes about 11 s, and its ``seconds`` is 11. The sign-off bench passes with them::

   signoff run signoff/ctc_bank.toml --only lock,design,bench --out build/so_bench -j 4

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 411 s
   SIGNOFF PARTIAL ctc_bank (not signed off): 3 passed; not run: coverage, mutants, ...

An earlier try of the same command, with the marks run separate and the watcher bound in the
bench file, failed its design check::

   fail bench/runs: 13 runs (at most 12)
   fail bench/inside: 2 places where the bench reaches inside the design: tb/fernbird_ctc_tb.sv:2681 bind fakeram_256x128, tb/fernbird_ctc_tb.sv:2682 bind fakeram_256x64


The eight-bank top's survivor
-----------------------------

The mutants check of ``fernbird_ctc8`` (Function checks of the eight-bank derivative, section
"Figures at d295251") left one survivor of its own, number 2 of the draw over all modules::

   2,all,survived,,"rtl/ctc_bank_pipe.sv:239: g_bank[7].u_bank.u_pipe.c1_resync_r inverted in
   'if (!read_cycle & issue_any) begin', in the logic of g_bank[7].u_bank.u_pipe.c1_resync_r"

We first read this as a register that loads on the inverse of its enable. The mutated netlist
says otherwise. Its mux for the register keeps the load path and inverts the held value, so
bank 7's ``c1_resync_r`` toggles in every cycle in which it does not load, and loads as before.

This cannot reach an output. The register loads at the same edge as ``c1_lookup``,
``c1_fill``, ``c1_age`` and ``c1_expire``, and from the same condition, and those bits are high
for the one cycle after it. Stage C2 reads ``c1_resync_r`` (the window check, the resync bits
written back and the context of an eviction or expiry record) only through ``update``, the
verdict, the record strobe and the load of the C2 result register, all of which wait for those
bits, and the output queues load an entry only on its strobe. The toggles come in the cycles
after, when nothing reads the register. It is the argument of top 110 again.

``patches/top8_2.patch`` makes the change in the bank's pipeline, so in every bank, and ``make
mutant-proofs`` proves it equal on the bank core with a reset of one cycle. Its bad input,
``tests/cases/c1_resync_r_enable_inverted.patch``, is our first reading, and the proof finds the
difference at frame 516, the first slot after the init sweep. Both ran with
``tests/mutants/prove.sh`` as the target calls it: 611 s and 68 s in all, on a machine with a
load near 19.

To see that the patch matches the draw, we also built the bench by hand at eight banks with each
change limited to bank 7, with Verilator's ``--x-assign unique --x-initial unique`` as the sign-off
command builds it. We ran the twelve runs of the derivative's design file with
``+verilator+rand+reset+0`` and ``+1``. The toggling copy passed all 24 runs, as in the sign-off
check. The enable-inverted copy failed the latency run in bank 7 under both settings, with 20
errors, the first at a window limit::

   ERROR at cycle 12402: sequence one past its maximum end: verdict result 0 state 3, expected result 1 state 3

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

* The aging run's new phase relies on two ports hammering one line keeping a lookup ready in
  every free slot of the bank. The bench does not measure this, and a gap would make the phase
  fail on clean RTL.
* The zero check after March C- runs in ``make bench`` only, so top 10 still survives the
  sign-off's mutants check.
* Top 110 and bank 103 are proved on the bank's scheduler and pipeline, not on the whole bank,
  and bank 103 only for a reset of two cycles or more. The proofs do not check the rest of the
  bank, which both mutants leave as it is.
* Top8 2 is proved on the bank core, like top 110. The derivative's mutants check has not been
  run again, and the sign-off command's own proof did not replace this mutant, so the check
  will still count it as a survivor.
* The mutants check has not been run again with the new phase and checks. Its next run will
  show whether the aging run catches bank 27 there too. Top 10 will still survive it.
* The new checks were seen to fail on these mutants: the window limits on top 1 and 28, the
  flush-marker rule on top 11, the scanner stop and the expiry count of the idle sets on top 13
  and 95, and the scanner rate on bank 105. The outbound-entry checks of the back-pressure run
  (a lookup that must wait, ``ft_in`` held off) failed on a drawn mutant that never lets bank 0
  take an AGE. The starved pairs, the timed fills, the back-to-back misses and the held misses
  have not been seen to fail on a faulty design.
