# fernbird-ctc

fernbird-ctc is the connection cache of a DPU's stateful firewall, built in ASAP7 for 1.0 GHz. It takes TCP lookups from two packet pipelines, one per cycle on each, finds the connection context by a symmetric hash of the flow key, checks and updates the TCP windows and state in place, and returns a tagged verdict. Misses go to the flow-table engine, which returns contexts as fills. The design is six hardened bank partitions (`ctc_bank`, 512 contexts in six SRAMs each) in two rows about a spine that holds the top level's shared logic (`fernbird_ctc`).

![Routed top level with its six banks, drawn by make top-routed-image](doc/images/fernbird_ctc.png)

## Release 1.5

Release 1.5 is commit `4d6ed51`. In each bank, while nine or more lookups wait in the input queue (`LOOKUP_BACKLOG` in `rtl/ctc_pkg.sv`), a pending AGE, and the EXPIRE that would take its slot, let them go first for up to 15 slots (`AGE_PATIENCE` in `rtl/ctc_bank_sched.sv`). A crowded bank no longer spends its slots on the scanner while its request credits run out and the ports stop (DR-35). The scanner slows while banks are crowded, and keeps its fastest rate in the power-virus run (256 steps in the 4,100-cycle window, 79.2% of the slots busy at six banks). `REVISION` reads 0x0300 at both tops (base layers 0x03, metal 0x00). Every level is laid out anew.

The bench's `+test=newflow_expire` measures the slot budget's worse case, new flows that end in expiries, and fails below 1.98 lookups a cycle. At six banks and 15% it reads 1.995 to 2.000 over newflow seeds 1 to 8, at seven banks 2.000 at 15% and 1.997 to 1.999 at 24%, and at eight banks 2.000 at both (seeds 1 to 4, run r31). The expiry sweep (`+test=sweep`) now fails below 1.98 and reads 2.000 at six banks (seeds 1 to 4), with the scanner slowed for the pass. `make bench` runs both at six banks and `make throughput` the new-flow run at six, seven and eight banks. Neither is in the sign-off bench, which the sign-off command holds to 12 runs.

