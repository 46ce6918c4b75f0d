# fernbird-ctc

fernbird-ctc is the connection cache of a DPU's stateful firewall, built in ASAP7 for 1.0 GHz. It takes TCP lookups from two packet pipelines, one per cycle on each, finds the connection context by a symmetric hash of the flow key, checks and updates the TCP windows and state in place, and returns a tagged verdict. Misses go to the flow-table engine, which returns contexts as fills. The design is six hardened bank partitions (`ctc_bank`, 512 contexts in six SRAMs each) in two rows about a spine that holds the top level's shared logic (`fernbird_ctc`).

![Routed bank partition, drawn by make readme-image](doc/images/ctc_bank.png)

The block is **not signed off**: no level has given SIGNOFF PASS yet, and `signoff/pending` lists every open item. The table gives each target against the latest measured figure and the run behind it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | 0 ps | bank +50.2 ps, top +27.0 ps (sign-off); flat +19.6 ps | r04g, r05e, r06 |
| Hold at FF | 0 ps | bank +5.3 ps, top +10.1 ps (sign-off); flat +5.3 ps | r04g, r05e, r06 |
| Clock skew through the hierarchy | 100 ps | 81 ps at SS | r06 |
| Clock insertion delay | 600 ps | 561 ps at SS (latest sink 601 ps on late arrival alone) | r06 |
| SLVT share of cells | at most 35% | bank 3.0%, top 12.2%, flat 5.2% | r06 |
| Partition utilization | 56% | 56.5% placed, 58.2% routed (open) | r01, r04g |
| Top channels | at most 10 um | 7.98 to 8.03 um | r06 |
| Static IR at 1.25 times virus power | 3% per rail (bank 0.8%, top 1.6% at virus power) | bank 0.26%; top 0.85%, but with the banks drawing no power in its analysis, so not valid (open) | r04g, r05e, r06 |
| Scan chains | at most 300 flops | bank 32 chains of 238, top 55 of 208 and one of 90 | r04g, r05e |
| Lookups per cycle, power virus | at least 1.98 | 2.000 spread evenly over the banks; 1.954 with a random bank per lookup (open) | r02 |
| Bank slots busy, power virus | at least 50% | 79.2% | r02 |
| Lookup-to-verdict latency | at most 16 cycles | 14 | bench `+test=latency` |
| March C- on the final netlist | pass | passes on the RTL; the netlist runs failed on RTL assertions that fired from the random start state, since fixed and not yet rerun | r04g, r05e |
| DRC and LVS | clean | bank DRC and LVS pass; top LVS passes, DRC not finished | r04g, r05e |

## Status

Both levels are routed at full size with six banks (the count came from the first synthesis and placement, `runs/r01_first_placement.rst`), and each has had one whole run of the sign-off command. The bank passes every layout and timing check; the top passes slack, clocks, electrical, routing, LVS, power and IR. Open items, each with its figure and cause in `signoff/pending`: throughput with a random bank per lookup, the `ft_out` record rate in an expiry sweep, the routed bank's utilization, the flat IR estimate, the stitched bank's `scan_out` in the four-state reset check, and the netlist simulations and DRC at the top. RTL freeze has not been declared.

## Use

The test command, which CI runs on every landing:

    make ci

It runs, side by side, the sign-off command's lock, design, bench and mutants checks at both levels; the bank from RTL through global placement with the equivalence check of that netlist against the RTL, the floorplan and scan check and its bad case, the scan shift through every chain and the SLVT share; the sign-off command's early checks at both levels; the four-state reset check on the RTL; and every own check on its bad input. On this machine a clean checkout took 14 minutes (commit `2ad9854`: 14 passed, 0 failed). It prints a pass and fail count.

Other targets: `make model` (the protocol models, about 10 minutes, outside CI), `make bench` and `make sim TEST=name`, `make bank-final` and `make bank-views` (the bank to GDS and its LEF and Liberty views), `make top-final` (the top to GDS), `make hier-checks` (flat timing, clock, IR and partition targets across the hierarchy), `make readme-image`. `make signoff`, which is to rebuild every level from a clean checkout and run the command and the own checks, is not written yet.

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
