#!/usr/bin/env python3
"""Flat static IR estimate: worst bank drop plus the top's worst drop at a bank's supply pins."""

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
BANK_INSTANCE = re.compile(r"^\\?g_bank\\?\[(\d+)\\?\]\\?\.u_bank$")
VIRUS_SCALE = 1.25
FLAT_LIMIT_PCT = 3.0


class MissingInput(Exception):
    pass


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise MissingInput(str(path))
    return path


def supply_volts(level):
    log = require(level / "ir" / "VDD.log")
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not match:
        raise MissingInput(f"{log} (no supply voltage)")
    return float(match.group(1))


def total_watts(level):
    log = require(level / "ir" / "VDD.log")
    match = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", log.read_text())
    if not match:
        raise MissingInput(f"{log} (no total power)")
    return float(match.group(1))


def report_drops(level, supply):
    """Per-rail worst drop in percent of the supply, as the sign-off's IR report gives it."""
    drops = {}
    for rail in RAILS:
        log = require(level / "ir" / f"{rail}.log")
        match = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
        if not match:
            raise MissingInput(f"{log} (no worst-case drop)")
        drops[rail] = 100.0 * float(match.group(1)) / supply
    return drops


def worst_drop(path, rail, supply, instance_filter=None):
    """Largest drop in volts over the rows of a voltage map, with where it is."""
    worst = None
    rows = 0
    with open(require(path), newline="") as handle:
        for row in csv.DictReader(handle):
            if instance_filter and not instance_filter.match(row["Instance"]):
                continue
            rows += 1
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    return worst, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of fernbird_ctc")
    parser.add_argument("--bank", type=Path, required=True, help="sign-off output folder of ctc_bank")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        bank_supply = supply_volts(args.bank)
        top_supply = supply_volts(args.top)
        bank_figures = report_drops(args.bank, bank_supply)
        top_figures = report_drops(args.top, top_supply)
        lines.append(f"supply {top_supply:.3f} V, scaled to {VIRUS_SCALE} times the power-virus power")
        lines.append(f"{'rail':<5} {'bank_pct':>9} {'top_at_bank_pct':>16} {'flat_pct':>9} {'scaled_pct':>11} "
                     f"{'limit_pct':>10} {'top_worst_pct':>14} {'bound_pct':>10}")
        results = []
        for rail in RAILS:
            # The bank's map is taken at its own pins at full supply, so its worst point adds to
            # the top's drop at the bank pins. The report figure is the floor in case the map
            # and the report disagree.
            bank_worst, _ = worst_drop(args.bank / "ir" / f"{rail}.voltage.csv", rail, bank_supply)
            if bank_worst is None:
                raise MissingInput(f"{args.bank / 'ir' / f'{rail}.voltage.csv'} (no rows)")
            bank_pct = max(100.0 * bank_worst[0] / bank_supply, bank_figures[rail])

            top_worst, bank_rows = worst_drop(args.top / "ir" / f"{rail}.voltage.csv", rail, top_supply,
                                              BANK_INSTANCE)
            if top_worst is None:
                raise MissingInput(f"{args.top / 'ir' / f'{rail}.voltage.csv'} (no node on a bank instance)")
            top_pct = 100.0 * top_worst[0] / top_supply

            # The top's map has one node for each bank instance, so the top's worst drop anywhere
            # is added as well and printed as a bound, which is not judged.
            top_anywhere, _ = worst_drop(args.top / "ir" / f"{rail}.voltage.csv", rail, top_supply)
            top_anywhere_pct = max(100.0 * top_anywhere[0] / top_supply, top_figures[rail])

            flat_pct = bank_pct + top_pct
            scaled_pct = VIRUS_SCALE * flat_pct
            bound_pct = VIRUS_SCALE * (bank_pct + top_anywhere_pct)
            lines.append(f"{rail:<5} {bank_pct:9.3f} {top_pct:16.3f} {flat_pct:9.3f} {scaled_pct:11.3f} "
                         f"{FLAT_LIMIT_PCT:10.1f} {top_anywhere_pct:14.3f} {bound_pct:10.3f}")
            results.append((rail, scaled_pct, bank_worst, top_worst, bank_rows))
        for rail, scaled_pct, bank_worst, top_worst, bank_rows in results:
            lines.append(f"{rail} bank worst at {bank_worst[1]} ({bank_worst[2]}, {bank_worst[3]}), "
                         f"top worst at {top_worst[1]} ({top_worst[2]}, {top_worst[3]}) of {bank_rows} bank nodes")
        # The top's map is only meaningful at the bank nodes if the banks draw their own current
        # through the top's grid, so the top's analysed power must cover every copy.
        bank_watts = total_watts(args.bank)
        top_watts = total_watts(args.top)
        bank_count = results[0][4]
        lines.append(f"analysed power: top {1e3 * top_watts:.1f} mW, bank {1e3 * bank_watts:.1f} mW "
                     f"times {bank_count} copies")
        if top_watts < 0.99 * bank_count * bank_watts:
            lines.append(f"FAIL ir_flat: the top's IR analysis draws {1e3 * top_watts:.1f} mW, less than the "
                         f"{bank_count} banks' {1e3 * bank_count * bank_watts:.1f} mW, so its drop at the bank "
                         f"nodes leaves out the banks' current")
            failed = True
        for rail, scaled_pct, *_ in results:
            if scaled_pct > FLAT_LIMIT_PCT:
                lines.append(f"FAIL ir_flat: {rail} {scaled_pct:.3f} % at {VIRUS_SCALE} times the virus power, "
                             f"over {FLAT_LIMIT_PCT} %")
                failed = True
        if not failed:
            worst = max(scaled for _, scaled, *_ in results)
            lines.append(f"PASS ir_flat: worst rail {worst:.3f} % (limit {FLAT_LIMIT_PCT} %)")
    except MissingInput as missing:
        lines.append(f"FAIL ir_flat: missing input {missing}")
        failed = True

    print("\n".join(lines))
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