A clean clone of `b9fcc93` with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record` in 2 hours 28 minutes (run r32, `runs/r32_release15_record.rst`): SIGNOFF PASS at all three levels, and 34 of 35 steps passed. The eight-bank top's flat timing check failed at SS by 16.9 ps on output ports, whose budgets count from a mean clock arrival that the flat check takes over the banks' registers too. `ed66bb7` raises the eight-bank top's repair margin on extracted wires from 10 to 40 ps, and in the same build `make signoff-derivative SIGNOFF_FLAGS=--record` laid that top out again from its global route and signed it off (run r33, `runs/r33_release15_top8.rst`): SIGNOFF PASS, flat +4.9 ps at SS, and all 35 steps of the summary passed. The bank and the six-bank top are r32's. `4d6ed51` adds the recorded figures (`runs/signoff.csv`, the bank's and the six-bank top's from r32, the eight-bank top's from r33) and the records. The release runs (`make signoff-release`) have not been run.

| Target | Limit | `ctc_bank` | `fernbird_ctc`, 6 banks | `fernbird_ctc8`, 8 banks | Check |
|---|---|---|---|---|---|
| Setup at SS, every mode | 0 ps | +58.1 ps | +80.4 ps; flat +53.0 ps | +44.0 ps; flat +4.9 ps | sign-off slack, `make flat-timing` |
| Hold at FF (and SS), every mode | 0 ps | +5.5 ps | +6.8 ps; flat +5.5 ps | +6.5 ps; flat +5.5 ps | sign-off slack, `make flat-timing` |
| Skew through the hierarchy, SS / FF | 100 ps | | 60.4 / 58.0 ps | 63.0 / 47.2 ps | `make hier-clock` |
| Insertion delay at SS | 600 ps | | 461.1 ps | 459.6 ps | `make hier-clock` |
| Static IR at virus power, VDD / VSS | bank 0.8%, top 1.6% | 0.23% / 0.24% | 1.36% / 1.35% | 1.41% / 1.41% | sign-off ir |
| Static IR at 1.25 times virus power | 3% | | 1.995% (estimate) | 2.058% (estimate) | `make ir-flat` |
| Power at virus activity, TT | | 39.0 mW | 262.3 mW | 345.8 mW | sign-off power |
| Lookups a cycle, virus on random flows | at least 1.98 | 2.000 | 2.000 | 2.000 | sign-off bench |
| Lookups a cycle, 5%, 10% and 15% new flows that evict, banks free draws | at least 1.98 | 2.000, 2.000, 2.000 | 2.000, 2.000, 2.000 | 2.000, 2.000, 2.000 | sign-off bench (workload run) |
| Lookups a cycle, 15% new flows that expire (24% at 8 banks) | at least 1.98 | | 1.995 to 2.000 | 2.000 | `make bench` and `make throughput` (`+test=newflow_expire`), run r31 |
| Lookups a cycle, every line expiring, random flows | at least 1.98 | | 2.000 | 2.000 | `make bench` (`+test=sweep`), run r31 |
| Wrong ring answers, core reset swept over 3 x 61 points | 0 | 0 | 0 | 0 | sign-off bench (ring reset run) |
| Bank slots busy, virus | at least 50% | 79.2% | 79.2% | 62.5% | sign-off bench |
| Uncontended latency | at most 16 cycles | 14 | 14 | 14 | sign-off bench |
| Die area | goal | 23,516 um2 (23,520) | 198,773 um2 (198,800) | 265,030 um2 (265,100) | sign-off goals |
| Channels | at most 10 um | | 7.99 um | 7.99 um | `make partition-targets` |
| SLVT share, level / flat | at most 35% | 10.8% | 13.8% / 11.6% | 20.2% / 13.4% | `make partition-targets` |
| Scan chains | at most 300 flops | 32 chains | 268 chains of 90 to 269; every chain shifts | 352 chains of 90 to 269; every chain shifts | `make scan-shift` |
| Outputs after reset | never unknown | known | known | known | `make xcheck-netlist` |
| March C- on the final netlists | pass | | pass | pass | `make march-netlist` |
| Spare share of logic cells | bank 1.5 to 3%, top 0.7 to 1.5% | 2.12% | 0.99% | 0.94% | spare census |
| Farthest cell from a spare of each kind | bank 40 um, top 64 um | 36.7 um | 45.3 um | 48.7 um | spare census |
| 32nd nearest XOR or XNOR from each stage | bank 60 um, top 100 um | 56.2 um | 88.3 um | 91.7 um | spare census |
| Coverage, lines / branches | at least 90% | 100% / 100% | 99.7% / 98.9% | 99.7% / 98.9% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | sign-off mutants |
| DRC and LVS | clean | pass (50 of 247 windows) | pass (402 of 2,006 windows) | pass (538 of 2,686 windows) | sign-off drc, lvs |

The bank's and the six-bank top's figures are run r32's at `b9fcc93`, the eight-bank top's run r33's at `ed66bb7`, and the two bench rows run r31's bench builds of the same RTL. The six-bank top's layout is the one drawn at the top of this page.

### Closed in 1.5

* Lookups below 1.98 a cycle with new flows that end in expiries, at six and seven banks, at their cause, with `+test=newflow_expire` (DR-35).
* The sweep miss at six banks: lookups keep two a cycle through a pass in which every line expires (DR-33), and `signoff/pending` no longer lists it.
* `REVISION` reads 0x0300 on both tops' final netlists (the bench's ring runs in the sign-off command's gate-level runs).
* The integration notes give the scan bit numbers of 268, 310 and 352 chains and the longest chains of delivered layouts, and the specification the present flop counts.

### Open in 1.5

* The release runs, `make signoff-release` on the build of a clean clone of the release commit after `make signoff-build`, were not run.
* The bank's mutant survivor 25 (`u_inq.lookup_backlog` stuck at 0 in the scheduler) restores release 1.4's slot order. `+test=newflow_expire` catches it (30 of 30 in a `signoff run --only mutants` with the run in the bank's bench list), but the sign-off command's design check allows at most 12 bench runs, and the twelve in the list stay. At eight banks survivors 3 (`c1_resync_r` inverted in bank 7) and `u_mbist.op_data` have no better test.
* The equivalence check of both tops is not a full proof: 476 of 64,225 compare points at six banks (546 of 71,551 at eight) rest on 20,000 random cycles, all of them the issue windows' bank registers, which have no reset and load through clock gates.
* The hand-off folders and the integrator trial were not built again for releases 1.3 to 1.5. The IR maps (`runs/images/r32_*_ir_*.png`, `runs/images/r33_*8_ir_*.png`) and the one-page summary (`doc/signoff_summary.rst`, with `runs/r33_paths.rst`) were drawn from the build after run r33, in which the bank's and the six-bank top's sign-off runs are r32's; the summary names that build run r33 and its commits `b9fcc93/ed66bb7`.
* The new-flow run that ends in expiries and the sweep are not in the sign-off bench, so the gate-level runs of the final netlists do not include them.
* The eight-bank top's flat check is met by a larger repair margin on extracted wires, not by budgets that the flow and the flat check count alike.

### Since release 1.5

`363bb1a` adds a bench run and changes no RTL: `make bench`, and so CI, runs the ring reset run a second time from a power-up state of all ones in every register, memory and bench variable (`+verilator+rand+reset+1`). The ring node's `request` without its clear in the ring reset branch passes every run from zeros, since the raw ring reset already drops the request before the synchronized reset acts; from ones it stays high, and the first ring request after power-up gets no answer. The new run passes on the present RTL and fails on that fault (run r34, `runs/r34_ring_request_reset.rst`). It is not in the sign-off bench, which keeps its twelve runs from zeros.

## Release 1.4

Release 1.4 is commit `d4dc7ff`, superseded by release 1.5. Each lookup port's issue window holds sixteen lookups (`WINDOW_DEPTH` in `rtl/fernbird_ctc.sv`), so that thirteen can wait for a bank whose 12 request credits are in use while the port's lookups to other banks go on (DR-34). The top holds 19,515 registers at six banks, its scan chains follow the bank count as 10 x `NUM_BANKS` + 16 (76 at six banks, 96 at eight), and `scan_in` and `scan_out` are 268 bits wide at six banks and 352 at eight. The bank's layout is release 1.3's, byte for byte.

The bench's workload run ends with three new-flow windows, at 5%, 10% and 15% new flows, each failing below 1.98 lookups a cycle; they read 2.000, 2.000 and 1.997. `+test=newflow` at 15% over newflow seeds 1 to 8 reads 1.995 to 1.998 at six banks, and 2.000 at seven and eight banks (run r29). The order between the two lookup ports is free: a port's window keeps the backlog of an earlier credit wait for as long as the port runs at one lookup a cycle.

A clean clone of `fb00772` with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record` in 2 hours 32 minutes (run r30, `runs/r30_release14_record.rst`): the sign-off command gave SIGNOFF PASS at all three levels and all 35 steps passed, the own checks of both tops included. `d4dc7ff` adds the recorded figures (`runs/signoff.csv`) and the records. Between the two, `73b5315` changes only the reset check's netlist bad case, to the new scan width, and `452b231` the README picture. The release runs (`make signoff-release`) have not been run.

