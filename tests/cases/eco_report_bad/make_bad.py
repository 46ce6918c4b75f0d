#!/usr/bin/env python3
"""Write a copy of a DEF with one standard cell moved by a site and one M2 wire of a signal net
moved by a track, as a route that pushed its neighbours aside would leave it. Against the start and
a patch that the copy does not hold, the ECO report must fail on the cells, the held nets and the
patch's rows."""

import re
import sys

text = open(sys.argv[1]).read()

cell = re.search(r"^(    - (\S+) INVx\S+ \+ SOURCE \S+ \+ PLACED \( )(\d+)( \d+ \) \S+ ;)$", text, re.M)
text = text[:cell.start()] + f"{cell.group(1)}{int(cell.group(3)) + 54}{cell.group(4)}" + text[cell.end():]

nets = text.index("\nNETS ")
for entry in re.finditer(r"\n    - (\S+) [^;]*?\+ USE SIGNAL[^;]*;", text[nets:]):
    wire = re.search(r"NEW M2 \( (\d+) (\d+) \) \( (\d+) \* \)", entry.group(0))
    if wire:
        start = nets + entry.start() + wire.start()
        moved = f"NEW M2 ( {wire.group(1)} {int(wire.group(2)) + 36} ) ( {wire.group(3)} * )"
        text = text[:start] + moved + text[start + len(wire.group(0)):]
        sys.stderr.write(f"moved cell {cell.group(2)} and one M2 wire of net {entry.group(1)}\n")
        break
sys.stdout.write(text)
