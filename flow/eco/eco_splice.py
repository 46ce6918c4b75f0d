#!/usr/bin/env python3
"""Puts the routed ECO nets of the scratch session's DEF into the start DEF."""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^    - (\S+)", re.M)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL splice: no {name} section")
    return match


def entries(body):
    """Entries of a DEF section in order, as {name: text}, each text ending with its newline."""
    starts = [match.start() for match in ENTRY.finditer(body)]
    result = {}
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(body)
        text = body[start:end]
        name = ENTRY.match(text).group(1)
        if not text.rstrip().endswith(";"):
            sys.exit(f"FAIL splice: entry {name} does not end with ';'")
        result[name] = text
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = Path(args.start).read_text()
    routed = Path(args.routed).read_text()
    changed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

    # The router may use only vias that the start already defines
    start_vias = entries(section(start, "VIAS").group(2))
    for name, text in entries(section(routed, "VIAS").group(2)).items():
        if start_vias.get(name) != text:
            sys.exit(f"FAIL splice: via {name} of the route is not the start's")

    routed_nets = entries(section(routed, "NETS").group(2))
    routed_special = entries(section(routed, "SPECIALNETS").group(2))
    nets_match = section(start, "NETS")
    start_nets = entries(nets_match.group(2))

    replaced = 0
    added = 0
    for name in changed:
        if name in routed_special:
            sys.exit(f"FAIL splice: changed net {name} is special wiring in the route")
        if name not in routed_nets:
            sys.exit(f"FAIL splice: changed net {name} is missing from the route")
        if name in start_nets:
            replaced += 1
        else:
            added += 1
        start_nets[name] = routed_nets[name]

    body = "".join(start_nets.values())
    spliced = (start[:nets_match.start()] + f"NETS {len(start_nets)} ;\n" + body + "END NETS\n"
               + start[nets_match.end():])
    Path(args.out).write_text(spliced)
    print(f"spliced {replaced} changed and {added} new nets into {args.out}")


if __name__ == "__main__":
    main()