| Target | Limit | `ctc_bank` | `fernbird_ctc`, 6 banks | `fernbird_ctc8`, 8 banks | Check |
|---|---|---|---|---|---|
| Setup at SS, every mode | 0 ps | +62.6 ps | +63.5 ps; flat +63.1 ps | +34.8 ps; flat +34.6 ps | sign-off slack, `make flat-timing` |
| Hold at FF (and SS), every mode | 0 ps | +6.2 ps | +9.7 ps; flat +6.2 ps | +9.0 ps; flat +6.2 ps | sign-off slack, `make flat-timing` |
| Skew through the hierarchy, SS / FF | 100 ps | | 54.1 / 69.6 ps | 57.6 / 60.7 ps | `make hier-clock` |
| Insertion delay at SS | 600 ps | | 409.4 ps | 461.9 ps | `make hier-clock` |
| Static IR at virus power, VDD / VSS | bank 0.8%, top 1.6% | 0.69% / 0.61% | 1.36% / 1.34% | 1.41% / 1.40% | sign-off ir |
| Static IR at 1.25 times virus power | 3% | | 2.557% (estimate) | 2.619% (estimate) | `make ir-flat` |
| Power at virus activity, TT | | 38.8 mW | 261.9 mW | 345.5 mW | sign-off power |
| Lookups a cycle, virus on random flows | at least 1.98 | 2.000 | 2.000 | 2.000 | sign-off bench |
| Lookups a cycle, 5%, 10% and 15% new flows, banks free draws | at least 1.98 | 2.000, 2.000, 1.997 | 2.000, 2.000, 1.997 | 2.000, 2.000, 2.000 | sign-off bench (workload run) |
| Lookups a cycle, every line expiring, random flows | 2 (requirement) | | **1.776 to 1.807, miss** | 2.000 | `make bench` (`+test=sweep`), run r27 |
| Wrong ring answers, core reset swept over 3 x 61 points | 0 | 0 | 0 | 0 | sign-off bench (ring reset run) |
| Bank slots busy, virus | at least 50% | 79.2% | 79.2% | 62.5% | sign-off bench |
| Uncontended latency | at most 16 cycles | 14 | 14 | 14 | sign-off bench |
| Die area | goal | 23,516 um2 (23,520) | 198,770 um2 (198,800) | 265,030 um2 (265,100) | sign-off goals |
| Channels | at most 10 um | | 7.99 um | 7.99 um | `make partition-targets` |
| SLVT share, level / flat | at most 35% | 6.2% | 12.7% / 8.1% | 15.0% / 8.7% | `make partition-targets` |
| Scan chains | at most 300 flops | 32 chains | 268 chains of 90 to 269; every chain shifts | 352 chains of 90 to 269; every chain shifts | `make scan-shift` |
| Outputs after reset | never unknown | known | known | known | `make xcheck-netlist` |
| March C- on the final netlists | pass | | pass | pass | `make march-netlist` |
| Spare share of logic cells | bank 1.5 to 3%, top 0.7 to 1.5% | 2.04% | 1.02% | 0.94% | spare census |
| Farthest cell from a spare of each kind | bank 40 um, top 64 um | 31.7 um | 43.5 um | 44.5 um | spare census |
| 32nd nearest XOR or XNOR from each stage | bank 60 um, top 100 um | 55.0 um | 88.1 um | 82.4 um | spare census |
| Coverage, lines / branches | at least 90% | 100% / 100% | 99.7% / 98.9% | 99.7% / 98.9% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | 29 of 30 / 20 of 20 | 27 of 30 / 20 of 20 | sign-off mutants |
| DRC and LVS | clean | pass (50 of 247 windows) | pass (402 of 2,006 windows) | pass (538 of 2,686 windows) | sign-off drc, lvs |

