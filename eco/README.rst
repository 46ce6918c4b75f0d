Metal-only ECOs
===============

The design now carries ``eco1``'s rule in its own RTL, bench and documents, and release 1.3 lays
every level out anew, so nothing in this folder is part of the build or of CI. The patches, make
files and scripts of ``eco1`` run as written at commit ``063ee2e``, where the three sign-off
configurations of the ECO levels stood in ``signoff/`` and their design files in ``designs/``.
They are kept here in ``eco1/signoff/`` and ``eco1/designs/``, and ``flow/eco_layout.mk``,
``eco/eco.mk``, ``eco/bench.mk``, ``tools/eco.mk`` and ``tools/eco_patch.mk`` are no longer included
by the Makefile.

``eco1`` is the first functional change made in metal alone on release 1.2, and it becomes release
1.2.1. It changes the rule for RST segments in the bank's TCP tracker. An RST from a direction
out of resync now closes the context only when its sequence number is ``end[s]`` or
``end[s] + 1``. Any other RST in window is accepted, so that the endpoint can answer with a
challenge ACK, but it leaves the state and the edges as they are ("Improving TCP's Robustness to
Blind In-Window Attacks", section 3.2). The change also sets the metal revision to 1, so that the
ring register ``REVISION`` reads 0x0101.

The release's ``rtl/``, ``tb/``, ``doc/`` and layout scripts stay as release 1.2 has them, so
that make still rebuilds the release's databases. The ECO's source changes are patches in
``eco/eco1/``, and make applies them to a copy.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Content
   * - ``10-rtl.patch``
     - ``ctc_tcp_track``: the compare of ``seq`` with ``end_s`` and ``end_s + 1`` and the output
       ``hold``. ``ctc_bank_pipe``: ``commit = accept & !hold``, which holds the state-line
       update and the verdict's state select. ``ctc_pkg``: ``REVISION_METAL`` is 1.
   * - ``20-spec.patch``
     - ``doc/interface.rst``: the exact-RST rule and the ``REVISION`` register.
       ``doc/spec.rst``: the RTL's conditions, and examples that include the RST behind
       unacknowledged data.
   * - ``30-bench.patch``
     - The reference model's RST rule and the testbench's RST cases.

``make eco-source`` copies ``rtl/``, ``tb/``, ``doc/``, ``designs/`` and ``tests/`` to
``build/eco1/src`` and applies every patch of ``eco/eco1/`` in name order with ``patch -p1``
(``eco/apply_patches.sh``). A patch must apply exactly. A reject, fuzz or an offset stops the
target, and the failed copy stays in ``build/eco1/src.new`` with its ``.rej`` files. The copy is
made again whenever a patch or a copied file changes in content.

A patch is a unified diff from the checkout's root with ``a/`` and ``b/`` prefixes. We write it
by editing a copy of the release's files and running ``diff -ruN a/rtl b/rtl`` (or
``git diff``) against a pristine copy. A later patch sees the files as the earlier ones left
them. When the release changes lines under a patch, the patch must be made again, and
``make eco-source`` fails until it is.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``eco-source``
     - The patched copy in ``build/eco1/src``
   * - ``eco-sim TEST=name SEED=n``
     - One testbench run on the copy, as ``make sim`` runs the release (``PLUSARGS`` too)
   * - ``eco-lint``
     - Lint of the copy's RTL and bench with the file list of ``make sim``. It fails on any
       warning that the release's sources do not also give.
   * - ``eco-bank-synth``
     - Synthesis of the copy's bank with ``bank-synth``'s recipe at 3 threads, into
       ``build/eco1/ctc_bank/synth``, and the cell counts of both
   * - ``eco-source-bad-case``
     - Passes only when ``eco-source`` refuses a patch that is rejected
       (``tests/cases/eco_patch_reject.patch``) and one that needs an offset
       (``tests/cases/eco_patch_offset.patch``)
   * - ``eco-lint-bad-case``
     - Passes only when ``eco-lint`` fails on a patch that truncates the tracker's FIN flag
       (``tests/cases/eco_lint_width.patch``)
   * - ``eco-bank-patch``
     - The gate-level patch on the release's routed bank, in ``build/eco1/ctc_bank/patch``
       (section "Gate-level patch")
   * - ``eco-bank-patch-timing``
     - Setup through the patch's moved pins before and after it, with wires estimated from
       placement
   * - ``eco-bank-patch-proof``
     - The patched netlist against the patched RTL's synthesis and RTL, and against the release's
       netlist register by register
   * - ``eco-bank-patch-bad-case``
     - Passes only when the proof fails on the patch with two connections swapped
       (``tests/cases/eco_patch_swap.py``)

