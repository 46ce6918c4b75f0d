#!/usr/bin/env python3
"""Compares the ECO's abstract of a block with the release's, pin by pin.

The ECO's database is read from DEF, which lists the supply pins first, so its abstract holds the
same pins in another order. Exits 1 if any pin, obstruction or other line differs.
"""

import re
import sys
from pathlib import Path


def blocks(path):
    text = Path(path).read_text()
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M))
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    return pins, rest


def main():
    release, eco = sys.argv[1:3]
    release_pins, release_rest = blocks(release)
    eco_pins, eco_rest = blocks(eco)
    differing = sorted(name for name in set(release_pins) | set(eco_pins)
                       if release_pins.get(name) != eco_pins.get(name))
    if differing or release_rest != eco_rest:
        print(f"FAIL abstract: {eco} differs from {release}: pins {', '.join(differing[:10]) or 'none'}, "
              f"{'other lines too' if release_rest != eco_rest else 'no other line'}")
        sys.exit(1)
    order = "in the same order" if list(release_pins) == list(eco_pins) else "in another order"
    print(f"PASS abstract: {len(eco_pins)} pins and the obstructions as in {release}, {order}")


if __name__ == "__main__":
    main()