Every figure in the table is run r30's at `fb00772`, except the sweep row, which comes from `make bench` on release 1.3's sources (run r27; the windows' depth does not change a pass in which every lookup is a held miss). The six-bank top's layout is the one drawn at the top of this page.

### Miss of the requirements

In a scanner pass in which every line expires, at six banks, lookups fall to 1.776 to 1.807 a cycle on random flows (`+test=sweep`, seeds 1 to 4), against the requirement's two a cycle. The pass's EXPIREs take slots that lookups need, and the banks that the draws favour saturate first. The specification states the miss and its cause in "Bank slots and throughput" (DR-33), `signoff/pending` lists it under its own key, and the sweep run fails below 1.75. At seven and eight banks the pass keeps two lookups a cycle (2.000 at eight). Release 1.5 mends the miss.

### Closed in 1.4

* Lookups below 1.98 a cycle at six banks with 15% new flows, at their cause, with the workload run's 15% window (DR-34).
* The specification's order between the two lookup ports: both rows of the interface table leave it free, and the skid-queue passage states the backlog that a port keeps.

### Open in 1.4

* The sweep miss above.
* The slot budget is a count of average slots, and release 1.4 had no bench run of a load that also spends an EXPIRE slot on every new flow. Release 1.5 measures it with `+test=newflow_expire`.
* The release runs, `make signoff-release` on the build of a clean clone of the release commit after `make signoff-build`, were not run.
* The bank's worst static drop is 0.69% of VDD (limit 0.8%), at a leaf clock buffer beside an SRAM (`clkbuf_leaf_0_clk` at 53.4, 67.8 um). The M5 straps at half pitch (`BANK_IR_FIX=2`, run r18) are ready and were not applied.
* The equivalence check of both tops is not a full proof: 476 of 64,230 compare points at six banks (546 of 71,552 at eight) rest on 20,000 random cycles, all of them the issue windows' bank registers, which have no reset and load through clock gates.
* Mutant survivors: at eight banks number 27 (bit 1 of the exact-RST compare's mask stuck at 1) and number 3 (`c1_resync_r` inverted in bank 7), beside the known `u_mbist.op_data` and bank 103. The RST and FIN cases rotate over the banks, so a mutant in one bank sees only some states and sequence numbers. No better test was written for them.
* The hand-off folders, the integrator trial, the IR maps and the one-page summary were not built again for releases 1.3 and 1.4.
* The workload run takes 101,690 ns with its three new-flow windows. Its virus window, and the activity that power and IR read, are unchanged (2,183 to 6,384 ns at six banks).

## Release 1.3

Release 1.3 is commit `a3a2b54`, superseded by release 1.4. It lays the bank, the six-bank top and `fernbird_ctc8` out anew from sources that carry three changes to release 1.2:

* `eco1`'s exact-sequence RST rule ("Improving TCP's Robustness to Blind In-Window Attacks", section 3.2) is in the bank's RTL, bench and specification. Release 1.2.1 had it as a metal-only change on release 1.2. `REVISION` reads 0x0200 (base layers 0x02, metal 0x00).
* The ring registers keep their answer through a core reset until the ring node drops the request, so a core reset that falls just after the core has answered gives busy or the right answer, never done with 0x0000 (DR-31). The request's synchronizer on `clk` has no clear, and the sign-off configurations' qualified crossing ("response fields held by the registers until the request drops") now holds under a core reset as well.
* Each lookup port's skid queue is an issue window of eight entries, from which the oldest lookup whose bank has a credit leaves (`rtl/ctc_issue_window.sv`). A lookup that waits for a full bank no longer holds back its port's lookups to other banks, which took the six-bank top below 1.98 lookups a cycle with 10% new flows (DR-32). Lookups of one port to one bank keep their order. The windows add about 2,500 registers at six banks.

The bench's ring reset run now ends with a core reset swept cycle by cycle across a read of `REVISION` and writes of `TIMEOUT` and `STATUS`, and its workload run with a window of 10% new flows in which each lookup's bank is a free draw. On release 1.2.1's RTL the first gives 16 wrong answers of 61 for each operation and the second 1.960 to 1.972 lookups a cycle, and both fail; on release 1.3 they give none and 1.988 to 1.995 (seeds 1 to 20; run r27). The bench also sends FIN with ACK in every state that its RST cases reach, and its scoreboard waits for an expiry record still to come where ``ft_out`` is held.

A clean clone of `97ade05` with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record` in 2 hours 4 minutes (run r28, `runs/r28_release13_record.rst`): the sign-off command gave SIGNOFF PASS at all three levels and all 35 steps passed, the own checks of both tops included. `a3a2b54` adds the recorded figures (`runs/signoff.csv`) and the records and changes no source, constraint or layout script. `4ef3639`, between the two, changes only the equivalence bad case's input, to name a gate of the new bank netlist. The release runs (`make signoff-release`) have not been run.

| Target | Limit | `ctc_bank` | `fernbird_ctc`, 6 banks | `fernbird_ctc8`, 8 banks | Check |
|---|---|---|---|---|---|
| Setup at SS, every mode | 0 ps | +62.6 ps | +77.8 ps; flat +60.9 ps | +43.3 ps; flat +38.5 ps | sign-off slack, `make flat-timing` |
| Hold at FF (and SS), every mode | 0 ps | +6.2 ps | +8.5 ps; flat +6.2 ps | +8.5 ps; flat +6.2 ps | sign-off slack, `make flat-timing` |
| Skew through the hierarchy, SS / FF | 100 ps | | 57.2 / 75.6 ps | 45.1 / 60.5 ps | `make hier-clock` |
| Insertion delay at SS | 600 ps | | 461.5 ps | 443.9 ps | `make hier-clock` |
| Static IR at virus power, VDD / VSS | bank 0.8%, top 1.6% | 0.69% / 0.61% | 1.36% / 1.34% | 1.40% / 1.39% | sign-off ir |
| Static IR at 1.25 times virus power | 3% | | 2.562% (estimate) | 2.616% (estimate) | `make ir-flat` |
| Power at virus activity, TT | | 38.8 mW | 257.4 mW | 340.0 mW | sign-off power |
| Lookups a cycle, virus on random flows | at least 1.98 | 2.000 | 2.000 | 2.000 | sign-off bench |
| Lookups a cycle, 10% new flows, banks free draws | at least 1.98 | 1.992 | 1.992 | 2.000 | sign-off bench (workload run) |
| Lookups a cycle, every line expiring, random flows | 2 (requirement) | | **1.776 to 1.807, miss** | 2.000 | `make bench` (`+test=sweep`), run r27 |
| Wrong ring answers, core reset swept over 3 x 61 points | 0 | 0 | 0 | 0 | sign-off bench (ring reset run) |
| Bank slots busy, virus | at least 50% | 79.2% | 79.2% | 62.5% | sign-off bench |
| Uncontended latency | at most 16 cycles | 14 | 14 | 14 | sign-off bench |
| Die area | goal | 23,516 um2 (23,520) | 198,773 um2 (198,800) | 265,030 um2 (265,100) | sign-off goals |
| Channels | at most 10 um | | 7.99 um | 7.99 um | `make partition-targets` |
| SLVT share, level / flat | at most 35% | 6.2% | 12.4% / 7.7% | 15.8% / 8.5% | `make partition-targets` |
| Scan chains | at most 300 flops | 32 chains | 248 chains; every chain shifts | 328 chains; every chain shifts | `make scan-shift` |
| Outputs after reset | never unknown | known | known | known | `make xcheck-netlist` |
| March C- on the final netlists | pass | | clean, and faults at macros 15 and 28 | clean, and faults at macros 39 and 46 | `make march-netlist` |
| Spare share of logic cells | bank 1.5 to 3%, top 0.7 to 1.5% | 2.04% | 0.89% | 0.96% | spare census |
| Farthest cell from a spare of each kind | bank 40 um, top 64 um | 31.7 um | 48.0 um | 48.5 um | spare census |
| 32nd nearest XOR or XNOR from each stage | bank 60 um, top 100 um | 55.0 um | 94.8 um | 87.7 um | spare census |
| Coverage, lines / branches | at least 90% | 100% / 100% | 99.7% / 98.9% | 99.7% / 98.9% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 27 of 30 / 20 of 20 | sign-off mutants |
| DRC and LVS | clean | pass (50 of 247 windows) | pass (402 of 2,006 windows) | pass (538 of 2,686 windows) | sign-off drc, lvs |

Every figure in the table is run r28's at `97ade05`, except the sweep row, which comes from `make bench` on the same sources (run r27). The six-bank top's layout is the one drawn at the top of this page.

### Closed in 1.3

* The ring's answer under a core reset, at its cause, with the bench's sweep of reset times (DR-31).
* The head-of-line loss of the lookup front end, at its cause, with the bench's new-flow window (DR-32).
* `eco1`'s rule in the RTL, signed off on a new layout of every level. The ECO files of release 1.2.1 stay in the tree as a record, outside the build and CI, and run as written at commit `063ee2e` (`eco/README.rst`).
* The specification states port behaviour that it left open or stated wrongly: a flush marker taken before the flush record has left, unlisted register bits, `STATUS` after a core reset, `SCAN_INTERVAL` below 16, when the ring node takes its next word, the fill rate in the flush wait, the order between the ports, a lookup and a fill of its key in flight together, sequence numbers 2^31 apart, clearing `CONTROL[0]`, and one verdict port held off.
* Mutant 96 of the six-bank top (FIN ignored in the ACK class) survived the first function check of the new RTL and is caught by the FIN with ACK cases.

### Open in 1.3

* The sweep miss above.
* The release runs, `make signoff-release` on the build of a clean clone of the release commit after `make signoff-build`, were not run.
* The bank's worst static drop rose from 0.39% to 0.69% of VDD (limit 0.8%), at a leaf clock buffer at the end of a row beside an SRAM, far from a strap (`clkbuf_leaf_0_clk` at 53.4, 67.8 um). The flat estimate at 1.25 times virus power is 2.56% at six banks and 2.62% at eight, against 3%. The M5 straps at half pitch (`BANK_IR_FIX=2`, run r18) are ready and were not applied.
* The equivalence check of both tops is not a full proof: 252 of 51,586 compare points at six banks (290 at eight) rest on 20,000 random cycles, all of them the issue windows' bank registers, which have no reset and load through clock gates.
* Mutant survivors: at eight banks number 26 (bit 1 of the exact-RST compare's mask stuck at 1, in bank 0 only) and number 2 (`c1_resync_r` inverted in bank 7) survive, beside the known `u_mbist.op_data` (11 at eight banks, 12 at six) and bank 110. The RST and FIN cases rotate over the banks, so a mutant in one bank sees only some states and sequence numbers.
* The six-bank top's 32nd nearest XOR or XNOR from the MBIST controller lies 94.8 um away, against the census limit of 100 um.
* The hand-off folders, the integrator trial, the IR maps and the one-page summary were not built again for release 1.3.
* The bench's workload run now ends with the new-flow window, so it runs 55,416 cycles where it ran 10,979. Its virus window, and the activity that power and IR read, are unchanged (2,183 to 6,384 ns).

## Release 1.2

Release 1.2 is commit `6e8dedd`. It gives every level spare cells, so that a later change can be made in the metal layers alone, and the top a read-only `REVISION` register at ring address 0x0B, which reads 0x0100 (base layers 0x01, metal 0x00) at both tops and whose bits a metal change can move from one tie cell to the other (`doc/spec.rst`, "Spare cells and the revision register"). The bank holds 50 spare clusters, 700 spare gates and flops (2.12% of its logic cells), the six-bank top 40 (560, 0.87%) and `fernbird_ctc8` 57 (798, 1.05%), each cluster with inverters, buffers, a delay cell, NAND2, NOR2, two XOR2, two XNOR2, AOI and OAI gates, a scan flop on the chains and its ties (pictures: `runs/images/r24_*_spares.png`). The bank repairs hold at its spine inputs 8 ps early, which takes its hold at FF from +2.2 to +4.8 ps, the top's repair on extracted wires aims at 10 ps of setup, and the top puts a buffer back behind any input port that the repairs left wired into logic. `make signoff` now also runs the spare census of each level and compares each top's IR feed points with its floorplan's bumps. A clean clone of `985faa9` with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record` in 1 hour 55 minutes (run r24, `runs/r24_release12_record.rst`): the sign-off command gave SIGNOFF PASS at all three levels and all 35 steps passed. `95e548f` and `6e8dedd` add the recorded figures (`runs/signoff.csv`) and the records, and change no source, constraint or layout script. The release runs (`make signoff-release`) of these figures have not been run yet, so release 1.2 is recorded but not yet confirmed by `signoff run --release`.

| Target | Limit | `ctc_bank` | `fernbird_ctc`, 6 banks | `fernbird_ctc8`, 8 banks | Check |
|---|---|---|---|---|---|
| Setup at SS, every mode | 0 ps | +59.1 ps | +77.9 ps; flat +55.0 ps | +39.6 ps; flat +43.1 ps | sign-off slack, `make flat-timing` |
| Hold at FF (and SS), every mode | 0 ps | +4.8 ps | +10.1 ps; flat +5.0 ps | +8.4 ps; flat +5.0 ps | sign-off slack, `make flat-timing` |
| Skew through the hierarchy, SS / FF | 100 ps | | 54.0 / 70.4 ps | 47.3 / 58.2 ps | `make hier-clock` |
| Insertion delay at SS | 600 ps | | 413.7 ps | 452.2 ps | `make hier-clock` |
| Static IR at virus power, VDD / VSS | bank 0.8%, top 1.6% | 0.388% / 0.408% | 1.352% / 1.333% | 1.398% / 1.383% | sign-off ir |
| Static IR at 1.25 times virus power | 3% | | 2.177% (estimate) | 2.240% (estimate) | `make ir-flat` |
| Power at virus activity, TT | | 38.6 mW | 253.7 mW | 336.7 mW | sign-off power |
| Lookups a cycle, virus on random flows | at least 1.98 | 1.995 | 1.995 | 2.000 | sign-off bench |
| Bank slots busy, virus | at least 50% | 79.0% | 79.0% | 62.5% | sign-off bench |
| Uncontended latency | at most 16 cycles | 14 | 14 | 14 | sign-off bench |
| Die area | goal | 23,516 um2 (23,520) | 198,773 um2 (198,800) | 265,030 um2 (265,100) | sign-off goals |
| Channels | at most 10 um | | 7.99 um | 7.99 um | `make partition-targets` |
| SLVT share, level / flat | at most 35% | 7.0% | 11.5% / 8.1% | 16.2% / 9.1% | `make partition-targets` |
| Scan chains | at most 300 flops | 32 chains | 248 chains | 328 chains; every chain shifts | `make scan-shift` |
| Outputs after reset | never unknown | known | known | known | `make xcheck-netlist` |
| March C- on the final netlists | pass | | clean, and faults at macros 15 and 28 | clean, and faults at macros 39 and 46 | `make march-netlist` |
| Spare share of logic cells | bank 1.5 to 3%, top 0.7 to 1.5% | 2.12% | 0.87% | 1.05% | spare census |
| Farthest cell from a spare of each kind | bank 40 um, top 64 um | 35.0 um | 48.3 um | 49.0 um | spare census |
| 32nd nearest XOR or XNOR from each stage | bank 60 um, top 100 um | 50.7 um | 96.6 um | 89.5 um | spare census |
| Coverage, lines / branches | at least 90% | 100% / 100% | 99.7% / 98.9% | 99.7% / 98.9% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 28 of 30 / 20 of 20 | sign-off mutants |
| DRC and LVS | clean | pass (50 of 247 windows) | pass (402 of 2,006 windows) | pass (538 of 2,686 windows) | sign-off drc, lvs |

Every figure in the table is run r24's at `985faa9`. A first attempt of the record at `ae516e2` failed one item at eight banks, the sign-off port-buffer rule on `ft_out_ready` and `scan_in[327]`, whose input buffers the repairs had removed; `985faa9` puts them back, and the bank's and the six-bank top's layouts stayed byte for byte.

### Closed in 1.2

* Spare cells at every level, inserted after global placement by a script that finds the placed cells and the registers it densifies over by query, with enough XOR and XNOR near every pipeline stage for a 32-bit compare, and an own census per level with its bad input (`make spare-census-bank`, `make spare-census-top`, `make spare-census-bad-case`).
* `REVISION` at both tops, each bit on a tie cell of its own with one of the other polarity beside it, kept by synthesis and placed by the flow.
* Each top's IR feed points are compared with its floorplan's bumps wherever the floorplan is built and in `make signoff`, with a bad input (`make bump-sources-bad-case`).
* The top's flow puts a buffer back beside any input port that the repairs after the tree and at global route left wired into logic (`flow/scripts/input_port_buffers.tcl`); at eight banks that was `ft_out_ready` and `scan_in[327]`, which failed the sign-off port-buffer rule in the first record attempt.
* `eco1`'s RTL, specification and bench patches (`eco/`), applied by make to a copy: the patched bench passes on the patched RTL at six and eight banks and fails on release 1.2's RTL in exactly the 167 listed RST steps of 333, in CI.

### Open in 1.2

* The release runs, `make signoff-release` on the build of a clean clone of `6e8dedd` after `make signoff-build`, were not run.
* The flow-table link's 32nd nearest XOR or XNOR spare lies 96.6 um from the middle of its registers at six banks, against the census limit of 100 um, because its registers run the length of the spine.
* The hand-off folders and the integrator trial were not built again for release 1.2.

## Release 1.2.1

Release 1.2.1 was `eco1`, the exact-sequence RST rule made in metal alone on release 1.2: a gate-level patch of 106 spare gates in the bank and the two nets of `REVISION` bit 0 at each top, routed with every other net held (run r26, `eco/README.rst`). Whole sign-off runs of `ctc_bank_eco1` and `fernbird_ctc_eco1` on working builds passed every check except `record` (no recorded rows), and at the top `levels` and one `mutants` run that a concurrent rebuild spoiled. `make signoff-eco` was never run as a whole from a clean clone, and the ECO levels were never recorded or released. Release 1.3 carries the rule in the RTL instead. The ECO's patches, make files, scripts and sign-off configurations stay in the tree as a record, outside the build and CI, and run as written at commit `063ee2e`.

## Release 1.1

Release 1.1 is commit `1ab0731`. It adds the eight-bank derivative `fernbird_ctc8`, the DPU's planned configuration of eight bank partitions in two rows of four about the spine (48 SRAMs), built from the same sources with `CTC_NUM_BANKS = 8` around the same signed-off `ctc_bank`, and a hand-off GDS that defines each standard cell once. A clean clone of `bd5272d` with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record` (run r22, `runs/r22_release11_record.rst`): it rebuilt the bank, the six-bank top and the derivative to GDS and views, the sign-off command gave SIGNOFF PASS at all three levels, and every own check of both tops passed. Commit `1ab0731` adds the recorded figures (`runs/signoff.csv`; the bank's and the six-bank top's rows came out unchanged), the records, and the `make signoff-build` target; no RTL, constraint, bench or layout script differs. A clean clone of `1ab0731` with an empty build folder then laid the three levels out again (`make signoff-build`), byte for byte as r22, and ran `signoff run --release` at each level on that build (`make signoff-release`, run r23, `runs/r23_release11.rst`): SIGNOFF PASS at all three levels, every figure as recorded. Every layout repeats an earlier one byte for byte: the bank's and the six-bank top's DEFs and netlists are release 1.0's, so the base's sign-off stands on its release layout, and only its GDS differs by the merge.

| Target | Limit | `ctc_bank` | `fernbird_ctc`, 6 banks | `fernbird_ctc8`, 8 banks | Check |
|---|---|---|---|---|---|
| Setup at SS, every mode | 0 ps | +52.8 ps | +80.3 ps; flat +53.1 ps | +36.0 ps; flat +49.9 ps | sign-off slack, `make flat-timing` |
| Hold at FF (and SS), every mode | 0 ps | +2.2 ps | +9.5 ps; flat +6.1 ps | +8.2 ps; flat +6.1 ps | sign-off slack, `make flat-timing` |
| Skew through the hierarchy, SS / FF | 100 ps | | 44.8 / 59.3 ps | 46.3 / 51.2 ps | `make hier-clock` |
| Insertion delay at SS | 600 ps | | 455.0 ps | 520.7 ps | `make hier-clock` |
| Static IR at virus power, VDD / VSS | bank 0.8%, top 1.6% | 0.265% / 0.271% | 1.343% / 1.325% | 1.386% / 1.372% | sign-off ir |
| Static IR at 1.25 times virus power | 3% | | 2.011% (estimate) | 2.065% (estimate) | `make ir-flat`, `make ir-maps` |
| Power at virus activity, TT | | 38.4 mW | 251.7 mW | 333.5 mW | sign-off power |
| Lookups a cycle, virus on random flows | at least 1.98 | 1.995 | 1.995 | 2.000 | sign-off bench |
| Bank slots busy, virus | at least 50% | 79.0% | 79.0% | 62.5% | sign-off bench |
| Uncontended latency | at most 16 cycles | 14 | 14 | 14 | sign-off bench |
| Die area | goal | 23,516 um2 (23,520) | 198,773 um2 (198,800) | 265,030 um2 (265,100) | sign-off goals |
| Channels | at most 10 um | | 7.99 um | 7.99 um | `make partition-targets` |
| SLVT share, top / flat | at most 35% | 6.5% | 12.6% / 8.0% | 16.1% / 8.7% | `make partition-targets` |
| Scan chains | at most 300 flops | 32 chains | 248 chains | 328 chains, 90 to 267 flops; every chain shifts | `make scan-shift` |
| Outputs after reset | never unknown | known | known | known | `make xcheck-netlist` |
| March C- on the final netlists | pass | | clean, and faults at macros 15 and 28 | clean, and faults at macros 39 and 46, read among 48 flags | `make march-netlist` |
| Coverage, lines / branches | at least 90% | 100% / 100% | 99.7% / 98.9% | 99.7% / 98.9% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 28 of 30 / 20 of 20 | sign-off mutants |
| DRC and LVS | clean | pass (50 of 247 windows) | pass (402 of 2,006 windows) | pass (538 of 2,686 windows) | sign-off drc, lvs |

The sign-off command's figures in the table (slack, IR at the top's share, power, bench, area, coverage, mutants, DRC) are the release run r23's at `1ab0731` and equal r22's; the own checks' figures (flat timing, the hierarchy's clock, flat IR, channels, SLVT share, scan chains, reset, March C-) are r22's at `bd5272d`, on the same layouts, and were not run again in r23. The one-page summary `doc/signoff_summary.rst` covers both tops from run r22, and the IR maps of both tops and their flat estimates are `runs/images/r22_*`. `make handoff` wrote both hand-off folders from r22's build and `make integrator-trial` passed on both, within 0.3 ps of the sign-off slacks at eight banks.

