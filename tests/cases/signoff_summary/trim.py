#!/usr/bin/env python3
"""Writes this case from a make signoff run: python3 trim.py BUILD/signoff, from this folder."""

import json
import re
import sys
from pathlib import Path

run = Path(sys.argv[1])
here = Path(__file__).parent

for level in ("ctc_bank", "fernbird_ctc"):
    report = json.loads((run / level / "report.json").read_text())
    figures = ("power_mw", "die_area_um2", "placed_cells", "bench_lookups_per_cycle", "bench_slot_busy_pct",
               "bench_latency_cycles")
    kept = {"name": report["name"], "verdict": report["verdict"],
            "figures": {name: report["figures"][name] for name in figures if name in report["figures"]},
            "checks": {}}
    for check in ("slack", "ir"):
        items = [item for item in report["checks"][check]["items"]
                 if check == "ir" or item["name"].split("/")[0] in ("setup", "hold")]
        kept["checks"][check] = {"items": [{key: item[key] for key in ("name", "status", "text")} for item in items]}
    (here / level).mkdir(exist_ok=True)
    (here / level / "report.json").write_text(json.dumps(kept, indent=1) + "\n")

patterns = {
    "flat-timing": r"^flat_timing ",
    "hier-clock": r"^(level |top |g_bank|hier_clock )",
    "ir-flat": r"^(VDD|VSS) ",
    "partition-targets": r"^PASS (vt_share|utilization)",
    "march-netlist": r"^(PASS|FAIL) march",
}
(here / "steps").mkdir(exist_ok=True)
for step, pattern in patterns.items():
    lines = [line for line in (run / "steps" / f"{step}.log").read_text().splitlines(True) if re.match(pattern, line)]
    (here / "steps" / f"{step}.log").write_text("".join(lines))
(here / "summary.txt").write_text((run / "summary.txt").read_text())
