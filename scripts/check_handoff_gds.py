"""The top's GDS holds the bank's layout, once for each bank placed."""

import re
import sys

import klayout.db as db


def own_shapes(layout, cell):
    """Shapes of the cell itself, by GDS layer and datatype."""
    counts = {}
    for index in layout.layer_indexes():
        total = cell.shapes(index).size()
        if total:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = total
    return counts


def is_empty(layout, cell):
    return all(cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes())


def main(top_file, bank_file, bank_name, banks, empty_allowed):
    top = db.Layout()
    top.read(top_file)
    bank = db.Layout()
    bank.read(bank_file)
    failures = []

    merged = top.cell(bank_name)
    own = bank.cell(bank_name)
    if merged is None or own is None:
        print(f"FAIL cell {bank_name} is missing from {top_file if merged is None else bank_file}")
        return 1

    placed = sum(1 for _ in merged.each_parent_inst())
    print(f"{bank_name} is placed {placed} times")
    if placed != banks:
        failures.append(f"{placed} instances of {bank_name}, {banks} expected")

    # Wires, pins and cell placements of the bank itself
    merged_counts = own_shapes(top, merged)
    own_counts = own_shapes(bank, own)
    print(f"{bank_name} holds {sum(merged_counts.values())} shapes and {merged.child_instances()} cell instances "
          f"({sum(own_counts.values())} and {own.child_instances()} in its own GDS)")
    for layer in sorted(set(merged_counts) | set(own_counts)):
        if merged_counts.get(layer, 0) != own_counts.get(layer, 0):
            failures.append(f"layer {layer[0]}/{layer[1]}: {merged_counts.get(layer, 0)} shapes, "
                            f"{own_counts.get(layer, 0)} in the bank's GDS")
    if merged.child_instances() != own.child_instances():
        failures.append(f"{merged.child_instances()} cell instances, {own.child_instances()} in the bank's GDS")

    # Cells under the bank without layout, which only the SRAMs may be
    empty = sorted(top.cell(index).name for index in merged.called_cells() if is_empty(top, top.cell(index)))
    print(f"cells under {bank_name} without layout: {' '.join(empty) or 'none'}")
    for name in empty:
        if not re.fullmatch(empty_allowed, name):
            failures.append(f"cell {name} under {bank_name} has no layout")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS the bank's layout is merged" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: check_handoff_gds.py TOP_GDS BANK_GDS BANK_CELL BANKS EMPTY_ALLOWED")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]))
