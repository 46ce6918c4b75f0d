#!/usr/bin/env python3
"""Clock nets of an ECO's layout against its start: the same pins and the same wires, shape by shape.

The clock nets are those that the start's DEF marks USE CLOCK. A shape is a wire segment with its
end points and extensions, a via at its place, or a patch. Prints a PASS or FAIL line and exits 1
on any difference.
"""

import argparse
import sys

from def_nets import Design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the release's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    start = Design(args.start).nets()
    eco = Design(args.eco).nets()
    clocks = sorted(name for name, net in start.items() if net.clock)
    if not clocks:
        print(f"FAIL {args.level} clock_wires: no clock net in {args.start}")
        sys.exit(1)

    faults = []
    shapes = 0
    for name in clocks:
        shapes += sum(start[name].shapes.values())
        if name not in eco:
            faults.append(f"{name} is missing")
            continue
        if not eco[name].clock:
            faults.append(f"{name} is no longer a clock net")
        if eco[name].pins != start[name].pins:
            faults.append(f"{name} has other pins")
        lost = start[name].shapes - eco[name].shapes
        gained = eco[name].shapes - start[name].shapes
        if lost or gained:
            faults.append(f"{name} lost {sum(lost.values())} and gained {sum(gained.values())} shapes")
    new_clocks = sorted(name for name, net in eco.items() if net.clock and name not in start)
    if new_clocks:
        faults.append(f"new clock nets {', '.join(new_clocks[:5])}")

    if faults:
        print(f"FAIL {args.level} clock_wires: {len(faults)} faults over {len(clocks)} clock nets: "
              + "; ".join(faults[:10]))
        sys.exit(1)
    print(f"PASS {args.level} clock_wires: {len(clocks)} clock nets, {shapes} shapes, all as in the start")


if __name__ == "__main__":
    main()
