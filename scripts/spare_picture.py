#!/usr/bin/env python3
"""Picture of a level's spare clusters, drawn from its DEF.

Draws the die, the macros (SRAMs or banks), the placed standard cells as a light background,
each spare cluster's cells in red and the revision ties in blue, and writes a PNG.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_\d+_")
REVISION = re.compile(r"g_revision")


def read_def(path, sizes):
    """Die box, and (name, master, x, y, w, h) of every placed component, in microns."""
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                fields = pending.split()
                pending = ""
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(fields))
                if not match or len(fields) < 3:
                    continue
                name, master = fields[1], fields[2]
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                width, height = sizes.get(master, (0.2, 0.27))
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components.append((name, master, x, y, width, height))
    if die is None:
        sys.exit(f"FAIL: {path} has no DIEAREA")
    return die, components


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_path, sizes)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "cells", "macros", "spares", "revision"], start=1)}

    def box(layer, x, y, width, height):
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))

    box("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
    counts = {"spares": 0, "revision": 0}
    for name, master, x, y, width, height in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if width > 5 and height > 5:
            box("macros", x, y, width, height)
        elif SPARE.match(name):
            box("spares", x - 0.4, y - 0.4, width + 0.8, height + 0.8)
            counts["spares"] += 1
        elif REVISION.search(name):
            box("revision", x - 0.4, y - 0.4, width + 0.8, height + 0.8)
            counts["revision"] += 1
        else:
            box("cells", x, y, width, height)
    if counts["spares"] == 0:
        sys.exit(f"FAIL: {args.def_path} holds no spare cell")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    styles = {
        "die": ("#000000", "#ffffff", 1),
        "cells": ("#d8d8d8", "#d8d8d8", 0),
        "macros": ("#4a6fa5", "#9fb8dc", 1),
        "spares": ("#d01010", "#d01010", 0),
        "revision": ("#1030d0", "#1030d0", 0),
    }
    for name in ["die", "cells", "macros", "spares", "revision"]:
        colour_frame, colour_fill, width = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name] + 1}/0@1"
        node.source_layer_index = layers[name]
        node.frame_color = int(colour_frame[1:], 16)
        node.fill_color = int(colour_fill[1:], 16)
        node.dither_pattern = 1 if name == "die" else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, max(height, 200))
    print(f"{args.png}: {counts['spares']} spare cells, {counts['revision']} revision ties")


if __name__ == "__main__":
    main()