### Closed in 1.1

* Release runs (`signoff run --release`) at the bank, the six-bank top and `fernbird_ctc8`: SIGNOFF PASS at each, on a rebuild of the release commit from a clean clone (run r23).
* `fernbird_ctc8` signed off with the bank of release 1.0 unchanged; the bank elaborated under the eight-bank define is proved equal to the signed-off bank netlist (`make bank-define-equivalence`, with its bad input). No spine hop needed a register stage (run r20), so the RTL is the release's and the latency stays 14.
* The top's own scan chain count follows the bank count, 8 x `NUM_BANKS` + 8 (56 at six banks, 72 at eight; with the banks' chains, 248 and 328 chains), and the block clock feed has a buffer at each bank column (run r20).
* The hand-off GDS defines each standard cell once at both tops, and the hand-off GDS check fails on the old merge (run r19). The sign-off DRC ran on the new GDS at both tops in r22.
* `make signoff` passes again since the bench's per-bank figures were recorded (it had failed `record` from `b0b0d63` until `1043a58`).

### Open in 1.1

* The own checks of both tops and the hand-off folders were not run again on the release run's build; they passed in r22 on the same layouts, byte for byte.
* The derivative's global route left one gcell edge one track over its derated capacity (run r20b); detailed routing was clean.
* The derivative's mutant survivor 9 is the base's top 10 (`u_mbist.op_data` inverted), caught only by `make bench`; its survivor 2 is proved to change no output.
* The weaknesses listed under release 1.0 below hold for the derivative too: DRC on samples of windows, typical-only SRAM views, a flat IR estimate and a clock feed balanced in whole buffers.

