"""The bank's GDS as the top's merge reads it, with the kit's cells left to the kit."""

import argparse
import sys

import klayout.db as db


def cell_names(files):
    names = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        names.update(cell.name for cell in layout.each_cell())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's own GDS")
    parser.add_argument("--cell", required=True, help="the bank's cell name")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's GDS files that the top's merge reads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.bank)
    bank = layout.cell(args.cell)
    if bank is None or [cell.name for cell in layout.top_cells()] != [args.cell]:
        sys.exit(f"{args.bank} does not hold {args.cell} as its only top cell")
    kit = cell_names(args.kit)

    # The kit's cells stay as empty structures, so that the instances keep their names and the
    # kit's GDS alone gives their shapes. The merge adds a file's cell to the one of the same name.
    emptied = []
    renamed = []
    defined = []
    for index in bank.called_cells():
        cell = layout.cell(index)
        if cell.name in kit:
            cell.clear()
            emptied.append(cell.name)

        # The DEF reader names each via VIA_ and its DEF name, and the top's DEF makes vias of the
        # same names (VIA_VIA12 and others), which the merge would add together. The bank's vias
        # take the bank's name in front.
        elif cell.name.startswith("VIA_"):
            renamed.append(cell.name)
            cell.name = f"{args.cell}_{cell.name}"

        # The SRAMs have no layout in the kit, and the bank's GDS only refers to them. Written as
        # empty structures here, they are defined once in the top's GDS too.
        elif cell.is_ghost_cell():
            cell.ghost_cell = False
            defined.append(cell.name)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    print(f"{len(emptied)} kit cells left empty, {len(renamed)} vias renamed {args.cell}_VIA_*, "
          f"empty structures for {' '.join(sorted(defined)) or 'no cell'}")


if __name__ == "__main__":
    main()
