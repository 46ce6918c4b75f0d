Release 1.3 trials: eco1 in the RTL, the ring under a core reset, issue windows (r27)
====================================================================================

Release 1.3 lays every level out anew from sources that carry three changes: ``eco1``'s exact
RST rule, until then a metal-only change on release 1.2, now in the bank's RTL with ``REVISION``
at 0x0200; the ring registers holding their answer through a core reset; and an issue window in
place of each lookup port's skid FIFO. This record covers the trial layouts and bench runs that
decided them, all in the working build of ``main`` on this machine. The recorded sign-off of the
result is run r28.

Ring answer under a core reset
------------------------------

The new bench run ``+test=ring_core_reset`` sweeps a 10-cycle core reset cycle by cycle from 0 to
60 ``clk`` cycles after the data word of a ring read of ``REVISION``, a write of ``TIMEOUT`` and a
write of ``STATUS`` (read-only). On the RTL of ``8584376`` each operation gave 16 wrong answers of
61 (done with 0x0000 for resets 19 to 34 cycles after the data word), 19 busy and 26 right, at six
and eight banks alike. The request synchronizer's asynchronous clear was the raw ``rst_n``, so
``ack`` fell at once, and the core's reset then cleared the response while the ring node's
acknowledge synchronizer still carried the ack. With ``082c069`` (no clear on that synchronizer,
and the answer held through a core reset while the request is seen) the run gives 0 wrong, 8 busy
and 53 right for each operation.

Lookups behind a full bank
--------------------------

The new bench run ``+test=newflow`` holds both ports at one lookup a cycle with 10% SYNs on new
keys, every line established, the scanner at its fastest and fills 10 to 40 cycles after each
miss. With the skid FIFO, a port whose head waited for a full bank stopped, and the run read
1.959 to 1.964 lookups a cycle (seeds 1 to 4) against 1.98. The first issue window, three entries,
read 1.961 to 1.968, because the look-ahead ``ready`` reserves two entries and a single waiting
entry already stopped the port. Trial builds with the window depth changed alone (Verilator,
seeds 1 to 4):

.. list-table::
   :header-rows: 1

   * - Skid queue
     - New-flow run, 10%, six banks
     - Workload, seed 1
     - Latency
   * - FIFO of 3 (release 1.2)
     - 1.959 to 1.964
     - 1.995
     - 14
   * - window of 3
     - 1.961 to 1.968
     - 1.994
     - 14
   * - window of 4
     - 1.972 to 1.975
     - 1.998 (seed 4)
     - 14
   * - window of 6
     - 1.987 to 1.993
     - 2.000
     - 14
   * - window of 8
     - 1.992 to 1.993
     - 2.000
     - 14
   * - window of 12
     - 1.932 to 1.999
     - 2.000
     - 14

The window of 12 read 1.932 on seed 1 only. A trace of that run showed bank 0 with 0 or 1 credit
from cycle 26,000 to the end of the window and one port stopped on bank-0 lookups, while the
other banks had credits to spare. The run's ACKs then went to a random established flow of the
port, and about 4,600 fills had replaced established lines with new flows in SYN state, so the
banks' counts of established flows, and with them their shares of the lookups, had drifted
apart. The window of 8 read 1.973 (seed 10) and 1.982 (seed 5) on seeds 5 to 20 for the same
reason. The run now draws each ACK's bank first and then an established flow of the port in that
bank, and reports each bank's share of the window (``0fab1f5``). With the window of 8:

.. list-table::
   :header-rows: 1

   * - RTL
     - Six banks, 10%
     - Bank shares
     - Six banks, 5%
     - Eight banks, 10%
   * - window of 8 (``5bf4828``)
     - 1.988 to 1.995 (seeds 1 to 20)
     - 16.09 to 17.06%
     - 1.997 to 1.998 (seeds 1 to 4)
     - 2.000 (seeds 1 to 9)
   * - FIFO of 3 (``01a98d6``)
     - 1.960 to 1.972 (seeds 1 to 4), fails
     - 16.34 to 17.09%
     - not run
     - not run

Release 1.3 keeps eight entries (``1c538ed``). The expiry sweep on random flows rose from 1.733
to 1.768 to 1.776 to 1.807 lookups a cycle (seeds 1 to 4, six banks), still below two, and the
specification now lists it as a miss of the requirement (``a7509e0``, ``signoff/pending``).

Scoreboard
----------

With the windows, ``+test=backpressure`` failed on seeds 4 and 17 (window of 3) and 15, 19, 21
and 23 (window of 8), where the FIFO passed seeds 1 to 24. A trace of seed 4 showed the design
right: the fill of a pending key was applied at 4,788 ns, the scanner expired the new line at
5,304 ns with its expiry record held behind ``ft_out``, which the run holds, and a lookup of the
key at 5,426 ns missed. The scoreboard's order search had not tried a fill applied and then
expired with its record still to come, and it also applied expiry records as early as it could.
``faeb143`` applies expiries as late as the records allow and keeps such a branch open until the
record arrives. Backpressure seeds 1 to 24 then pass with the window of 8 at six and eight banks
and with the FIFO at six banks. A mutant bank that answers a hit on a line marked for expiry as
a miss fails seeds 1 to 4 and the aging run.

Layouts
-------

Each level was laid out from the sources of the commit named, with the flow's fixed thread
counts. Slack is the sign-off command's slack check, run alone on the trial layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells after synthesis
     - Setup at SS
     - Hold at FF
   * - ``ctc_bank``
     - ``8584376``
     - 25,276 (8,534 registers)
     - +62.6 ps
     - +6.2 ps
   * - ``fernbird_ctc``, ring mend only
     - ``082c069``
     - not kept
     - +37.7 ps
     - +9.9 ps
   * - ``fernbird_ctc8``, ring mend only
     - ``082c069``
     - not kept
     - +41.9 ps
     - +6.2 ps
   * - ``fernbird_ctc``
     - ``50369a6``
     - 30,175 (15,307 registers)
     - +77.8 ps
     - +8.5 ps
   * - ``fernbird_ctc8``
     - ``50369a6``
     - 32,469 (17,131 registers)
     - +43.3 ps
     - +8.5 ps

The windows add about 2,500 registers at six banks. Synthesis estimated the six-bank top 11 ps
short of the clock on the path from the reset synchronizer to ``ft_out_valid``, a port path that
the layout's repair closes. No bank source changed after ``8584376``, so the bank's layout serves
every top trial above.

Not run in these trials: the whole sign-off at any level, the own checks on the final layouts,
DRC and LVS. They are run r28's.
