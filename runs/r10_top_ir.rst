Top-level IR drop with the banks' power in the analysis
========================================================

The first whole sign-off run of r09b was the first in which the top's IR analysis found the bank's
own sign-off run, so every bank counted with its 38.3 mW, 252 mW in all. It failed the top's share
of the drop, 1.6% at virus power:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5869 % (at most 1.6), 18.1 mV at g_bank[3].u_bank (97.884, 67.903)
           fail drop/VSS: 2.5446 % (at most 1.6), 17.8 mV at g_bank[5].u_bank (489.276, 68.287)

The worst points were the banks' supply pins, read at each bank's middle, 14 to 18 mV down; the
spine's worst cell was 10.6 mV down at its west end. A bank's current reaches its M6 pins from
the bumps through the M9 and M8 mesh and then the M7 straps, which crossed each bank every 10.8 um
for each net. Three changes to that path were tried, each in a build folder of its own on the
working tree of ``1934574`` and measured by the sign-off command's power and IR checks alone:

.. list-table::
   :header-rows: 1

   * - Trial
     - M7 strap pitch
     - M8 and M9 strap width
     - Drop VDD / VSS at virus power
     - Global-route overflow (edges)
     - Setup at SS, flow (ps)
   * - r09b
     - 10.8 um
     - 1.6 um
     - 2.59% / 2.54%
     - 27
     - +47.2
   * - a
     - 5.4 um
     - 1.6 um
     - 2.06% / 1.95%
     - not read
     - not read
   * - b
     - 10.8 um
     - 2.0 um
     - 2.23% / 2.28%
     - not read
     - not read
   * - c
     - 2.7 um
     - 2.0 um
     - 1.34% / 1.32%
     - 42
     - +23.5

Both paths count, M7 a little more. M7 takes no strap wider than 0.544 um and M8 and M9 none wider
than 2.0 um (PDN-0107 stopped a trial at 3.0 um), so the straps grew in number on M7 and in width
on M8 and M9. Trial c passes with 0.26 points to spare and was taken. Its denser M7 leaves fewer
tracks to the top's vertical routes, and global routing ran 42 edges over the derated capacity,
against 27, still none short of the real tracks and with no violation after detailed routing.

A fourth trial (d) kept c's M7 and put eight strap pairs of 2.0 um in each bump pitch of M8 and
M9 in place of six. It dropped 1.14% and 1.12%, with 57 edges of global-route overflow and +37.4 ps
of setup in the flow. It was not taken: c already meets the limit, and d costs more routing room
for margin the specification does not ask for.

Maps of the drop at virus power, red at 1.6%, drawn by ``flow/scripts/ir_map.tcl`` from the
sign-off command's voltage files (the banks show as single points at their middles):

.. list-table::
   :header-rows: 1

   * - Map
     - Run
   * - ``images/r10_top_ir_vdd_before.png``, ``images/r10_top_ir_vss_before.png``
     - r09b, whole sign-off run
   * - ``images/r10_top_ir_vdd_after.png``, ``images/r10_top_ir_vss_after.png``
     - trial c, power and IR checks

The bank's own maps at its sign-off (0.28% and 0.26%, red at 0.8%) are
``images/r08_bank_ir_vdd_signoff.png`` and ``images/r08_bank_ir_vss_signoff.png``.

Final layout and its sign-off
-----------------------------

Trial c's settings became the flow's defaults in commit ``efdc2ff``, and the top was laid out again
in its own build folder from that commit (r10), with the same figures as the trial. The sign-off
command then ran every check but DRC on it and passed all 28, with the bank's whole run (SIGNOFF
PASS) in its folder:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL fernbird_ctc (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Setup was +29.7 ps at SS and hold +9.3 ps at FF in every mode, power 252 mW, and the drop 1.34%
and 1.32%. The checks across the hierarchy (``make hier-checks``) on that run and the bank's read:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Flat setup, func and mbist at SS
     - +32.2 ps
     - 0
   * - Flat hold, every mode at FF
     - +6.1 ps
     - 0
   * - Clock insertion at SS, flat
     - 537 ps, latest sink 577 ps on late arrival
     - 600 ps
   * - Clock skew at SS, flat
     - 69.8 ps over 63,945 sinks
     - 100 ps
   * - Flat IR at 1.25 times virus power
     - 2.03% VDD, 1.98% VSS
     - 3%
   * - SLVT share, flat
     - 5.18%
     - 35%

March C- on the r10 top netlist with the r08c bank netlist in every bank passed clean and with
faults at macros 15 and 28 (``make march-netlist``), and the scan shift passed through all 248
chains (63,995 flops, 90 to 267 a chain).
