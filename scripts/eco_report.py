#!/usr/bin/env python3
"""Report of a metal-only ECO: its layout against its start, both as DEF.

Fails when a cell, port, pin shape, row, blockage or supply wire differs, when a net is rerouted
whose pins the ECO did not change, or when a row of the connections file is not in the layout.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from def_nets import Design

HEADERS = ("DIEAREA", "ROW", "TRACKS", "GCELLGRID")


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the release's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--patch", required=True, help="the connections file that the ECO applied")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = Design(args.start)
    eco = Design(args.eco)
    lines = [f"start {args.start}", f"eco   {args.eco}", f"patch {args.patch}", ""]
    results = []

    def rule(name, ok, detail):
        results.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    # Cells
    start_cells = start.entries("COMPONENTS")
    eco_cells = eco.entries("COMPONENTS")
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    resized = sorted(name for name in set(start_cells) & set(eco_cells)
                     if start_cells[name].split()[1] != eco_cells[name].split()[1])
    moved = sorted(name for name in set(start_cells) & set(eco_cells)
                   if name not in resized and start_cells[name] != eco_cells[name])
    changed = added + removed + resized + moved
    rule("cells", not changed,
         f"{len(start_cells)} in the start, {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
         f"{len(moved)} moved or changed{': ' + ', '.join(changed[:10]) if changed else ''}")

    # Outline, rows, ports, blockages and supplies
    for keyword in HEADERS:
        rule(f"header_{keyword.lower()}", start.header(keyword) == eco.header(keyword),
             f"{len(start.header(keyword))} {keyword} lines")
    for section in ("PINS", "BLOCKAGES", "SPECIALNETS", "VIAS"):
        same = start.section(section) == eco.section(section)
        count = len(re.findall(r"^\s*- ", start.section(section), re.M))
        rule(f"section_{section.lower()}", same, f"{count} entries, "
             f"{'the same' if same else 'not the same'}")

    # Nets: connections and wires
    start_nets = start.nets()
    eco_nets = eco.nets()
    reconnected = sorted(name for name in set(start_nets) | set(eco_nets)
                         if name not in start_nets or name not in eco_nets
                         or start_nets[name].pins != eco_nets[name].pins)
    rerouted = sorted(name for name in set(start_nets) & set(eco_nets)
                      if start_nets[name].shapes != eco_nets[name].shapes)
    new_routed = sorted(name for name in set(eco_nets) - set(start_nets) if eco_nets[name].shapes)
    held_moved = sorted(set(rerouted) - set(reconnected))
    rule("held_nets", not held_moved,
         f"{len(start_nets) - len(set(reconnected) & set(start_nets))} nets keep their pins, "
         f"{len(held_moved)} of them rerouted{': ' + ', '.join(held_moved[:10]) if held_moved else ''}")
    unrouted = sorted(name for name in reconnected if name in eco_nets and len(eco_nets[name].pins) > 1
                      and not eco_nets[name].shapes)
    rule("changed_nets_routed", not unrouted,
         f"{len(reconnected)} nets with changed pins, {len(unrouted)} of two pins or more left without "
         f"wire{': ' + ', '.join(unrouted[:10]) if unrouted else ''}")

    # The patch applied in order to the start's pins gives the layout's
    def pin_nets(nets):
        found = {}
        for name, net in nets.items():
            for pin in net.pins:
                found[(unescape(pin[0]), pin[1])] = unescape(name)
        return found

    expected = pin_nets(start_nets)
    touched = set()
    rows = [row for row in Path(args.patch).read_text().splitlines()[1:] if row.strip()]
    for row in rows:
        action, instance, pin, net = (row.split("\t") + [""] * 4)[:4]
        key = (unescape(instance), pin)
        expected[key] = unescape(net) if action == "connect" else None
        touched.add(key)
    present = pin_nets(eco_nets)
    missing = [f"{instance}/{pin} on {present.get((instance, pin))}, not {expected[(instance, pin)]}"
               for instance, pin in sorted(touched) if present.get((instance, pin)) != expected[(instance, pin)]]
    rule("patch_rows", not missing,
         f"{len(rows)} rows on {len(touched)} pins{': ' + '; '.join(missing[:10]) if missing else ', all as the layout has them'}")

    # Wire length per layer
    before = Counter()
    after = Counter()
    for net in start_nets.values():
        before.update(net.length)
    for net in eco_nets.values():
        after.update(net.length)
    dbu = start.dbu
    lines.append("layer\tstart_um\teco_um\tchange_um")
    for layer in sorted(set(before) | set(after)):
        lines.append(f"{layer}\t{before[layer] / dbu:.3f}\t{after[layer] / dbu:.3f}\t"
                     f"{(after[layer] - before[layer]) / dbu:+.3f}")
    lines.append(f"total\t{sum(before.values()) / dbu:.3f}\t{sum(after.values()) / dbu:.3f}\t"
                 f"{(sum(after.values()) - sum(before.values())) / dbu:+.3f}")
    lines.append("")
    lines.append(f"cells changed: {len(changed)}")
    lines.append(f"nets with changed pins: {len(reconnected)} ({len(set(reconnected) - set(start_nets))} new)")
    lines.append(f"nets rerouted: {len(rerouted) + len(new_routed)} ({len(new_routed)} new)")
    net_rows = ["net\tpins_start\tpins_eco\tstart_um\teco_um"]
    for name in sorted(set(rerouted) | set(new_routed) | set(reconnected)):
        old = start_nets.get(name)
        new = eco_nets.get(name)
        net_rows.append(f"{name}\t{len(old.pins) if old else '-'}\t{len(new.pins) if new else '-'}\t"
                     f"{sum(old.length.values()) / dbu if old else 0:.3f}\t"
                     f"{sum(new.length.values()) / dbu if new else 0:.3f}")
    Path(args.report).write_text("\n".join(lines + net_rows + [""] + results) + "\n")
    print("\n".join(lines + results))
    sys.exit(1 if any(line.startswith("FAIL") for line in results) else 0)


if __name__ == "__main__":
    main()
