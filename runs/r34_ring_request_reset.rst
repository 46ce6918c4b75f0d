The ring node's request and its reset (r34)
===========================================

The ring node ``ctc_ring`` clears its ``request`` flop in the ring reset branch. With that clear
removed, every run of the bench passed, since the bench started each run from the simulator's
power-up state of zeros. This record covers the bench run that now shows the fault at the ports of
``fernbird_ctc``, and why no run from zeros can. The RTL is unchanged. Commit ``363bb1a`` adds the
run to ``make bench``; the figures below are from bench builds of ``363bb1a`` on the present RTL
and on a copy with the fault, made on 2026-12-26.

Why no run from zeros shows it
------------------------------

``request`` is high only in state ``WAIT_ACK``. The synchronized ring reset reaches the node two
``ring_clk`` edges after ``ring_rst_n`` is first sampled low, and on that first edge the raw
``ring_rst_n`` has already cleared the node's copy of ``core_up`` through its synchronizer's
clear. ``WAIT_ACK`` then drops ``request`` and leaves for ``EMIT_HEADER`` on that edge, and
``START`` goes to ``EMIT_HEADER`` without raising it. So ``request`` is already low whenever the
reset branch acts, as long as it started low, and the reset branch's clear only matters for the
power-up value. From a start of zeros ``request`` starts low, and no input sequence shows the
fault.

From a power-up value of one, a node without the clear keeps ``request`` high after the ring
reset. The core's registers take it through ``u_request_sync``, which has no clear, answer it once
after the core reset, and hold ``ack`` high while ``request`` stays up. The node's first request
after power-up then waits in ``START`` for ``ack`` to drop, which it never does, and the ring gets
no answer.

The run
-------

``make bench`` runs ``+test=ring_reset +seed=8`` a second time with ``+verilator+rand+reset+1``,
so that every register, memory and bench variable starts at one. Its first ring access is the write
of ``CONTROL`` after the power-up resets.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=ring_reset +seed=8``, from zeros
     - the same from all ones
     - the same from random starts, ``+verilator+rand+reset+2``, seeds 1 to 4
   * - present
     - BENCH PASS
     - BENCH PASS, 7.4 s
     - BENCH PASS at each seed
   * - without the clear of ``request`` in the ring reset branch
     - BENCH PASS
     - BENCH FAIL: ``ERROR at cycle 4593: no ring answer to header 5401``
     - BENCH FAIL at seeds 2 and 3, with the same error; BENCH PASS at seeds 1 and 4

A random start caught the fault at two of the four seeds, so the run from all ones is the one
in ``make bench``. ``make bench`` on the present RTL passed all 15 runs. On a clean clone of
``363bb1a`` with the fault applied, ``make bench`` failed (exit 2) at the new run alone, and its
other 14 runs passed.

Not covered
-----------

* The sign-off bench keeps its twelve runs, which start from zeros, so the sign-off command's
  bench, coverage and mutants checks do not include the run from all ones. Its gate-level runs start
  the final netlists from all ones and from three random starts.
* Registers that reset clears in other units were not each faulted in this way; the run from all
  ones covers those whose power-up value reaches the ring's answers or the ports within the ring
  reset run.
