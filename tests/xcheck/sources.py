#!/usr/bin/env python3
"""Write the simulator's file list for the reset check, netlists in place of their RTL."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)
TOP_SCAN_INPUT = re.compile(r"module\s+fernbird_ctc\b.*?\binput\s*\[(\d+)\s*:\s*0\]\s*scan_in\s*;", re.DOTALL)
SCAN_WIDTH = re.compile(r"localparam\s+int\s+SCAN_W\s*=\s*([^;]+);")
CHAIN_COUNT = re.compile(r"localparam\s+int\s+(BANK_SCAN_CHAINS|TOP_SCAN_CHAINS)\s*=\s*([^;]+);")
MAX_BANKS = 16


def modules_of(path):
    return set(MODULE.findall(Path(path).read_text(errors="replace")))


def scan_width(package, banks):
    """SCAN_W of the package at a bank count, from the package's own expressions."""
    text = Path(package).read_text(errors="replace")
    chains = dict(CHAIN_COUNT.findall(text))
    width = SCAN_WIDTH.search(text)
    if not width or len(chains) != 2:
        sys.exit(f"{package}: no SCAN_W, BANK_SCAN_CHAINS or TOP_SCAN_CHAINS")
    expression = width.group(1)
    for name, value in chains.items():
        expression = expression.replace(name, f"({value})")
    expression = expression.replace("NUM_BANKS", str(banks))
    if not re.fullmatch(r"[0-9+*() ]+", expression):
        sys.exit(f"{package}: cannot evaluate SCAN_W as {expression}")
    return eval(expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, the package first")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists that replace RTL modules")
    parser.add_argument("--model", nargs="*", default=[], help="memory models")
    parser.add_argument("--cells", nargs="*", default=[], help="cell libraries")
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    for path in args.rtl + args.netlist + args.model + args.cells + [args.bench]:
        if not Path(path).is_file():
            sys.exit(f"missing source: {path}")

    replaced = set()
    for path in args.netlist:
        found = modules_of(path)
        if not found:
            sys.exit(f"{path} holds no module")
        replaced |= found

    # An RTL file is left out when a netlist defines any of its modules
    kept = []
    for path in args.rtl:
        clash = modules_of(path) & replaced
        if clash:
            print(f"netlist replaces {', '.join(sorted(clash))} ({Path(path).name})", file=sys.stderr)
        else:
            kept.append(path)
    if args.netlist and "fernbird_ctc" not in replaced:
        print("top level from RTL", file=sys.stderr)

    # The bench takes its port widths from the package, so it is built for the netlist's bank count
    defines = []
    for path in args.netlist:
        match = TOP_SCAN_INPUT.search(Path(path).read_text(errors="replace"))
        if match:
            chains = int(match.group(1)) + 1
            fitting = [banks for banks in range(1, MAX_BANKS + 1) if scan_width(args.rtl[0], banks) == chains]
            if len(fitting) != 1:
                sys.exit(f"{path}: {chains} scan chains fit no bank count")
            banks = fitting[0]
            print(f"{banks} banks in {Path(path).name}", file=sys.stderr)
            defines.append(f"+define+CTC_NUM_BANKS={banks}")

    lines = defines + [str(Path(path).resolve()) for path in kept + args.netlist + args.model + [args.bench]]
    lines += [f"-v {Path(path).resolve()}" for path in args.cells]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
