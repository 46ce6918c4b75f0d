#!/usr/bin/env python3
"""Write a copy of a DEF in which three of every five XOR spares have their A input on a net of
its own, as if a change had used them. The census with at least half free must fail on them."""

import re
import sys

text = open(sys.argv[1]).read()
spares = sorted(set(re.findall(r"\( (spare_\d+_xor2_\d+) A \)", text)))
used = [name for index, name in enumerate(spares) if index % 5 < 3]
for name in used:
    text = text.replace(f" ( {name} A )", "", 1)
entries = "".join(f"    - eco1_used_{index} ( {name} A ) + USE SIGNAL ;\n" for index, name in enumerate(used))
count = re.search(r"^NETS (\d+) ;\n", text, re.M)
text = text[:count.start()] + f"NETS {int(count.group(1)) + len(used)} ;\n" + entries + text[count.end():]
sys.stdout.write(text)
sys.stderr.write(f"moved the A input of {len(used)} of {len(spares)} XOR spares\n")