What the change touches in the bank
-----------------------------------

The gate-level patch is built on the release's routed bank from its spare cells, so it needs the
nets that the RTL change reads and the ones that it holds. No register is added, removed or
renamed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Role
     - Registers and nets (in ``u_pipe`` unless named)
   * - Compare inputs
     - ``c1_payload[31:0]`` (``seq``), ``c1_end_s[31:0]``
   * - Hold inputs
     - ``c1_payload[82]`` (the RST flag, ``class_rst``), ``c1_resync_s``
   * - Held net: state-line update
     - ``update`` (``lookup_hit & accept`` in the release), which drives the field selects of
       the state lines, the state field's select, ``resync_done`` and ``state_write``
   * - Held net: verdict's state select
     - The select of ``verdict_state`` between ``state_next`` and ``c1_state``, which is
       ``accept`` in the release
   * - Registers whose next value changes
     - ``result_state_a[127:0]``, ``result_state_b[46:0]``, ``result_state_write``, and the
       state field of the four verdict FIFO entries
       (``u_out.g_verdict_entry[0..3].entry[4:1]``)

The key lines, the verdict result, the outbound records and the pending-miss table do not
change, because a held RST is a hit like any other: its key line takes the epoch as its age and
loses its expiring mark. At the tops, ``REVISION`` bit 0 moves from its tie-low cell to the
tie-high cell beside it (``u_regs.g_revision[0].u_bit``).

Results
-------

Synthesis of the bank, ``make bank-synth SYNTH_THREADS=3`` and ``make eco-bank-synth`` (3
threads), slow corner, estimate before placement:

.. list-table::
   :header-rows: 1

   * - Bank
     - Cells
     - Registers
     - Area (um2)
     - Setup by the estimate
   * - Release 1.2
     - 25,262
     - 8,534
     - 11,169.2
     - met, 1 ps to spare
   * - ``eco1``
     - 25,276
     - 8,534
     - 11,181.5
     - met, 4 ps to spare

The two netlists hold the same register and clock-gate instances by name. The 14 cells are
synthesis's net difference over the whole bank, not the size of the gate-level patch, since
synthesis maps the bank afresh. A first version of ``seq_after_end`` written as
``seq == end_s + 1`` put the increment's carry chain in series with the hold term and made it
the bank's longest path (1.8 ps of slack by the estimate, 75 more cells), so the compare is
written bit by bit instead. Both forms were proved equal by a SAT check of the two expressions.

``make eco-lint`` passes: the copy gives the release's 150 warnings and no others.
``make eco-source-bad-case`` and ``make eco-lint-bad-case`` pass.

The release's bench (without ``30-bench.patch``) was run on the patched RTL and on the release's
RTL for each run of ``SIM_RUNS`` in ``tools/sim.mk``: in the project's simulator with ``make eco-sim`` and
``make sim``, and in Verilator with a build of each copy as ``make bench`` builds it. The release
gives the same results in both simulators. The two simulators draw different traffic from one
seed, so a held RST turns up in different runs.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 11 37

   * - Run
     - Release
     - ``eco1``, ``make eco-sim``
     - ``eco1``, Verilator
     - Cause of a failure
   * - ``latency``
     - fail
     - fail
     - fail
     - The bench expects an error from a read of 0x0B, which release 1.2 answers with
       ``REVISION``. Every verdict matches.
   * - ``workload`` seed 1
     - pass
     - pass
     - pass
     -
   * - ``random`` seed 2
     - pass
     - pass
     - fail
     - Two held RSTs, which the model closes, and later verdicts of those two contexts
   * - ``random`` seed 3
     - pass
     - fail
     - pass
     - One RST 1,193 above ``end[s]``, sent behind its own unacknowledged data, is held, and the
       model expects close.
   * - ``backpressure`` seed 4
     - pass
     - pass
     - pass
     -
   * - ``collide`` seed 5
     - pass
     - fail
     - fail
     - One RST (1,429 above ``end[s]`` under ``make eco-sim``) is held, and 19 later verdicts of that bank
       differ because the model has closed the context. The bench stops at 20 errors.
   * - ``aging`` seed 6, ``core_reset`` seed 7, ``ring_reset`` seed 8, ``sweep`` seed 1
     - pass
     - pass
     - pass
     -
   * - ``mbist``, with and without the two SRAM faults
     - pass
     - pass
     - pass
     -

