#!/usr/bin/env python3
"""GDS of an ECO against its start, cell by cell: which layers changed, and that no layer below the
first metal did.

Each cell of either file is compared with the cell of its name in the other: its own shapes layer by
layer (by area, so that a shape cut differently still counts as the same), and its instances with
their placements. Instances of wiring cells (vias, whose shapes all lie on the first metal or
above) may differ. A layer numbered below the first metal's, or an instance of any other cell, that
differs fails. Prints one line a rule and exits 1 on any FAIL.
"""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db


def wiring_cells(layout, first_metal):
    """Names of the cells whose shapes, their children's included, all lie on the first metal or above."""
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer < first_metal]
    metal = [index for index in layout.layer_indexes() if layout.get_info(index).layer >= first_metal]
    found = set()
    for cell in layout.each_cell():
        has_base = any(not cell.begin_shapes_rec(index).at_end() for index in base)
        has_metal = any(not cell.begin_shapes_rec(index).at_end() for index in metal)
        if has_metal and not has_base:
            found.add(cell.name)
    return found


def instances(cell, layout, wiring):
    """Instances of the cell with their placements, as (others, wiring) counters."""
    found = (Counter(), Counter())
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        key = (name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))
        found[name in wiring][key] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--first-metal", type=int, default=19, help="GDS layer number of the first metal")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.eco):
        if not Path(path).is_file():
            print(f"FAIL {args.level} gds_read: no GDS {path}")
            sys.exit(1)
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, eco = layouts
    if start.dbu != eco.dbu or start.top_cell().name != eco.top_cell().name:
        print(f"FAIL {args.level} gds_read: top cells or units differ")
        sys.exit(1)

    start_cells = {cell.name: cell for cell in start.each_cell()}
    eco_cells = {cell.name: cell for cell in eco.each_cell()}
    results = []

    def rule(name, ok, detail):
        results.append(f"{'PASS' if ok else 'FAIL'} {args.level} {name}: {detail}")

    missing = sorted(set(start_cells) ^ set(eco_cells))
    rule("cells", not missing, f"{len(start_cells)} cells{', only in one file: ' + ', '.join(missing[:10]) if missing else ' in both'}")

    wiring = wiring_cells(start, args.first_metal) | wiring_cells(eco, args.first_metal)
    moved = []
    vias = Counter()
    changed = defaultdict(list)
    area = Counter()
    for name in sorted(set(start_cells) & set(eco_cells)):
        before, after = start_cells[name], eco_cells[name]
        others_before, wiring_before = instances(before, start, wiring)
        others_after, wiring_after = instances(after, eco, wiring)
        if others_before != others_after:
            moved.append(name)
        for key, count in (wiring_after - wiring_before).items():
            vias[(key[0], "added")] += count
        for key, count in (wiring_before - wiring_after).items():
            vias[(key[0], "removed")] += count
        layers = {(info.layer, info.datatype) for info in start.layer_infos()} | \
                 {(info.layer, info.datatype) for info in eco.layer_infos()}
        for layer, datatype in sorted(layers):
            index_before = start.find_layer(layer, datatype)
            index_after = eco.find_layer(layer, datatype)
            region_before = db.Region(before.shapes(index_before)) if index_before is not None else db.Region()
            region_after = db.Region(after.shapes(index_after)) if index_after is not None else db.Region()
            difference = region_before ^ region_after
            if not difference.is_empty():
                changed[(layer, datatype)].append(name)
                area[(layer, datatype)] += difference.area() * start.dbu * start.dbu
    rule("instances", not moved, f"placements of every instance but those of the {len(wiring)} wiring cells the same"
         if not moved else f"differ in {', '.join(moved[:10])}")
    base = sorted(key for key in changed if key[0] < args.first_metal)
    rule("base_layers", not base, "no layer below the first metal differs" if not base else
         "differ: " + ", ".join(f"{layer}/{datatype} in {', '.join(changed[(layer, datatype)][:5])}"
                                for layer, datatype in base))

    for (name, kind), count in sorted(vias.items()):
        print(f"{name}\t{kind}\t{count}")
    print("layer\tcells\tdiffering_um2")
    for key in sorted(changed):
        print(f"{key[0]}/{key[1]}\t{','.join(changed[key][:5])}\t{area[key]:.4f}")
    print("\n".join(results))
    sys.exit(1 if any(line.startswith("FAIL") for line in results) else 0)


if __name__ == "__main__":
    main()
