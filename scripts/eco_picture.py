#!/usr/bin/env python3
"""Picture of an ECO's changed nets, drawn from the start's and the ECO's DEF.

Draws the placed cells around the changed nets in grey, the cells on them in red, the changed
nets' wires of the start in light blue and the ECO's wires by layer, and writes a PNG.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from def_nets import Design

LAYER_COLOURS = {"M1": "#707070", "M2": "#1a9641", "M3": "#e66101", "M4": "#5e3c99",
                 "M5": "#d7191c", "M6": "#0571b0", "M7": "#b8860b"}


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


def boxes(net, dbu, half_width):
    """Rectangles in microns of a net's wires and patches, with vias as small squares."""
    for shape in net.shapes:
        layer, kind = shape[0], shape[1]
        if kind == "wire":
            x1, y1, x2, y2 = shape[3], shape[4], shape[6], shape[7]
            yield layer, db.DBox(min(x1, x2) / dbu - half_width, min(y1, y2) / dbu - half_width,
                                 max(x1, x2) / dbu + half_width, max(y1, y2) / dbu + half_width)
        elif kind == "rect":
            yield layer, db.DBox(shape[2] / dbu, shape[3] / dbu, shape[4] / dbu, shape[5] / dbu)
        elif kind == "via":
            x, y = shape[4] / dbu, shape[5] / dbu
            yield "via", db.DBox(x - 0.02, y - 0.02, x + 0.02, y + 0.02)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="um around the changed nets")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    start = Design(args.start)
    eco = Design(args.eco)
    dbu = eco.dbu
    names = [line.strip() for line in open(args.nets) if line.strip()]
    start_nets = start.nets()
    eco_nets = eco.nets()
    changed = [eco_nets[name] for name in names if name in eco_nets]
    if not changed:
        sys.exit(f"FAIL: none of the nets of {args.nets} is in {args.eco}")
    on_changed = {pin[0] for net in changed for pin in net.pins}

    sizes = read_sizes(args.lef)
    cells = {}
    for name, text in eco.entries("COMPONENTS").items():
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if placed:
            width, height = sizes.get(text.split()[1], (0.2, 0.27))
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
            cells[name] = (text.split()[1], db.DBox(x, y, x + width, y + height))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    order = ["cells", "patched", "before"] + list(LAYER_COLOURS) + ["via"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(order, start=1)}

    area = db.DBox()
    for net in changed:
        for _, box in boxes(net, dbu, 0.0):
            area += box
        for pin in net.pins:
            if pin[0] in cells:
                area += cells[pin[0]][1]
    area = area.enlarged(args.margin, args.margin)

    for name, (master, box) in cells.items():
        if not box.overlaps(area) or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        top.shapes(layers["patched" if name in on_changed else "cells"]).insert(box)
    for name in names:
        if name in start_nets:
            for _, box in boxes(start_nets[name], dbu, 0.03):
                top.shapes(layers["before"]).insert(box)
    for net in changed:
        for layer, box in boxes(net, dbu, 0.012):
            top.shapes(layers[layer if layer in layers else "via"]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    styles = {"cells": ("#c8c8c8", "#e4e4e4"), "patched": ("#d01010", "#f4b4b4"), "before": ("#9ecae1", "#9ecae1"),
              "via": ("#000000", "#000000")}
    styles.update({layer: (colour, colour) for layer, colour in LAYER_COLOURS.items()})
    for name in order:
        frame, fill = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name] + 1}/0@1"
        node.source_layer_index = layers[name]
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.png, args.width, max(height, 200))
    print(f"{args.png}: {len(changed)} nets over {area.width():.1f} x {area.height():.1f} um")


if __name__ == "__main__":
    main()
