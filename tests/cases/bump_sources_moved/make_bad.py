#!/usr/bin/env python3
"""Write a bump file from a top's sign-off configuration with one VSS feed point moved by 48 um,
as a floorplan with a shifted bump row would give it."""

import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
sources["VSS"][0][1] += 48.0
print("# Bad case: one VSS point 48 um east of the configuration's")
for net, entries in sources.items():
    rows = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in entries)
    print(f"sources.{net} = [\n  {rows}\n]")
