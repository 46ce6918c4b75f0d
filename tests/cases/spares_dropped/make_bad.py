#!/usr/bin/env python3
"""Write a copy of a DEF without the XOR and XNOR spares in the west half of the die, as if a
cluster mix had lost them there. The census must then fail on their reach and on the compare."""

import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)", text)
middle = (int(die.group(1)) + int(die.group(2))) // 2
removed = 0


def keep(match):
    global removed
    entry = match.group(0)
    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)", entry)
    if re.match(r"\s*-\s+spare_\d+_x(?:n)?or2_\d+\s", entry) and placed and int(placed.group(1)) < middle:
        removed += 1
        return ""
    return entry


start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
body = re.sub(r"\n\s*-[^;]*;", keep, text[start:end])
body = re.sub(r"COMPONENTS \d+", lambda m: f"COMPONENTS {int(m.group(0).split()[1]) - removed}", body, count=1)
sys.stdout.write(text[:start] + body + text[end:])
sys.stderr.write(f"removed {removed} XOR and XNOR spares west of x = {middle}\n")
