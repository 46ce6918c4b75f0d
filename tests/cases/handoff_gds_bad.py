"""Bad copies of the top's GDS, on each of which the hand-off GDS check must fail."""

import struct
import sys

import klayout.db as db


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def twice_defined(top_file, name, out_file):
    """The cell defined a second time, as an empty structure at the end of the library."""
    with open(top_file, "rb") as source:
        data = source.read()

    # The library ends with ENDLIB, which a writer may follow with zeros only
    end = data.rfind(b"\x00\x04\x04\x00")
    if end < 0 or data[end + 4:].strip(b"\x00"):
        sys.exit(f"{top_file} does not end with ENDLIB")
    encoded = name.encode()
    if len(encoded) % 2:
        encoded += b"\x00"
    structure = record(0x05, 0x02, bytes(24)) + record(0x06, 0x06, encoded) + record(0x07, 0x00)
    with open(out_file, "wb") as out:
        out.write(data[:end] + structure + data[end:])


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: handoff_gds_bad.py empty-bank|doubled-cells|twice-defined|undefined-cell TOP_GDS BANK_GDS CELL OUT_GDS\n"
                 "CELL is the bank cell, or the cell to define twice or leave undefined")
    case, top_file, bank_file, cell_name, out_file = sys.argv[1:]

    if case == "twice-defined":
        twice_defined(top_file, cell_name, out_file)
        return

    top = db.Layout()
    top.read(top_file)
    if case == "empty-bank":
        top.cell(cell_name).clear_shapes()

    # The writer leaves out a ghost cell's structure and keeps the references to it
    elif case == "undefined-cell":
        top.cell(cell_name).ghost_cell = True

    # Each leaf cell that the bank's GDS shares with the top's gets the bank's shapes as well, as
    # the merge left the standard cells when it read the bank's GDS whole
    elif case == "doubled-cells":
        bank = db.Layout()
        bank.read(bank_file)
        doubled = 0
        for cell in bank.each_cell():
            target = top.cell(cell.name)
            if target is not None and cell.child_instances() == 0 and not cell.is_empty():
                target.copy_shapes(cell)
                doubled += 1
        print(f"{doubled} cells doubled")
    else:
        sys.exit(f"unknown case {case}")
    top.write(out_file)


if __name__ == "__main__":
    main()
