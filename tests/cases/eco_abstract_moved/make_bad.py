#!/usr/bin/env python3
"""Write a copy of a block's abstract with the first pin's first shape 0.048 um higher, as a
changed pin would leave it. The abstract comparison must fail on that pin."""

import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN (\S+)\n.*?^        RECT  (\S+) (\S+) (\S+) (\S+) ;", text, re.S | re.M)
moved = f"        RECT  {pin.group(2)} {float(pin.group(3)) + 0.048:.3f} {pin.group(4)} {float(pin.group(5)) + 0.048:.3f} ;"
line_start = text.rindex("\n", 0, pin.start(2)) + 1
line_end = text.index("\n", pin.start(2))
sys.stdout.write(text[:line_start] + moved + text[line_end:])
sys.stderr.write(f"moved a shape of pin {pin.group(1)}\n")
