Checks across the hierarchy on the first routed top
===================================================

The sign-off command times the top against the bank's Liberty view and measures each level's
clock and IR drop on its own, so four scripts of ours cover what lies across the boundary. They
were run on the first routed top (r05) with the routed bank (r04g) linked into all six copies,
through ``make -f tools/hier.mk hier-checks``. Both levels were read from the sign-off command's
own exports, so netlist and parasitics match what it timed:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist and layout
     - Parasitics
   * - ``fernbird_ctc``
     - ``build/signoff/fernbird_ctc_full/layout/final.{v,def}`` (exported from the routed top)
     - ``parasitics/SS.spef``, ``FF.spef`` of the same run
   * - ``ctc_bank``
     - ``build/signoff/ctc_bank_full/layout/final.{v,def}`` (r04g)
     - ``parasitics/SS.spef``, ``FF.spef``, read once for every ``g_bank[i].u_bank``

The whole-top sign-off run was still going while these figures were taken. The flat IR estimate
reads its IR results, which were written before its report.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Flat setup, func and mbist, SS
     - WNS +19.6 ps, TNS 0
     - 0
     - pass
   * - Flat hold, func and mbist, FF
     - WNS +5.3 ps, TNS 0
     - 0
     - pass
   * - Flat setup and hold, shift
     - +254.6 ps (SS), +5.3 ps hold (FF)
     - 0
     - pass
   * - Unannotated loaded nets
     - 0 in every run, 6,988 nets on bank pins found in the top's SPEF
     - 0
     - pass
   * - Clock insertion, SS
     - 561.4 ps
     - 600 ps
     - pass
   * - Clock skew, SS and FF
     - 81.0 ps and 66.7 ps over 57,043 sinks
     - 100 ps
     - pass
   * - Bank utilization (routed)
     - 58.2%
     - 56% within 2 points
     - fail
   * - Channels between banks
     - 7.98 and 8.03 um
     - 10 um
     - pass
   * - SLVT share
     - bank 2.97%, top 12.25%, flat 5.20%
     - 35%
     - pass
   * - Pin sides
     - 7,542 bank pins face the spine, 1,681 top ports on their edge
     -
     - pass
   * - Flat static IR at 1.25 times the virus power
     - 0.373% VDD, 0.366% VSS, without the banks' current in the top's map
     - 3% per rail
     - fail (input unfit)

The worst paths across the bank boundary keep their margin. In func the closest setup path through
a bank pin has +119.5 ps (``g_bank[1].u_bank/u_out.ob_ctx_kept[162]`` to ``scan_out[62]``) and the
closest hold path +16.9 ps at FF (``u_req_xbar.mid_request[383]`` into
``g_bank[3].u_bank/u_inq.in1_entry[21]``). The worst setup path of the whole design lies in the
top's front end::

  Startpoint: u_front1.port_key[8]$_DFF_P_
  Endpoint: u_front1.u_queue.g_entry[1].value[237]$_DFF_P_
                               19.6   slack (MET)

Clock arrival by level at SS, midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Level
     - Sinks
     - Mean (ps)
     - Spread (ps)
   * - top
     - 11,437
     - 519.9
     - 37.4
   * - ``g_bank[0..5].u_bank``
     - 7,601 each
     - 503.6 to 540.2
     - 44.4 each

The banks' means differ by 37 ps, which uses most of the skew. The latest sink is an SRAM clock
pin (``g_bank[4].u_bank/g_way[1].u_state_b.u_macro/clk``) and the earliest a verdict register of
bank 2.

Misses and weak points
----------------------

The routed bank is at 58.2% utilization (12,192 um2 of cells, taps and macros in 20,940 um2 of
core, with fillers and decaps left out), just over the 2-point tolerance that the floorplan check
also uses. The first placement (r01) was at 56.5%, and we have not yet split the growth since then
between the clock tree and repair. This stays listed as a miss.

The flat IR estimate fails because the top's IR analysis gives each ``g_bank[i].u_bank`` no
power. Its map draws 20.2 mW in all, against 230.4 mW for six banks at the bank's own 38.4 mW, so
its drop at the bank nodes carries only the current of the top's own cells. The script reports that as a
failure rather than a pass::

  VDD       0.259            0.040     0.299       0.373        3.0          0.849      1.384
  FAIL ir_flat: the top's IR analysis draws 20.2 mW, less than the 6 banks' 230.4 mW, so its
  drop at the bank nodes leaves out the banks' current

The columns are the bank's worst drop, the top's worst at a bank node, their sum, the sum at 1.25
times the power, the limit, the top's worst anywhere, and the scaled sum with that instead. The
top's map also holds one node for each bank, at its centre, instead of one for each M6 strap, so
even with the banks' power it only roughly stands for the bank pins. The banks' power has to reach
the top's IR analysis before this estimate means anything, and we have not yet found how the
top's sign-off configuration can give it.

The insertion delay is judged on the mean of early and late arrival, as the sign-off reports each
level's latency. Taken at the late (+5%) arrival alone, the latest sink is at 601.3 ps, 1.3 ps
over the limit, so the tree has almost no margin at SS.

The flat timing reads the kit's sequential libraries, whereas the sign-off command reads a copy
with the clock gates' ``when`` conditions removed, so gating checks can differ slightly between
the two. func and mbist gave identical figures, and we have not checked which paths the case
analysis on ``mbist_mode`` removes. The timer counts a net that crosses into a bank as annotated
once the bank's half is read, so the script also looks up each of the 6,988 top nets on a bank
pin in the top's SPEF. All were there.

Each bad input (``tests/cases/hier_skewed``, ``ir_hot_bank`` and ``partition_wide_channel``)
failed for its stated reason under ``make -f tools/hier.mk hier-bad-cases``. The IR script's rule
on the top's analysed power has no bad input of its own; it was seen to fail on the real top only.
