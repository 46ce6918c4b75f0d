Function checks of the eight-bank derivative
============================================

The derivative ``fernbird_ctc8`` is the top ``fernbird_ctc`` built with ``CTC_NUM_BANKS = 8``.
Its design file passes that define to the RTL and to the bench, and its two memory BIST fault
runs break macro 39 (bank 6, way 1, state A) and macro 46 (bank 7, way 0, state B), so that the
fail flags in ``MBIST_FAIL2`` that only eight banks use are read back over the ring. We ran

::

   signoff run signoff/fernbird_ctc8.toml --only lock,design,bench,coverage,mutants -j 4

first with the bench alone at ``dca82a3`` and then in full at ``d295251``.

Aging run at eight banks
------------------------

The first bench run failed in the aging run::

   FAIL  bench        15 of 16 items passed, 443 s
           fail run/test=aging,seed=6: BENCH FAIL, after: ERROR at cycle 14393: scanner reached
           step 290, past bank 7's idle sets, while the bank's AGE had to wait

The dense-set phase of that run places sixteen idle sets for each bank, 36 scanner steps apart,
and the scanner stops about 32 steps after a bank's first set. Eight regions need 8 + 7 x 36 + 25
= 285 steps, more than one sweep of 256 sets, so bank 7's sets (steps 260 to 284) were the sets
at steps 4 to 28 of the sweep. The scanner had aged them during bank 0's phase, their lines were
gone, and bank 7 never refused an AGE. Bank 6's region still fitted (224 to 247). The RTL was
not at fault.

The bench now takes the regions in passes of six banks. A later pass reads the scanner's
position again, installs its lines ahead of it, and steps the epoch once more to make them
idle. The exactly-once expiry check runs at the end of each pass, before that step, because the
step also makes the lines that survived a late hit in the earlier pass idle again. At six banks
there is one pass, and the scanner stalls and stops at the same steps as before (26 and 40 in
bank 0, up to 206 and 220 in bank 5).

.. list-table::
   :header-rows: 1

   * - Aging run, seed 6
     - Six banks
     - Eight banks
   * - ``dca82a3``
     - pass
     - fail at bank 7
   * - ``d295251``
     - pass, the same steps
     - pass, banks 6 and 7 in a second pass (stall 26 and 61, scanner stopped at 40 and 75)

Figures at ``d295251``
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items, 30 s
   * - bench
     - 16 of 16 items, 851 s (Verilator build included, beside the coverage build)
   * - lookups a cycle, power virus on random flows
     - 2.000 (the shuffled rounds also 2.000)
   * - bank slots busy, power virus
     - 62.5% (banks 58.8% to 64.5%)
   * - uncontended latency
     - 14 cycles
   * - March C- with faults
     - ``MBIST_FAIL`` 008000000000 and 400000000000, as expected; clean run all zero
   * - coverage
     - lines 99.672% (912 of 915), branches 98.896% (448 of 453), 856 s
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic (1 more proved equivalent), 1,641 s

The whole command took 27 minutes 24 seconds while other jobs loaded the machine. The twelve
bench runs took 10.1 s together, one after another on the command's build, the aging run
4.3 s of it (86,066 cycles).

Two mutants survived. ``u_mbist.op_data`` inverted (``rtl/ctc_mbist.sv`` line 97) is the
six-bank top's survivor 10, which only ``make bench``'s check that March C- leaves every word at
zero catches. The other inverts the value that ``c1_resync_r`` in bank 7's pipeline holds
between its loads (``rtl/ctc_bank_pipe.sv`` line 239). It changes no output, and a proof on the
bank core shows it (Mutants of the top level and the bank, section "The eight-bank top's
survivor").

Not run
-------

The lock check found no locked folder beside this checkout and reported N/A. Netlist
simulation, equivalence and every layout check wait for the derivative's layout.
