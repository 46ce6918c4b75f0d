#!/usr/bin/env python3
"""Write a copy of a block's GDS with a gate shape added in the top cell and one standard cell
moved by a site, as a base-layer change would leave it. The GDS layer check must fail on both."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(7, 0)).insert(db.DBox(10.0, 10.0, 10.1, 10.3))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("INVx"):
        instance.transform(db.DTrans(0.054, 0.0))
        sys.stderr.write(f"moved one {layout.cell(instance.cell_index).name}\n")
        break
layout.write(sys.argv[2])
