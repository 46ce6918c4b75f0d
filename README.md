# fernbird-ctc

fernbird-ctc is the connection cache of a DPU's stateful firewall, built in ASAP7 for 1.0 GHz. It takes TCP lookups from two packet pipelines, one per cycle on each, finds the connection context by a symmetric hash of the flow key, checks and updates the TCP windows and state in place, and returns a tagged verdict. Misses go to the flow-table engine, which returns contexts as fills. The design is six hardened bank partitions (`ctc_bank`, 512 contexts in six SRAMs each) in two rows about a spine that holds the top level's shared logic (`fernbird_ctc`).

![Routed bank partition, drawn by make readme-image](doc/images/ctc_bank.png)

![Routed top level with its six banks (r10), drawn by make top-routed-image](doc/images/fernbird_ctc.png)

The block is **not signed off**. The bank partition `ctc_bank` gave SIGNOFF PASS; the top level has not, and `signoff/pending` lists every open item with its figure and cause. The table gives each target against the latest measured figure and the run behind it (records in `runs/`, listed in `runs/index.rst`). The bank's figures come from its layout r08c (commit `18c6000`, unchanged since) and its whole sign-off run, which gave SIGNOFF PASS; the top's from its layout r10 (commit `efdc2ff`) and its sign-off run at that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | 0 ps | bank +67.2 ps, top +29.7 ps (sign-off, every mode); flat +32.2 ps | r08c, r10, `make hier-checks` |
| Hold at FF | 0 ps | bank +3.8 ps, top +9.3 ps (sign-off, every mode); flat +6.1 ps | r08c, r10, `make hier-checks` |
| Clock skew through the hierarchy | 100 ps | 69.8 ps at SS over 63,945 sinks (flat) | r10, `make hier-checks` |
| Clock insertion delay | 600 ps | 537 ps at SS, latest sink 577 ps on late arrival (flat); bank alone 207 ps | r10, r08c |
| SLVT share of cells | at most 35% | bank 2.9%, top 11.7%, flat 5.2% | r08c, r10, `make partition-targets` |
| Partition utilization | 56% | bank 55.0% routed in 187.704 x 125.28 um | r08c sign-off, `make partition-targets` |
| Top channels | at most 10 um | 7.99 um | r10, `make partition-targets` |
| Static IR at 1.25 times virus power | 3% per rail (bank 0.8%, top 1.6% at virus power) | bank 0.28%, top 1.34% at virus power (sign-off, the banks at their own runs' 38.3 mW each); flat 2.03% at 1.25 times | r08c, r10, `make ir-flat`, `runs/r10_top_ir.rst` |
| Scan chains | at most 300 flops | bank 32 chains of at most 267, top 55 of at most 231 and one of 90; every chain shifts in the four-state simulator | r08c, r10, `make scan-shift` |
| Lookups per cycle, power virus | at least 1.98 | 2.000 spread evenly over the banks, 1.994 with a random bank per lookup | sign-off bench, r07 |
| Lookups per cycle, every line expiring | 1.875 (specification) | 1.949 | `make bench`, r07 |
| Bank slots busy, power virus | at least 50% | 79.2% | sign-off bench |
| Lookup-to-verdict latency | at most 16 cycles | 14 | bench `+test=latency` |
| Netlist simulation (both levels) | pass | bank and top pass from three random starts and from all ones | sign-off gatesim |
| March C- on the final netlists of both levels together | pass | passes clean and with faults at macros 15 and 28, on the r10 top and r08c bank netlists | `make march-netlist` |
| Line and branch coverage | at least 90% | bank 100% and 100%, top 99.7% and 98.9%; mutants 29 of 30 and 19 of 20 at both levels | sign-off coverage and mutants |
| DRC and LVS | clean | bank DRC (0 beyond the stock classes) and LVS pass; top LVS passes, top DRC not run on the final layout (open) | r08c, r10, `runs/r11_top_drc.rst` |

## Status

RTL freeze is declared at commit `2be5ab2`, which holds the last RTL change (the east buffer of 7 and the input queue of 12, `runs/r07_queue_depths.rst`). Later RTL changes need a reason from a report, a review or a failing test.

Both levels are routed at full size with six banks (the count came from the first synthesis and placement, `runs/r01_first_placement.rst`), the bank has had a whole run of the sign-off command on its final layout, and the top a run of every check but DRC. The bank gave SIGNOFF PASS on 27 checks (commit `1494d7b` recorded its figures in `runs/signoff.csv`). The top's last run took every check but DRC and passed all 28 of them, the banks' levels, slack, electrical, power and IR included (commit `efdc2ff` layout, figures recorded in `runs/signoff.csv`). Open, each in `signoff/pending` with its figure and cause:

* the top's DRC has not been run by the sign-off command on its final layout; the deck found nothing beyond the kit's stock classes on every window of the earlier layout (`runs/r11_top_drc.rst`);
* the top's global route leaves 42 edges over the derated capacity, none short of the real tracks, and detailed routing closes clean (`runs/r09_top_rebuild.rst`, `runs/r10_top_ir.rst`);
* `scan_out` is unknown after reset in the four-state check on both levels' final netlists, since the chains end on flops without reset; every control output is known;
* the bank's clock insertion is 207 ps against the plan's 200 ps share, inside the hierarchy's 600 ps;
* the own equivalence proof of the placed bank against its RTL does not decide since the input queue grew to 12, and is out of CI; the sign-off command's equiv and rtl checks pass at both levels.

## Use

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the sign-off command's lock, design, bench, coverage and mutants checks at both levels; the bank from RTL through global placement, the floorplan and scan check and its bad case, the scan shift through every chain and the SLVT share; the sign-off command's early checks at both levels; the four-state reset check on the RTL; the whole bench with the expiry sweep (`make bench`); and every own check on its bad input. A clean checkout of commit `2e668aa` took 18 minutes on this machine (14 passed, 0 failed). It prints a pass and fail count.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off command at each level to its own folder (`build/signoff/ctc_bank`, then `build/signoff/fernbird_ctc`, whose power and IR checks read the bank's run), then the own checks on the final netlists and layouts: flat timing and the clock across the hierarchy, the flat IR estimate, partition targets, the four-state reset check, the scan shift, the SLVT share and March C- on both levels' netlists together. It writes one line per step to `build/signoff/summary.txt`. `make signoff-record` runs both levels with `--record`, which writes `runs/signoff.csv`. `make handoff` writes the hand-off views of both levels: GDS, LEF, a Liberty view for each corner (each from a session with that corner alone, from an SDC without input drivers), netlist, SPEF and SDC, in `build/ctc_bank/views` and `build/fernbird_ctc/views`.

Other targets: `make model` (the protocol models, about 10 minutes, outside CI), `make bench`, `make sim TEST=name` and `make throughput`, `make bank-final` and `make top-final` (each level to GDS), `make hier-checks`, `make top-congestion-map` and `make readme-image`. A bank run from RTL to its views takes about 12 minutes on 8 threads, and the top about 7.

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