## Release 1.0

Release 1.0 is commit `b949388`. It holds the design, the bench and the sign-off configuration of commit `28d1b25` and the figures that `make signoff` recorded from a clean clone of that commit (`runs/signoff.csv`). On that build the sign-off command gives SIGNOFF PASS at both levels, in the recorded run and again in a release run (`signoff run --release`), and every own check passes. The run record is `runs/r17_release.rst`, the one-page summary `doc/signoff_summary.rst`, and the hand-off views and their use are described in `doc/integration.rst`. Commits after the release add tests, hand-off targets and records. None changes the RTL or the constraints, and the flow's one new setting (`BANK_IR_FIX`, for the IR trials) is off by default: a rebuild at `7dec9e5` gave the release layouts byte for byte.

| Target | Limit | Release run r17 | Check |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | 0 ps | bank +52.8 ps, top +80.3 ps, every mode (sign-off); flat +53.1 ps | sign-off slack, `make flat-timing` |
| Hold at FF (and at SS) | 0 ps | bank +2.2 ps, top +9.5 ps, every mode (sign-off); flat +6.1 ps | sign-off slack, `make flat-timing` |
| Clock skew through the hierarchy | 100 ps | 44.8 ps at SS, 59.3 ps at FF over 63,945 register pins (flat) | `make hier-clock` |
| Clock insertion delay | 600 ps | 455.0 ps at SS, latest pin 486.4 ps on late arrival (flat) | `make hier-clock` |
| Static IR drop at virus power | bank 0.8%, top 1.6% per rail | bank 0.265% / 0.271%, top 1.343% / 1.325% (VDD / VSS) | sign-off ir |
| Static IR drop at 1.25 times virus power | 3% per rail | 2.011% / 1.995%, estimate | `make ir-flat`, `make ir-maps` |
| Lookups per cycle, power virus on random flows | at least 1.98 | 1.995 (banks in rounds 2.000); 2.000 at 7 and 8 banks | sign-off bench, `make throughput` |
| Bank slots busy, power virus | at least 50% | 79.0% | sign-off bench |
| Lookups per cycle, every line expiring | 1.875 (then the specification's; the requirement is two) | 1.949 with lookups in rounds over the banks, a miss of the requirement; 1.733 to 1.768 on random flows with the same front end (release 1.2.1's RTL, run r27) | `make throughput` |
| Lookup-to-verdict latency | at most 16 cycles | 14 | sign-off bench |
| Die area at RTL freeze | bank 23,520 um2, top 198,800 um2 | 23,516 um2 (187.704 x 125.28 um), 198,773 um2 (587.112 x 338.56 um) | sign-off goals |
| Partition utilization | 56% | bank 54.9% | `make partition-targets` |
| Top channels | at most 10 um | 7.99 um | `make partition-targets` |
| SLVT share of cells | at most 35% | bank 6.5%, top 12.6%, flat 8.0% | `make partition-targets` |
| Scan chains | at most 300 flops | bank 32 chains, top 248 chains, every one shifts in the four-state simulator | `make scan-shift` |
| Outputs after reset | never unknown | every output known, `scan_out` included, on both final netlists | `make xcheck-netlist` |
| March C- on the final netlists of both levels together | pass | passes clean and with faults at macros 15 and 28 | `make march-netlist` |
| Netlist simulation | pass | both levels pass from random starts | sign-off gatesim |
| Line and branch coverage | at least 90% | bank 100% and 100%, top 99.7% and 98.9% | sign-off coverage |
| Mutants caught | 85% of all, 70% of control | 29 of 30 and 19 of 20 at each level | sign-off mutants |
| DRC and LVS | clean | pass at both levels (DRC on the command's sample of windows) | sign-off drc, lvs |

Every figure in the table comes from run r17, the `make signoff` of the release. A release run of each level on the same build followed, and both passed with every recorded figure within 2%. The records of all runs are in `runs/`, listed in `runs/index.rst`.

### Closed

* Both levels, six banks, routed with GDS, LEF and a Liberty view for each corner, signed off by the sign-off command at one commit from a clean clone; every own check passes; `signoff/pending` is empty. RTL freeze stands at `2be5ab2`.
* The power virus is judged on random flows, and its window feeds the power and IR checks (`doc/spec.rst`, throughput section).
* The hand-off folder (`make handoff`, `doc/integration.rst`): GDS with the banks merged, the bank's LEF and Liberty views, netlists, SPEF for each corner, SDC for each mode, the virus activity (SAIF) of both final netlists with its window and slots busy per bank, and the one-page summary with the IR maps of its runs. `make integrator-trial` times the top from that folder alone and matches the sign-off slacks in every mode and corner, on the release build (`runs/r17_release.rst`, with the folder's manifest) as on r12 and r13 (`runs/r15_handoff_trial.rst`). The activity covers the judged window, 1.995 lookups a cycle with 76.5 to 81.4% of each bank's slots busy.
* IR maps of both levels and the flat estimate, with their peaks read (`runs/r14_ir_maps.rst`, and r17's maps in `runs/images/`). The bank's local peaks sit at leaf clock buffers far from a strap. Two trial fixes were built and judged (`runs/r18_bank_ir_trial.rst`): buffers moved over the straps cleared the peaks but failed hold by 1.0 ps, and M5 straps at half pitch cut the bank's worst drop from 1.898 to 1.276 mV for 10% of M5's routing resource and 13 ps more skew. Neither went into the release, since the bank uses a third of its 0.8% share; the second is ready behind `BANK_IR_FIX=2`.
* The four mutants that survive the sign-off command's draw are answered since the release commit: bank 27 fails a phase of the aging run, top 10 fails `make bench`'s check that March C- leaves every word at zero, and top 110 and bank 103 are proved to change no output of the bank's scheduler and pipeline (`make mutant-proofs`, 19.5 minutes, both proofs and their two bad inputs as expected). The eight-bank top's own survivor, bank 7's `c1_resync_r` inverted between its loads, is proved in the same target in about 11 more minutes, and its bad input differs as expected. `runs/r03_mutants.rst` has the details.

### Open and known weaknesses

* DRC runs on samples of windows (the bank's 50 of 247, the top's 402 of 2,006 in the release run; earlier draws with other seeds also passed). No run covered every window, and markers in the rules that the kit's stock blocks also break are not judged.
* The SRAMs' timing views are typical only, with a 10% derate. The bank's worst setup path at SS starts at an SRAM's read data, so its slack is an estimate, and the SRAMs' power is their configured figure.
* The flat IR figure is an estimate, because the top's analysis draws each bank's current at one node. The bank's own maps hold small peaks under clusters of SLVT leaf clock buffers, 19 to 26% over their surroundings but at 0.27% of the supply against 0.8% (`runs/r17_release.rst`, and the trial in `runs/r18_bank_ir_trial.rst`).
* Top 10 is caught only by `make bench`, whose check looks inside the SRAM models, which the sign-off bench may not do, so the sign-off mutants check still lists it. The proofs for top 110 and bank 103 cover the bank's scheduler and pipeline with the rest of the bank as free inputs, and bank 103's holds for resets of two cycles or more (the integration notes ask for eight).
* The block clock feed balances in whole delay buffers, which left the tree 50 ps later than r12's (455 ps against the 600 ps limit, `runs/r13_top_density.rst`).
* Release 1.0's GDS carries the shapes of each standard cell twice inside the banks, coincident, as the flow merged the bank's cells with the kit's of the same name. The flow now defines every cell once, and the rebuilt GDS passes the hand-off GDS check and the sign-off LVS, but the sign-off DRC has not run on it (run r19).

## Use

The test command, which CI runs on every landing:

    make ci

It runs three groups side by side and prints a pass and fail count:

* The function checks: the sign-off command's lock, design, bench, coverage and mutants checks at the bank and the six-bank top, and its lock, design and bench checks at eight banks (`make function-top8`); the whole bench with the expiry sweep and the ring reset run from a power-up state of all ones (`make bench`); the four-state reset check on the RTL.
* The bank from RTL through detailed placement, with the floorplan and scan check, the equivalence proofs of the placed bank without and with the eight-bank define, the scan shift through every chain, the SLVT share, the spare census on the detailed placement, and the sign-off command's early checks of the bank and of both tops' synthesized netlists.
* Every own check on its bad input, the spare census and the IR feed-point comparison among them.

CI leaves to `make signoff`: every layout stage after detailed placement, and the tops' floorplans and placements; every sign-off check but lock, design, bench, coverage, mutants and the early checks; the derivative's coverage and mutants; and the own checks on the final layouts (flat timing, the clock through the hierarchy, flat IR, partition targets, the reset check and scan shift on the final netlists, March C-, the SLVT share, the tops' spare census and the feed-point comparison). `make handoff`, `make integrator-trial`, `make model` and the mutant proofs run by hand. A trial of `363bb1a` from a clean clone with an empty environment and HOME passed all 27 steps in 19.5 minutes, with a bench build and run of its own beside it for the first seven minutes; the commits after it change only documents and run records. An earlier trial of release 1.5's sources with `+test=newflow_expire` added to the bank's sign-off bench failed the sign-off command's design check (at most 12 bench runs), and that change was taken back. The bank's function checks set the time in every trial, and they took 1,224 s on the quietest machine.

`make signoff` rebuilds the bank from the sources to GDS and views, then the six-bank top and the eight-bank derivative `fernbird_ctc8` side by side (7 flow threads each, `TOP_THREADS`, which every later make of a top must keep, since the layout stamps hold it). It runs the sign-off command at each level in turn to its default folder (`build/signoff/ctc_bank`, `build/signoff/fernbird_ctc`, then `build/signoff/fernbird_ctc8`, whose power and IR checks read the bank's run), then the own checks on each top's final netlists and layouts: flat timing in every mode at SS and FF, the clock through the hierarchy, the flat IR estimate at 1.25 times virus power, partition targets, the four-state reset check, the scan shift through every chain, the SLVT share, March C- on the top's and the bank's netlists together, and the proof of the bank's final netlist under the eight-bank define. It writes one line per step to `build/signoff/summary.txt`, where the derivative's steps end in `-top8`. `make signoff-derivative` runs the derivative's part alone. With `SIGNOFF_FLAGS=--record` the sign-off runs write `runs/signoff.csv`; once that is committed, `make signoff-release` runs each of the three levels again with the release bars. `make signoff-summary SUMMARY_RUN=NAME` writes `doc/signoff_summary.rst`, one page for both tops, and the worst-path table from the run, and `make ir-maps` the IR maps. `make handoff` writes the hand-off folders `build/handoff` and `build/handoff_fernbird_ctc8`, each with its manifest, and `make integrator-trial` checks both. The own checks, `make ir-maps`, `make virus-activity`, `make handoff-top` and `make integrator-trial-top` take the derivative with `NUM_BANKS=8` and then write to folders whose names end in `_fernbird_ctc8`.

The ECO files of release 1.2.1 (`eco/`, `flow/eco_layout.mk`, `flow/eco/` and the `tools/eco*.mk` includes) are kept as a record and are no longer part of the build or of CI. They run as written at commit `063ee2e`, where `make signoff-eco` builds and signs off the three ECO levels (`eco/README.rst`).

Other targets: `make model` (the protocol models, about 10 minutes, outside CI), `make bench`, `make sim TEST=name`, `make throughput`, `make mutant-proofs` and `make mutant-bench` (outside CI), `make virus-activity`, `make bank-final` and `make top-final` (each level to GDS), `make hier-checks`, `make bank-equivalence`, `make bank-define-equivalence`, `make top-congestion-map` and `make readme-image`. In r17, with 8 flow threads, the bank took 3 minutes from RTL to its views and the top 5, the bank's whole sign-off 35 minutes at 10 jobs and the top's 93 minutes, most of it the DRC deck.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, and the four tools named in `tools/README.rst`, which says which of them runs each step. Everything that names those four lives in `tools/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ctc_pkg.sv` holds the shared constants |
| `tb/` | Testbench, reference model and SRAM simulation models |
| `doc/` | Specification, interface, design review, protocol models, integration notes |
| `model/` | Murphi models of the flow-table protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, scan, placement and later stages, by level |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and open items |
| `scripts/`, `tests/` | The project's own checks and their test inputs |
| `runs/` | Run table and records, `signoff.csv` with the recorded sign-off figures |
| `eco/` | Release 1.2.1's metal-only ECO, kept as a record; it runs at commit `063ee2e` |
| `tools/` | Tool commands, synthesis script, versions |
