Power-virus activity from the final netlists (r16)
==================================================

The power virus (``+test=workload``, seed 1) was run on the final netlists of r13 (the top) and
r12 (the bank) together, with the bank's netlist in all six banks, the SRAM models of the
testbench and the kit's cell models, without timing. Its switching activity over the judged
window is the hand-off file for chip power and IR analysis. The run is ``make virus-activity`` at
commit ``8ee288f``, with the netlists from the r13 build folder::

   make virus-activity VIRUS_THREADS=2 \
     NETLIST='BUILD/fernbird_ctc/final/fernbird_ctc.v BUILD/ctc_bank/final/ctc_bank.v' \
     VIRUS_BANK_LIB=BUILD/ctc_bank/views/ctc_bank_slow.lib

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256
   * - ``fernbird_ctc.v``
     - ``374da0e3a07efa0ffccf89d2cdd6f3408d3dcb8274c6828dec7f537a1b8d6e84``
   * - ``ctc_bank.v``
     - ``bab6b9f1478619bc2594872693b7ca822979c3f015c1702763182a98c2ae6464``

What the target does
--------------------

The workload runs on the RTL and on the netlists side by side, each to the testbench's own
verdict. ``scan_en`` and ``test_mode`` stay at 0 as the testbench drives them, and the netlists
start from X with the kit's models, as in the March C- run. The testbench's own reset sequence
was enough, and both runs ended with BENCH PASS. The simulator writes activity from a given time to the
end of the run, and the testbench goes on past the judged window (a second window and the
drain), so a third run of the same netlist build writes the activity from the window's start and
is stopped by the simulator at its end. The check holds that run to the checked one: its window
lines must equal the checked run's, and the simulator's status must say that it stopped at the
window's end.

The file is SAIF, which the simulator writes itself, so no VCD was needed. It has one flaw for a
power tool, however. The kit's cells are built from gate primitives, and the simulator folds
them into their nets, so its file lists the nets of each module and the SRAM models' ports but
no cell instance. OpenSTA's ``read_saif`` finds activity by pin, so with that file only the
top's ports would be annotated. ``scripts/virus_activity.py pins`` therefore adds an instance
for every cell of both netlists with its pins, each taking its net's counts (exact for a
simulation without delays). The simulator also escapes ``[``, ``]``, ``.`` and ``$`` in instance
names, which OpenSTA 3.1.0 compares as written, so the script writes them unescaped
(``g_bank[0].u_bank``). Before that change, the read left 71,869 of the top's 203,464 pins
unannotated, all of them on flops named like ``u_rsp_xbar.mid_verdict[96]$_DFF_P_``.

The check (``scripts/virus_activity.py check``) then requires the scope ``fernbird_ctc_tb/dut``
once, an instance for every instance of the top's netlist and, inside each bank, of the bank's,
no instance that the netlists do not have, every connected pin of every cell and macro,
instance names as OpenSTA reads them, a duration equal to the window, BENCH PASS on both runs,
the banks' slots adding up to the total, and every FIGURE line of the RTL run equal to the
netlist run's. It passed with 1,031,601 cell and macro pins. ``make virus-activity-bad-case``
(now in CI) shows it failing on the simulator's own file, on a renamed bank instance, on a
duration 1 ns short and on a changed bank figure, and shows the read leaving 12 of 16 pins
unannotated on the simulator's own file of a small case.

Figures
-------

The RTL and the netlists gave the same figures, line for line, and so did the testbench's
Verilator build of the RTL (``make bench-one TEST=workload SEED=1``). The window is the one that
the sign-off's power check takes (``window_start_ns`` to ``window_end_ns``).

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlists
   * - Window
     - 2,183 to 6,384 ns
     - 2,183 to 6,384 ns
   * - Lookups per cycle
     - 1.995
     - 1.995
   * - Slots busy, all banks
     - 9,721 of 12,300 (79.0%)
     - 9,721 of 12,300 (79.0%)
   * - Bank 0
     - 1,638 (79.9%)
     - 1,638 (79.9%)
   * - Bank 1
     - 1,569 (76.5%)
     - 1,569 (76.5%)
   * - Bank 2
     - 1,624 (79.2%)
     - 1,624 (79.2%)
   * - Bank 3
     - 1,596 (77.9%)
     - 1,596 (77.9%)
   * - Bank 4
     - 1,669 (81.4%)
     - 1,669 (81.4%)
   * - Bank 5
     - 1,625 (79.3%)
     - 1,625 (79.3%)
   * - Spread rounds (second window)
     - 2.000 lookups per cycle, 79.2%
     - 2.000 lookups per cycle, 79.2%
   * - Cycles to the end of the run
     - 10,979
     - 10,979

A bank's share is its slots over half the window's cycles, since a bank completes one
read-modify-write every two cycles. Its slots are its lookups, fills and expiries and one slot
for each scanner step (257 in the window). There were no fills and no expiries in this window.

Reading the file
----------------

``scripts/read_activity.tcl`` in OpenSTA 3.1.0 reads the top's netlist with the kit's slow
Liberty and the bank's slow timing view, and the file with ``read_saif -scope
fernbird_ctc_tb/dut``::

   Annotated 203464 pin activities.
   saif        203464
   unannotated     0

The same script with both netlists and the SRAM views (run by hand, not by the target) annotated
1,033,282 pins with none left over, so the banks' own cells are covered too.

Run time and size
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - RTL run (2 threads)
     - 3.3 s
     - 0.33 GB
   * - Netlist run to BENCH PASS (2 threads, beside the RTL run)
     - 7.8 s
     - 0.68 GB
   * - Netlist run with activity, to the window's end (2 threads)
     - 67.1 s
     - 2.81 GB
   * - Read onto the top's netlist
     - 12.1 s
     - 0.42 GB
   * - Whole target, with the pin step and the check
     - 160 s
     - 2.81 GB

The hand-off file ``fernbird_ctc_virus.saif`` is 67,610,010 bytes (6,134,925 gzipped, which
``read_saif`` also takes) with 252,469 instances. The simulator's own file beside it is
13,703,622 bytes.

What is left open
-----------------

* The activity has no glitches, because the netlists ran without delays. A power figure from
  it leaves out glitch power.
* The window starts about 100 cycles before the testbench starts counting (it reads the
  scanner's step count over the ring first), so the file covers 4,201 ns while the figures count
  4,100 cycles. The traffic in those cycles is the same full-rate stream. The file follows the
  window that the sign-off's power check uses.
* 1,494 net entries are unknown through the whole window: 1,152 are the fault-injection integer
  of the 36 SRAM models (32 bits each, unused in this run), and 55 in each bank are the expiry queue's entries (``u_out.g_expire_entry``) and
  the logic after them, which are not reset and are never written, because nothing expires in
  this window. A power tool takes them as static. 39,552 of the simulator's 275,876 net entries
  were unknown for part of the window.
* No power figure was taken from the file. ``report_power`` in a bare OpenSTA session with the
  kit's Liberty gave 4.24 W for the top, and 22 W with a uniform activity of 0.1 and no file at
  all, against 252.2 mW from the sign-off for r13, so the session's power units were not
  trusted. The sign-off's own power check works from its own run and was not repeated.
* ``make handoff`` does not build the file yet. The target reads the final netlists of the build
  folder unless ``NETLIST`` names others, and it needs the bank's slow timing view.