Every failure but ``latency`` starts at an RST that the patched RTL holds and the release's model
closes. A copy of the model with the new rule, which was not committed, passed every run but
``latency`` on the patched RTL in both simulators (the runs with SRAM faults were left out), so
these failures come from the model's old rule alone. In the ``make eco-sim`` runs that we traced, the other
RSTs on a hit were exact, came from a direction in resync, or lay outside the window, and the
RTL and the model agree on them.

Gate-level patch
----------------

The gate-level patch adds ``eco1``'s hold to release 1.2's routed bank with spare cells alone.
``make eco-bank-patch`` elaborates the release's bank RTL and the patched copy flat in Yosys
(``read_slang``, single-bit gates) and runs ``scripts/eco_patch.py`` on the release's final DEF
and netlist. The script writes into ``build/eco1/ctc_bank/patch``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``connections.tsv``
     - The patch for the layout stage, one pin change a line in the order to apply, with the
       header ``action instance pin net``. ``disconnect`` takes the pin off the named net, and
       ``connect`` puts it on the named net and creates the net if it does not exist. Instance
       and net names are those of the final DEF, and new nets are named ``eco1_*``.
   * - ``ctc_bank.v``
     - The release's final netlist with the same changes
   * - ``summary.txt``
     - The checksums of the DEF and netlist it was built on, the registers that change, the cut
       points, the gates by kind and role, the spares used by cluster and every gate with its
       inputs and longest connection
   * - ``patch.log``
     - The script's output

``scripts/eco_patch.py apply`` writes the netlist of any patch file, which the bad case below
uses. The patch targets depend on the bank's final layout, so they must run at the project's
``THREADS`` (8). At another thread count the layout's stamps change, and make rebuilds the bank,
which then need not reproduce release 1.2.

How the patch is found
~~~~~~~~~~~~~~~~~~~~~~

