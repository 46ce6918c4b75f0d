#!/usr/bin/env python3
"""Spare-cell census of a placed or routed level, from its DEF.

Counts the spares by kind and how many are still free, and measures how far any placed logic
cell (a standard cell outside the clock tree, taps and fill) lies from the nearest spare of each
kind, and how far each pipeline stage's registers lie from the XOR and XNOR cells that a wide
compare needs. Prints one PASS or FAIL line a rule and exits 1 on any FAIL.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERx|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (name, master, x, y in um) and, per instance, its pins' nets."""
    text = Path(path).read_text(errors="replace")
    units = UNITS.search(text)
    if not units:
        sys.exit(f"FAIL read: no UNITS in {path}")
    dbu = int(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL read: no COMPONENTS in {path}")
    components = []
    for line in section.group(1).split(";"):
        line = " ".join(line.split())
        if not line:
            continue
        match = COMPONENT.match(line)
        if not match:
            if line.startswith("-") and "UNPLACED" not in line:
                sys.exit(f"FAIL read: cannot parse component '{line[:120]}'")
            continue
        name, master, _, x, y = match.groups()
        components.append((unescape(name), master, int(x) / dbu, int(y) / dbu))

    pins = defaultdict(dict)
    clock_cells = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"FAIL read: no NETS in {path}")
    for entry in nets.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = entry.split("+", 1)[0]
        fields = head.split()
        if len(fields) < 2:
            continue
        net = unescape(fields[1])
        clock = re.search(r"\+\s+USE\s+CLOCK\b", entry) is not None
        for inst, pin in PIN.findall(head):
            if inst != "PIN":
                pins[unescape(inst)][pin] = net
                if clock and pin in ("Y", "GCLK"):
                    clock_cells.add(unescape(inst))
    return components, pins, clock_cells


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def nearest(points, targets, rank=1):
    """Largest, over points, of the Manhattan distance to the rank-th nearest target."""
    if len(targets) < rank:
        return math.inf
    worst = 0.0
    for x, y in points:
        distances = sorted(abs(x - tx) + abs(y - ty) for tx, ty in targets)
        worst = max(worst, distances[rank - 1])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--kinds", required=True, help="kinds that every level must hold, comma-separated")
    parser.add_argument("--share", required=True, help="LOW,HIGH percent of spares over logic cells")
    parser.add_argument("--reach", type=float, required=True, help="um from any cell to a spare of each kind")
    parser.add_argument("--compare", default="xor2+xnor2:32", help="KINDS:COUNT for a wide compare")
    parser.add_argument("--compare-reach", type=float, required=True, help="um to the COUNT-th nearest")
    parser.add_argument("--stages", required=True,
                        help="register name prefixes of the pipeline stages, comma-separated")
    parser.add_argument("--free", type=float, default=100.0, help="least percent of each kind still free")
    parser.add_argument("--report", help="census table written here")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"FAIL read: no DEF {args.def_file}")
    components, pins, clock_cells = read_def(args.def_file)

    logic = []
    registers = []
    spares = defaultdict(list)
    clusters = set()
    for name, master, x, y in components:
        if not STANDARD_CELL.search(master) or PHYSICAL.match(master) or name in clock_cells:
            continue
        spare = SPARE.match(name)
        if spare:
            cluster, kind, _ = spare.groups()
            clusters.add(cluster)
            spares[kind].append((name, x, y))
        else:
            logic.append((x, y))
            if re.match(r"^(SDF|DFF)", master):
                registers.append((name, x, y))
    if not logic:
        sys.exit(f"FAIL read: no placed standard cells in {args.def_file}")

    # A spare is free while its output drives nothing and every input stays on its cluster's ties
    def is_free(name):
        cluster = SPARE.match(name).group(1)
        tie_prefix = f"spare_{cluster}_tielo_"
        for pin, net in pins.get(name, {}).items():
            if pin in ("CLK", "SE", "SI", "QN", "VDD", "VSS"):
                continue
            if not net.startswith(tie_prefix):
                return False
        return True

    # Cells closer than half a micron are one point, which keeps the search short
    points = sorted({(round(x * 2) / 2, round(y * 2) / 2) for x, y in logic})

    results = []

    def rule(name, ok, detail):
        results.append(f"{'PASS' if ok else 'FAIL'} {args.level} {name}: {detail}")

    gates = {kind: cells for kind, cells in spares.items() if kind != "tie"}
    spare_count = sum(len(cells) for cells in gates.values())
    share = 100.0 * spare_count / len(logic)
    low, high = (float(value) for value in args.share.split(","))
    rule("spare_share", low <= share <= high,
         f"{spare_count} spare gates and flops in {len(clusters)} clusters, {share:.2f}% of "
         f"{len(logic)} logic cells (plan {low:g} to {high:g}%)")

    table = ["kind\tcount\tfree\treach_um"]
    for kind in args.kinds.split(","):
        cells = gates.get(kind, [])
        free = sum(1 for name, _, _ in cells if is_free(name))
        reach = nearest(points, [(x, y) for _, x, y in cells])
        table.append(f"{kind}\t{len(cells)}\t{free}\t{reach:.1f}")
        rule(f"reach_{kind}", reach <= args.reach,
             f"{len(cells)} spares, any cell within {reach:.1f} um of one (limit {args.reach:g})")
        free_pct = 100.0 * free / len(cells) if cells else 0.0
        rule(f"free_{kind}", bool(cells) and free_pct >= args.free,
             f"{free} of {len(cells)} free, {free_pct:.0f}% (least {args.free:g}%)")
    unknown = sorted(set(gates) - set(args.kinds.split(",")))
    rule("kinds", not unknown, f"kinds outside the plan: {', '.join(unknown) or 'none'}")

    # A stage's place is the median of its registers
    compare_kinds, count = args.compare.split(":")
    count = int(count)
    targets = [(x, y) for kind in compare_kinds.split("+") for _, x, y in gates.get(kind, [])]
    for stage in args.stages.split(","):
        members = [(x, y) for name, x, y in registers if name.startswith(stage)]
        if not members:
            rule(f"compare_{stage}", False, "no register of this stage")
            continue
        xs = sorted(x for x, _ in members)
        ys = sorted(y for _, y in members)
        place = (xs[len(xs) // 2], ys[len(ys) // 2])
        reach = nearest([place], targets, count)
        rule(f"compare_{stage}", reach <= args.compare_reach,
             f"{len(members)} registers about ({place[0]:.0f}, {place[1]:.0f}) um: the {ordinal(count)} "
             f"nearest {compare_kinds.replace('+', ' or ')} spare is {reach:.1f} um away "
             f"(limit {args.compare_reach:g})")

    if args.report:
        Path(args.report).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print("\n".join(results))
    sys.exit(1 if any(line.startswith("FAIL") for line in results) else 0)


if __name__ == "__main__":
    main()
