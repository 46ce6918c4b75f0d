#!/usr/bin/env python3
"""Write a copy of a DEF in which one M4 wire of the first routed clock net lies one track (48 nm)
higher, as if the ECO's router had pushed a clock trunk aside. The clock-wire check must fail on it."""

import re
import sys

text = open(sys.argv[1]).read()
nets = text.index("\nNETS ")
wire = re.compile(r"(NEW M4 \( (\d+) (\d+) \) \( (\d+) \* \))")
for entry in re.finditer(r"\n    - (\S+) [^;]*?\+ USE CLOCK[^;]*;", text[nets:]):
    found = wire.search(entry.group(0))
    if found:
        moved = f"NEW M4 ( {found.group(2)} {int(found.group(3)) + 48} ) ( {found.group(4)} * )"
        start = nets + entry.start() + found.start()
        sys.stdout.write(text[:start] + moved + text[start + len(found.group(1)):])
        sys.stderr.write(f"moved one M4 wire of clock net {entry.group(1)}\n")
        sys.exit(0)
sys.exit("no clock net with an M4 wire")