The script evaluates the netlist's logic between registers, macros and ports from the DEF's
connections and the kit's Liberty functions, and both RTL elaborations, on 4,096 random patterns.
Registers pair by name (the netlist's ``$_DFFE_PP_`` suffix aside). Since equal and adjacent
values are rare at random, ``seq`` and ``end_s`` are drawn near each other (equal, one apart, a
power of two apart, ``end_s`` ending in a run of ones), and the RST flag and ``c1_resync_s`` are
biased towards a held RST. Patterns on which the netlist already differs from the release's RTL
are not judged for that register. These are the reads of ``lookup_entry`` past its last entry,
which the RTL leaves open (233 scheduler registers on some patterns).

Comparing the release's netlist with the patched RTL on these patterns gives the registers that
change, all of them where ``hold`` is 1:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
   * - ``u_pipe.result_state_a``
     - 128
   * - ``u_pipe.result_state_b``
     - 37
   * - ``u_pipe.result_state_write``
     - 1
   * - ``u_out.g_verdict_entry[0..3].entry[4:1]``
     - 16

Cut points. A cut is a net whose loads, or some of them, are moved to a spare gate that ORs the
net with the hold or ANDs it with the hold's complement. The script ranks the nets in these
registers' fan-in by how many of them the gating could put right, tries each of the best 60 on
all its loads and then load by load, and keeps the loads that put some register right and break
none. It takes the cut that puts most registers right, then the one with the fewest gates and
moved pins, and repeats on what is left. Two cuts were needed:

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 22 26

   * - Net
     - Function
     - Gating
     - Pins moved
     - Pin kept
   * - ``_15171_``
     - ``!change_valid`` (the tracker's, from ``_31952_``, INVx5)
     - OR hold
     - ``_33421_/B``, ``_39714_/A1``
     - ``_32241_/B``
   * - ``_23049_``
     - ``c1_hit & accept`` (``_39713_``, INVx4)
     - AND ``!hold``
     - ``_39718_/A3``
     - ``_39719_/B``, ``_39715_/A3``, ``_39717_/A3``, ``remap4620/A1``

Synthesis kept ``update`` as a net (``net3677``, inverted, 12 loads), but gating it puts right
only ``result_state_b`` and ``result_state_write``. It built the selects of the state A fields
from ``!(lookup_hit & change_valid)`` (``_16700_``, the output of ``_33421_``) and the window
check directly, and no net carries ``accept``. ``!change_valid`` with the hold ORed in at
``_33421_`` holds every state-line select, and at ``_39714_`` it holds the verdict's
``c1_state`` term. Its third load feeds ``c1_hit & accept``, which gives the verdict result
(``entry[5]``, which must not change) and the ``state_next`` term of every verdict state bit, so
it stays. A held RST's ``state_next`` is ``TCP_CLOSE`` (8), which is 0 in bits 2:0, so only
bit 3's ``state_next`` term (``_39718_``, ``vd_state[3]``) needs the second cut. Gating
``in_window`` (``_15519_``) works as well as the first cut, but it moves eight pins and needs an
inverter, since no net carries ``in_window`` in true polarity.

The compare. ``seq`` is ``end_s`` or ``end_s + 1`` exactly when, for every bit i from 1 to 31,
``d[i] == !s[i-1] & e[i-1]``, where ``d = s ^ e``, ``s`` is ``seq`` and ``e`` is ``end_s``. With
``d[0]`` at 0 this forces ``d`` to 0 (equal), and with ``d[0]`` at 1 it forces the run of ones
that the increment flips. The patch computes one miss term a bit, ``m[i] = d[i] ^ k[i-1]`` with
``k[j] = !s[j] & e[j]``, and reduces the 31 terms with alternate NOR and NAND levels into
``match``. It taps nets that the netlist already has where it can: for j from 5 to 23 the
complement of ``k[j]`` is an OR2 output inside the tracker's sequence compares, and ``d[30]`` and
``d[31]`` are on nets of its window check. Each tapped input is the nearest net of the right
function in either polarity, which is usually the register's own ``QN`` or the inverter after
it. The hold then needs the exemption ``!rst | resync_s`` (one NAND2) and is
ORed into ``!change_valid`` by one OAI21 (``!((exempt | match) & change_valid)``). The second cut
is a NOR2 of ``!(c1_hit & accept)`` and the hold, which needs the hold on a net of its own.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Spare kinds
   * - ``d[i]``, bits 1 to 29
     - 29
     - XOR2, XNOR2
   * - ``k[j]``, bits 0 to 4 and 24 to 30
     - 12
     - NOR2, NAND2, AOI21, AOI22, OAI21, OAI22
   * - ``m[i]``, bits 1 to 31
     - 31
     - XOR2, XNOR2
   * - Reduction, five levels
     - 30
     - NOR2, NAND2, AOI21, AOI22, OAI21, OAI22
   * - Exemption, hold, the two gating gates
     - 4
     - NAND2, AOI22, OAI21, NOR2
   * - Total
     - 106
     - XOR2 30, XNOR2 30, NOR2 14, NAND2 8, AOI21 6, AOI22 8, OAI21 6, OAI22 4

An AOI gate stands in for a NOR with both inputs of each AND joined, and an OAI gate for a NAND
with one input of each OR left on its tie. XOR and XNOR serve one another, since the script
picks each miss term's polarity by the input nets that it taps. Every cell of the patch is a
spare: no cell is added, removed, moved or resized. The patch file holds 238 disconnections and
344 connections. Three pairs move the cut nets' pins to the gating gates, and the rest take 235
spare inputs off their ties onto 97 existing nets and the new ones, and put the 106 spare outputs
on 106 new nets. 544 of the bank's 650 spare gates stay free, and all 50 spare flops.

Spares used. The script assigns the gates to spares level by level, cheapest wire first, and then
moves and swaps them while the sum of connection lengths falls (Manhattan distance between cell
centres, to the nearest pin of a tapped net). All 16 clusters lie in the state A channel, where
the compare's 64 registers sit (middle at 114.5, 52.7 um). In the table, d, k and m count the
gates of those terms.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 38 16

   * - Cluster
     - Centre (um)
     - From the registers' middle (um)
     - Gates
     - Longest connection (um)
   * - ``spare_030``
     - 116.9, 53.1
     - 2.9
     - 10: both gating gates, hold, exemption, 2 d, 2 k, 2 m
     - 43.4
   * - ``spare_027``
     - 108.9, 53.6
     - 6.5
     - 7: 1 d, 3 k, 3 m
     - 6.9
   * - ``spare_033``
     - 121.9, 53.0
     - 7.8
     - 7: 3 d, 3 k, 1 m
     - 6.2
   * - ``spare_031``
     - 116.4, 61.2
     - 10.5
     - 9: 3 d, 1 m, 5 reduction
     - 11.0
   * - ``spare_025``
     - 104.2, 53.4
     - 11.0
     - 6: 2 d, 1 k, 2 m, 1 reduction
     - 6.2
   * - ``spare_028``
     - 109.2, 60.6
     - 13.2
     - 6: 2 d, 2 m, 2 reduction
     - 8.6
   * - ``spare_032``
     - 117.5, 65.4
     - 15.8
     - 6: 1 d, 3 m, 2 reduction
     - 17.1
   * - ``spare_034``
     - 122.2, 60.8
     - 15.9
     - 5: 2 d, 2 m, 1 reduction
     - 4.8
   * - ``spare_029``
     - 109.2, 65.3
     - 17.9
     - 7: 3 d, 1 m, 3 reduction
     - 8.0
   * - ``spare_021``
     - 123.5, 61.9
     - 18.3
     - 6: 2 d, 2 m, 2 reduction
     - 4.1
   * - ``spare_026``
     - 104.0, 60.9
     - 18.7
     - 9: 3 d, 3 k, 1 m, 2 reduction
     - 7.6
   * - ``spare_037``
     - 117.0, 69.3
     - 19.2
     - 6: 1 d, 2 m, 3 reduction
     - 19.1
   * - ``spare_035``
     - 109.3, 69.6
     - 22.1
     - 6: 3 m, 3 reduction
     - 15.9
   * - ``spare_017``
     - 100.9, 62.1
     - 23.0
     - 7: 1 d, 3 m, 3 reduction
     - 13.8
   * - ``spare_039``
     - 121.5, 69.5
     - 23.9
     - 7: 2 d, 2 m, 3 reduction
     - 18.6
   * - ``spare_013``
     - 96.0, 60.5
     - 26.3
     - 2: 1 d, 1 m
     - 14.1

The median gate's longest connection is 4.9 um. The two gating gates reach 43 um, because the
tracker computes ``change_valid`` at x = 152 to 159 um while its loads, the compare and the
verdict's ``c1_state`` term lie at x = 112 to 117 um. Both gating gates sit beside the loads, so
the long wire of the first is the new branch of ``change_valid`` (``_15170_``, driven by an
AO331x2) and that of the second runs to ``_39718_`` at 151.5 um.

Proofs
~~~~~~

``make eco-bank-patch-proof`` runs three jobs of the equivalence checker with ``scan_en`` held at
0 and the scan outputs taken off (``tools/README.rst`` gives the jobs). The proofs have no reset
let-off, so each power-up of the patched netlist must act as one of the golden's. We ran them at
commit 9961602 and again at f9cd608 with the same results, 4 threads each (times of the first
run):

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Job
     - Must end as
     - Result
   * - Patched netlist against the patched RTL's synthesis (``make eco-bank-synth``)
     - equivalent
     - equivalent (exit 0), 23 s
   * - Patched netlist against the patched RTL
     - equivalent
     - equivalent (exit 0), 10 s
   * - Patched netlist against the release's routed netlist, register by register from any state
     - a difference at the ECO's registers alone
     - 183 registers differ, all expected (exit 1), 3 s

The third job stands in for the release's netlist against the patched RTL, which got no answer
(exit 2) with and without the reset, because the state lines change only deep in a run. It
names 128 bits of ``result_state_a``, 38 of ``result_state_b`` (bits 15:0, 35:20, 43:40, 45 and
46), ``result_state_write`` and the 16 verdict entry bits. The script's patterns found 37 of the
``result_state_b`` bits, and the checker, which starts from any state, finds all 38.

``make eco-bank-patch-bad-case`` swaps the nets of the first two connections of the patch file
that tap design nets on different cells (``tests/cases/eco_patch_swap.py``), so that the diff
gates of bits 1 and 10 swap one input bit, and applies the file to the release's netlist. The
proof against the patched RTL's synthesis does not pass on it (exit 2 after 76 s, no relation
found between the registers), and compared register by register with the good patch it differs
at the ECO's registers and nowhere else (exit 1). The checker listed 106 of them in one run and
all 183 in a second run at commit f9cd608, so the count of registers listed is not a figure to
hold it to. Both targets passed in both runs.

The script also checks its own result before it writes anything. It applies the connections to
its model of the layout and compares the next state of all 8,534 registers with the patched RTL
on 4,096 patterns that it did not search with.

Weaknesses
~~~~~~~~~~

* Routed timing and hold were not run on the patched netlist. The hold enters the accept path at
  ``change_valid``: an OAI21x1 now drives ``_33421_`` (an OR2x6) and ``_39714_`` in place of an
  INVx5, ``_15170_`` gets a 43 um branch, and up to eight levels of x1 spares (two XOR levels,
  five reduction levels and the OAI21) lie between the ``c1`` registers and the cut.
  ``make eco-bank-patch-timing`` estimates setup at SS with wires from placement, on the final
  database with and without the patch. The slowest path through the moved pins' cells falls from
  278.4 to 107.1 ps of slack at ``_33421_`` (from ``c1_payload[7]`` through the compare to
  ``result_state_a[0]``), from 182.3 to 137.0 ps at ``_39714_`` and from 193.4 to 117.1 ps at
  ``_39718_``. The bank's worst slack stays at 14.4 ps, on the scan outputs. Timing is closed
  by the layout stage with the choice of spares and routing, and the script picks spares by wire
  length alone.
* The spares and their tie nets are dont-touch in the routed database (ODB-0370 on a disconnect),
  so the layout stage must free each cell and net that the patch touches, as
  ``scripts/eco_patch_timing.tcl`` does.
* The compare taps 19 OR2 outputs and two nets of the tracker's own compare and window check, so
  those nets get one more load each. A patch that taps only register outputs needs 21 more
  gates.
* The cut search is greedy and looks at single nets, so it gives the fewest gates that it found,
  not a proven minimum.
* The gate-level patch is built for the bank alone. The tops' ``REVISION`` tie change, the
  layout stage, the ECO levels' sign-off and the bench on the patched netlist were not run here.
  The patch needs the routed bank, so none of these targets is in CI.

Layout and sign-off
-------------------

The layout stage (``flow/eco_layout.mk``, scripts in ``flow/eco/``) reads the connections file on
each level's routed database of release 1.2, routes the changed nets alone with every other net
held as special wiring, and writes the ECO's database, netlist, parasitics, GDS and the bank's
views under ``build/eco1/LEVEL/final``. At the tops it moves the load of ``REVISION`` bit 0 from
its tie-low cell to the tie-high beside it. The sign-off configurations are
``signoff/ctc_bank_eco1.toml``, ``signoff/fernbird_ctc_eco1.toml`` and
``signoff/fernbird_ctc8_eco1.toml``, and ``make signoff-eco`` runs all three levels with the own
checks of the ECO layouts. ``runs/r26_eco1_layout.rst`` records the stage and the sign-off
checks that were run on it.
