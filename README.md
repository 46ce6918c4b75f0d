# fernbird-ctc

fernbird-ctc is the connection cache of a DPU's stateful firewall, built in ASAP7 for 1.0 GHz. It takes TCP lookups from two packet pipelines, one per cycle on each, finds the connection context by a symmetric hash of the flow key, checks and updates the TCP windows and state in place, and returns a tagged verdict. Misses go to the flow-table engine, which returns contexts as fills. The design is six hardened bank partitions (`ctc_bank`, 512 contexts in six SRAMs each) in two rows about a spine that holds the top level's shared logic (`fernbird_ctc`).

![Routed bank partition, drawn by make readme-image](doc/images/ctc_bank.png)

![Routed top level with its six banks (r13), drawn by make top-routed-image](doc/images/fernbird_ctc.png)

Both levels are signed off: the sign-off command gives SIGNOFF PASS on the bank (28 checks) and on the top with its six banks (29 checks, DRC included), every own check passes, and no item stands open. The table gives each target against the latest measured figure and the run behind it (records in `runs/`, listed in `runs/index.rst`). Every figure comes from the bank layout r12 and the top layout r13, both built from commit `fd3018a` (the bank's flow unchanged since `30ed450`), their whole sign-off runs (figures recorded in `runs/signoff.csv`) and `make signoff-checks` on them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | 0 ps | bank +52.8 ps, top +80.3 ps (sign-off, every mode); flat +53.1 ps | r12 bank, r13 top, `make flat-timing` |
| Hold at FF | 0 ps | bank +2.2 ps, top +9.5 ps (sign-off, every mode); flat +6.1 ps | r12 bank, r13 top, `make flat-timing` |
| Clock skew through the hierarchy | 100 ps | 44.8 ps at SS and 59.3 ps at FF over 63,945 sinks (flat) | r13, `make hier-clock` |
| Clock insertion delay | 600 ps | 455.0 ps at SS, latest sink 486.4 ps on late arrival (flat); bank alone 193.6 ps at most (plan 200 ps) | r13, `make hier-clock` |
| SLVT share of cells | at most 35% | bank 6.5%, top 12.6%, flat 8.0% | r13, `make partition-targets` |
| Partition utilization | 56% | bank 54.9% routed in 187.704 x 125.28 um | r13, `make partition-targets` |
| Top channels | at most 10 um | 7.99 um | r13, `make partition-targets` |
| Static IR at 1.25 times virus power | 3% per rail (bank 0.8%, top 1.6% at virus power) | bank 0.26%, top 1.35% at virus power (sign-off, the banks at their own run's 38.4 mW each); flat 2.01% at 1.25 times | r13, `make ir-flat` |
| Scan chains | at most 300 flops | bank 32 chains of at most 267, top 55 of at most 231 and one of 90; every chain shifts in the four-state simulator | r13, `make scan-shift` |
| Control outputs after reset | never unknown | every output known after reset, `scan_out` included, on both levels' final netlists | r13, `make xcheck-netlist` |
| Lookups per cycle, power virus | at least 1.98 | 2.000 spread evenly over the banks, 1.994 with a random bank per lookup | sign-off bench, r07 |
| Lookups per cycle, every line expiring | 1.875 (specification) | 1.949 | `make bench`, r07 |
| Bank slots busy, power virus | at least 50% | 79.2% | sign-off bench |
| Lookup-to-verdict latency | at most 16 cycles | 14 | bench `+test=latency` |
| Netlist simulation (both levels) | pass | bank and top pass from three random starts and from all ones | sign-off gatesim |
| March C- on the final netlists of both levels together | pass | passes clean and with faults at macros 15 and 28 | r13, `make march-netlist` |
| Line and branch coverage | at least 90% | bank 100% of lines and branches; top 99.7% of lines and 98.9% of branches; mutants caught: 29 of 30 and 19 of 20 control mutants at each level | sign-off coverage and mutants, r12 bank, r13 top |
| Equivalence of the placed bank with its RTL | proved | exit 0 in under half a minute, and its one-gate bad case ends as a difference | `make bank-equivalence`, CI |
| DRC and LVS | clean | bank and top DRC (nothing beyond the stock classes; at the top on the sign-off command's 402 of 2,006 windows) and LVS pass | sign-off, r12 bank, r13 top |

## Status

RTL freeze is declared at commit `2be5ab2`, which holds the last RTL change (the east buffer of 7 and the input queue of 12, `runs/r07_queue_depths.rst`). No RTL has changed since.

Both levels are routed at full size with six banks (the count came from the first synthesis and placement, `runs/r01_first_placement.rst`). The last layouts (r12, `runs/r12_clock_and_scan_out.rst`) put every clock gate in SLVT, built the top's tree and trunk in SLVT, gated each chain's end with `test_mode` so that `scan_out` reads 0 in operation as in the RTL, and gave the port nets over the banks double M7 spacing after the first top run missed the slew limit on one pin. The bank gave SIGNOFF PASS on 27 checks and its record. The top (r13, `runs/r13_top_density.rst`) then took a placement target density of 0.35 in place of 0.40, which spread the spine's densest cluster, and its global route now ends with no edge over the derated capacity (DR-10); it gave SIGNOFF PASS on 29 checks, DRC included.

Nothing stands open: `signoff/pending` is empty. What the runs leave unjudged, and known weaknesses:

* DRC runs on samples of windows: the top's sign-off run on 402 of the die's 2,006, and a second draw on another 402 (both pass); the bank on 50 of 247 in its sign-off run and in two more draws (all pass). No run covered every window, and markers in the rules that the kit's stock blocks break too (16 at the top, 870,980 markers) are not judged (`runs/r13_top_density.rst`).
* The SRAMs' timing views are typical only, so paths that touch them are estimates (sign-off note), and their power is what their Liberty states.
* The congestion map (`make top-congestion-map`) routes the design again without the flow's repair, so its own report lists edges over that the flow's global route does not have; the flow's figures are the ones that count.
* Four mutants survived the sign-off command's last mutants check, which passes with them, and have been answered since without a new check: bank 27 (a line marked twice, which crowds the expiry queue) fails a new phase of the aging run, top 10 (the March data inverted) fails `make bench`'s check that every word holds zero after March C-, which the sign-off bench may not make, so it still survives there, and top 110 and bank 103 are proved to change no output of the bank's scheduler and pipeline (`make mutant-proofs`), bank 103 for resets of two cycles or more. `runs/r03_mutants.rst` gives each cause.
* The block clock feed balances in whole delay buffers; in r13 one coarse step on the trunk left the whole tree 50 ps later than r12 (the hierarchy's insertion is 455 ps against 600 ps). A variant that takes such a step back was tried and not taken (`runs/r13_top_density.rst`).

## Use

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the sign-off command's lock, design, bench, coverage and mutants checks at both levels; the bank from RTL through global placement, the floorplan and scan check and its bad case, the equivalence proof of the placed bank and its bad case, the scan shift through every chain and the SLVT share; the sign-off command's early checks at both levels; the four-state reset check on the RTL; the whole bench with the expiry sweep (`make bench`); and every own check on its bad input. A trial from a clean clone of `face5c3`, with an empty environment and HOME, passed all 16 steps in 1,219 s (20 minutes) on an otherwise idle machine (1,541 s for `fd3018a` with the top's sign-off running beside it). It prints a pass and fail count.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off command at each level to its own folder (`build/signoff/ctc_bank`, then `build/signoff/fernbird_ctc`, whose power and IR checks read the bank's run), then the own checks on the final netlists and layouts: flat timing and the clock across the hierarchy, the flat IR estimate, partition targets, the four-state reset check, the scan shift, the SLVT share and March C- on both levels' netlists together. It writes one line per step to `build/signoff/summary.txt`. `make signoff-record` runs both levels with `--record`, which writes `runs/signoff.csv`. `make handoff` writes the hand-off folder `build/handoff` from the final layouts and sign-off runs of both levels: GDS, LEF, a Liberty view for each corner (each from a session with that corner alone, from an SDC without input drivers), netlist, the sign-off's SPEF of each corner, each mode's SDC with its budgets resolved, and a manifest. `make integrator-trial` times the top from that folder alone and compares with the sign-off figures (`doc/integration.rst`, `runs/r15_handoff_trial.rst`).

Other targets: `make model` (the protocol models, about 10 minutes, outside CI), `make bench`, `make sim TEST=name` and `make throughput`, `make bank-final` and `make top-final` (each level to GDS), `make hier-checks`, `make bank-equivalence`, `make top-congestion-map` and `make readme-image`. In the r13 runs a bank run from RTL to its views took about 5 minutes on 8 threads, the top from its RTL to its views about 9, the bank's whole sign-off 40 minutes at 7 jobs and the top's 90 minutes at 12 jobs, most of it the DRC deck.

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
| `runs/` | Run table and records |
| `tools/` | Tool commands, synthesis script, versions |
