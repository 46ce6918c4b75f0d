"""The top's GDS holds the bank's layout once for each bank placed, and every cell once."""

import argparse
import collections
import re
import struct
import sys

import klayout.db as db


def read(name):
    layout = db.Layout()
    layout.read(name)
    return layout


def structure_names(name):
    """How often the file defines each structure, read record by record."""
    with open(name, "rb") as source:
        data = source.read()
    names = collections.Counter()
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if kind == 0x04:
            return names
        if length < 4:
            raise RuntimeError(f"a record of {length} bytes at byte {position}")
        if kind == 0x06:
            names[data[position + 4:position + length].rstrip(b"\0").decode()] += 1
        position += length
    raise RuntimeError("no ENDLIB record")


def shapes_by_layer(layout, cell):
    """Shapes of the cell itself, sorted, for each GDS layer and datatype."""
    shapes = {}
    for index in layout.layer_indexes():
        found = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    return shapes


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def compare(name, layout, cell, reference_layout, reference, source):
    """One failure line for a cell whose shapes or instances differ from the reference's."""
    found = shapes_by_layer(layout, cell)
    expected = shapes_by_layer(reference_layout, reference)
    layers = [f"{layer}/{datatype}" for layer, datatype in sorted(set(found) | set(expected))
              if found.get((layer, datatype)) != expected.get((layer, datatype))]
    problems = []
    if layers:
        have = sum(len(shapes) for shapes in found.values())
        want = sum(len(shapes) for shapes in expected.values())
        problems.append(f"{have} shapes against {want} in {source}, differing on layers {' '.join(layers)}")
    if cell.child_instances() != reference.child_instances():
        problems.append(f"{cell.child_instances()} cell instances against {reference.child_instances()} in {source}")
    return [f"{name}: {', '.join(problems)}"] if problems else []


def placements(layout, cell):
    """Placements of a cell in the whole hierarchy, array members counted one by one."""
    if cell.is_top():
        return 1
    total = 0
    for parent in cell.each_parent_inst():
        total += parent.inst().size() * placements(layout, layout.cell(parent.parent_cell_index()))
    return total


def is_empty(layout, cell):
    return all(cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes())


def report(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS every cell is defined once, the bank's as in its GDS and the standard cells as in the kit's"
          if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's GDS")
    parser.add_argument("--bank", required=True, help="the bank's own GDS")
    parser.add_argument("--bank-cell", required=True)
    parser.add_argument("--banks", type=int, required=True, help="bank placements expected")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's standard-cell GDS files")
    parser.add_argument("--srams", required=True, help="pattern of the SRAM cells, which have no layout")
    args = parser.parse_args()
    bank_name = args.bank_cell

    # KLayout takes a second, empty definition of a cell without a word, so the structures are
    # counted in the file itself.
    try:
        defined = structure_names(args.top)
    except (RuntimeError, struct.error) as error:
        return report([f"{args.top} cannot be read: {error}"])
    twice = sorted(name for name, count in defined.items() if count > 1)
    print(f"{len(defined)} structures, {len(twice)} defined more than once")
    failures = [f"structure {name} is defined {defined[name]} times" for name in twice]

    layouts = {}
    for name in [args.top, args.bank] + args.kit:
        try:
            layouts[name] = read(name)
        except RuntimeError as error:
            return report(failures + [f"{name} cannot be read: {error}"])
    top = layouts[args.top]
    bank_layout = layouts[args.bank]
    undefined = sorted(cell.name for cell in top.each_cell() if cell.name not in defined)
    print(f"cells referred to but never defined: {' '.join(undefined) or 'none'}")
    failures += [f"cell {name} is referred to but never defined" for name in undefined]

    kit = {}
    for name in args.kit:
        for cell in layouts[name].each_cell():
            kit[cell.name] = (layouts[name], cell)
    for name, layout in layouts.items():
        if layout.dbu != top.dbu:
            failures.append(f"{name} has a database unit of {layout.dbu} um, the top's {top.dbu} um")

    # The bank
    merged = top.cell(bank_name)
    own = bank_layout.cell(bank_name)
    if merged is None or own is None:
        return report(failures + [f"cell {bank_name} is missing from {args.top if merged is None else args.bank}"])
    placed = placements(top, merged)
    print(f"{bank_name} is placed {placed} times")
    if placed != args.banks:
        failures.append(f"{placed} placements of {bank_name}, {args.banks} expected")
    print(f"{bank_name} holds {shape_count(top, merged)} shapes and {merged.child_instances()} cell instances "
          f"({shape_count(bank_layout, own)} and {own.child_instances()} in its own GDS)")
    failures += compare(bank_name, top, merged, bank_layout, own, "the bank's GDS")

    # Standard cells, at every level
    standard = [cell for cell in top.each_cell() if cell.name in kit]
    differing = [line for cell in standard for line in compare(cell.name, top, cell, *kit[cell.name], "the kit's GDS")]
    print(f"{len(standard)} standard cells compared with the kit's GDS, {len(differing)} differ")
    failures += differing

    # Leaf cells outside the kit, the top's own vias among them, which no file covers. Some of the
    # kit's own cells draw a shape twice, so they are held to the kit's GDS alone.
    leaves = [cell for cell in top.each_cell() if cell.child_instances() == 0 and cell.name not in kit]
    repeated = [cell.name for cell in leaves
                if any(len(set(shapes)) != len(shapes) for shapes in shapes_by_layer(top, cell).values())]
    print(f"{len(leaves)} leaf cells outside the kit, {len(repeated)} holding a shape twice")
    failures += [f"{name} holds a shape twice" for name in repeated]

    # The bank's other cells (its vias and SRAMs), found under their own name or, for the vias
    # that the merge renames, under the bank's name in front
    under_bank = {top.cell(index).name for index in merged.called_cells()}
    matched = set()
    srams = []
    for index in own.called_cells():
        cell = bank_layout.cell(index)
        if cell.name in kit:
            continue
        name = next((candidate for candidate in (cell.name, f"{bank_name}_{cell.name}") if candidate in under_bank), None)
        if name is None:
            failures.append(f"cell {cell.name} of the bank's GDS is missing under {bank_name}")
            continue
        matched.add(name)
        failures += compare(name, top, top.cell(name), bank_layout, cell, "the bank's GDS")
        if re.fullmatch(args.srams, cell.name):
            srams.append((cell.name, placements(top, top.cell(name)), placements(bank_layout, cell)))
    for name in sorted(under_bank - matched - set(kit)):
        failures.append(f"cell {name} under {bank_name} is not in the bank's GDS")

    # SRAMs, which have no layout in the kit
    for name, count, per_bank in sorted(srams):
        print(f"{name} is placed {count} times ({per_bank} in the bank's GDS)")
        if count != per_bank * args.banks:
            failures.append(f"{count} placements of {name}, {per_bank * args.banks} expected")
    if not srams:
        failures.append(f"no SRAM cell ({args.srams}) under {bank_name}")
    empty = sorted(cell.name for cell in top.each_cell() if is_empty(top, cell))
    print(f"cells without layout: {' '.join(empty) or 'none'}")
    for name in empty:
        if not re.fullmatch(args.srams, name):
            failures.append(f"cell {name} has no layout")

    return report(failures)


if __name__ == "__main__":
    sys.exit(main())
