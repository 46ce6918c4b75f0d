# fernbird-ctc

fernbird-ctc is the connection cache of a DPU's stateful firewall, built in ASAP7 for 1.0 GHz. It takes TCP lookups from two packet pipelines, one per cycle on each, finds the connection context by a symmetric hash of the flow key, checks and updates the TCP windows and state in place, and returns a tagged verdict. Misses go to the flow-table engine, which returns contexts as fills. The design is six hardened bank partitions (`ctc_bank`, 512 contexts in six SRAMs each) in two rows about a spine that holds the top level's shared logic (`fernbird_ctc`).

![Bank partition after placement](doc/images/ctc_bank.png)

The block is **not signed off**. The table gives each target against the latest measured figure and the run behind it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | bank placed WNS +38 ps, before the clock tree | r01, `095e1e9` |
| Hold at FF | 0 ps | not run yet | |
| Clock skew through the hierarchy | 100 ps | not run yet | |
| Clock insertion delay | 600 ps | not run yet | |
| SLVT share of cells | at most 35% | bank 5.6% after placement | r01, `095e1e9` |
| Partition utilization | 56% | bank 56.5% | r01, `095e1e9` |
| Top channels | at most 10 um | 8 um in the floorplan | |
| Static IR drop at 1.25 times virus power | 3% per rail | not run yet | |
| Scan chains | at most 300 flops | bank 32 chains, longest 238 | r01, `095e1e9` |
| Lookups per cycle (power virus) | at least 1.98 | not measured yet | |
| Lookup-to-verdict latency | at most 16 cycles | not measured yet | |
| March C- on the final netlist | pass | not run yet | |

## Status

Work is at the trial netlist. The RTL, the reference model and testbench, the constraints for every mode, the bank's flow through placement and the top's floorplans exist. `runs/index.rst` lists every run that decided something.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design and bench checks with mutants at both levels, the bank from RTL through global placement with its own floorplan and scan check, the equivalence check of that netlist against the RTL, and the sign-off command's early checks at both levels. Other targets: `make model` (the protocol models, outside CI), `make sim TEST=name` (one testbench run), `make bank-place`, `make top-place`.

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
