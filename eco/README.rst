Metal-only ECOs
===============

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

Left to the layout ECO
----------------------

The layout ECO script takes each level's routed database of release 1.2. It builds the
gate-level patch from spare cells on the release netlist's own nets, proves it equal to
``eco-bank-synth``'s netlist and to the patched RTL, and routes the patch's nets alone, with
every other net and the clock wires held. It then moves the ``REVISION`` tie at both tops and
writes the views and GDS. That script, the sign-off configurations of ``ctc_bank_eco1``,
``fernbird_ctc_eco1`` and ``fernbird_ctc8_eco1``, equivalence, timing and every sign-off check
of the ECO levels were not run here. The bench with ``30-bench.patch`` runs in ``make eco-bench``
and ``make eco-bench-base`` (``eco/bench.rst``), both in CI.
