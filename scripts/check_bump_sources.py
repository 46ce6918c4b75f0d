#!/usr/bin/env python3
"""Compare a top's IR feed points in its sign-off configuration with the floorplan's bump points.

The floorplan writes bump_sources.toml from the power grid that it built, and the sign-off
configuration carries a copy under [power]. Every point of each supply must be in both, to the
nanometre. Prints PASS or FAIL and exits 1 on any difference or unreadable input.
"""

import argparse
import sys
import tomllib
from pathlib import Path


def points(table, where):
    sources = table.get("sources")
    if not isinstance(sources, dict) or not sources:
        sys.exit(f"FAIL bump_sources: no sources in {where}")
    result = {}
    for net, entries in sources.items():
        result[net] = set()
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                sys.exit(f"FAIL bump_sources: {where} {net} has an entry {entry!r}")
            result[net].add((entry[0], round(float(entry[1]) * 1000), round(float(entry[2]) * 1000)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--bumps", required=True, help="bump_sources.toml of the floorplan")
    args = parser.parse_args()

    for path in (args.config, args.bumps):
        if not Path(path).is_file():
            sys.exit(f"FAIL bump_sources: missing {path}")
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(args.bumps, "rb") as handle:
        bumps = tomllib.load(handle)
    if "power" not in config:
        sys.exit(f"FAIL bump_sources: no [power] in {args.config}")
    signoff = points(config["power"], args.config)
    floorplan = points(bumps, args.bumps)

    failed = False
    for net in sorted(set(signoff) | set(floorplan)):
        only_signoff = sorted(signoff.get(net, set()) - floorplan.get(net, set()))
        only_floorplan = sorted(floorplan.get(net, set()) - signoff.get(net, set()))
        if only_signoff or only_floorplan:
            failed = True
            print(f"FAIL bump_sources {net}: {len(only_signoff)} points only in the configuration, "
                  f"{len(only_floorplan)} only in the floorplan")
            for layer, x, y in (only_signoff + only_floorplan)[:6]:
                print(f"  {layer} {x / 1000:.3f} {y / 1000:.3f}")
        else:
            print(f"PASS bump_sources {net}: {len(signoff[net])} points in both")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
