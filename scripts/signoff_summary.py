#!/usr/bin/env python3
"""One-page sign-off summary and worst-path table from a make signoff run."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF")
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def load_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    report = json.loads(path.read_text())
    if report.get("verdict") is None:
        raise Missing(f"{path} has no verdict")
    return report


def check_items(report, check):
    try:
        return {item["name"]: item for item in report["checks"][check]["items"]}
    except KeyError:
        raise Missing(f"{report['name']}: no {check} check in the run")


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"{report['name']}: no figure {name}")
    return report["figures"][name]


def read_log(steps, name):
    path = Path(steps) / f"{name}.log"
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def match_all(pattern, text, what, count=None):
    found = re.findall(pattern, text, re.M)
    if not found or (count is not None and len(found) != count):
        raise Missing(f"{what}: expected {count or 'some'} lines, found {len(found)}")
    return found


# Level slack from the sign-off command's slack check
PATH_TEXT = re.compile(r"^(-?[0-9.e+-]+) ns \(at least 0\), (.+?) to (.+)$")


def level_paths(report):
    items = check_items(report, "slack")
    paths = {}
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in ("SS", "TT", "FF"):
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    raise Missing(f"{report['name']}: no slack item {name}")
                found = PATH_TEXT.match(items[name]["text"])
                if not found:
                    raise Missing(f"{report['name']}: unparsed slack item {name}: {items[name]['text']}")
                paths[(kind, mode, corner)] = (float(found.group(1)) * 1000.0, found.group(2), found.group(3),
                                               items[name]["status"])
    return paths


def sram_touch(level, start, end):
    pins = (start, end)
    if any(".u_macro/" in pin for pin in pins):
        return "yes, SRAM pin"
    if level == "fernbird_ctc" and any(pin.startswith("g_bank[") and ".u_bank/" in pin for pin in pins):
        return "bank view"
    return "no"


# Own checks
def flat_timing(steps):
    text = read_log(steps, "flat-timing")
    rows = match_all(r"^flat_timing (\w+) (\w+) setup_wns (-?[0-9.]+) setup_tns \S+ hold_wns (-?[0-9.]+)", text,
                     "flat-timing", 6)
    return {(mode, corner): (float(setup), float(hold)) for mode, corner, setup, hold in rows}


def hier_clock(steps):
    text = read_log(steps, "hier-clock")
    totals = match_all(r"^hier_clock (\w+) sinks (\d+) insertion_ps ([0-9.]+) skew_ps ([0-9.]+)", text,
                       "hier-clock", 2)
    result = {corner: (float(insertion), float(skew)) for corner, _, insertion, skew in totals}
    levels = {}
    for block in text.split("level ")[1:]:
        rows = re.findall(r"^(top|g_bank\[\d\]\.u_bank)\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", block, re.M)
        corner = re.search(r"^hier_clock (\w+)", block, re.M)
        if not rows or not corner:
            raise Missing("hier-clock: a level table is unparsed")
        top = [r for r in rows if r[0] == "top"]
        banks = [r for r in rows if r[0] != "top"]
        levels[corner.group(1)] = {
            "top": (float(top[0][2]), float(top[0][3])),
            "bank": (max(float(r[2]) for r in banks), max(float(r[3]) for r in banks)),
        }
    return result, levels


def ir_flat(steps):
    text = read_log(steps, "ir-flat")
    rows = match_all(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", text, "ir-flat", 2)
    return {rail: float(scaled) for rail, _, _, _, scaled, _ in rows}


def vt_share(steps):
    text = read_log(steps, "partition-targets")
    rows = match_all(r"^PASS vt_share (\S+): SLVT ([0-9.]+)% of (\d+) cells", text, "SLVT share", 3)
    share = {name: float(pct) for name, pct, _ in rows}
    util = match_all(r"^PASS utilization: ctc_bank ([0-9.]+)%", text, "utilization", 1)
    return share, float(util[0])


def march(steps):
    text = read_log(steps, "march-netlist")
    rows = match_all(r"^(PASS|FAIL) march (\w+)", text, "march-netlist")
    return rows


def summary_status(summary):
    path = Path(summary)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    rows = re.findall(r"^(PASS|FAIL|OPEN)\s+(\S+)", path.read_text(), re.M)
    if not rows:
        raise Missing(f"{path} has no steps")
    return rows


def ps(value):
    return f"{value:+.1f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def write_summary(args, bank, top, level_slack, flat, clock, clock_levels, ir_scaled, share, util, march_rows,
                  steps):
    run = f"{args.run} (commit {args.commit})"
    out = []
    out.append("Sign-off summary")
    out.append("================")
    out.append("")
    out.append(f".. Generated by scripts/signoff_summary.py from the make signoff run {run}; do not edit.")
    out.append("")
    verdicts = f"``ctc_bank`` {bank['verdict'].upper()}, ``fernbird_ctc`` {top['verdict'].upper()}"
    failed = [name for status, name in steps if status == "FAIL"]
    out.append(f"Every figure below comes from run {run}: the whole sign-off command at each level "
               f"({verdicts}) and the own checks of ``make signoff`` "
               f"({'all passed' if not failed else 'failed: ' + ', '.join(failed)}). Slack is in ps. "
               "Flat figures read both final netlists and parasitics together and are the project's own checks.")
    out.append("")

    out.append("Timing")
    out.append("------")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [f"``{mode}`` {corner}"]
            for level in ("ctc_bank", "fernbird_ctc"):
                setup = level_slack[level][("setup", mode, corner)][0]
                hold = level_slack[level][("hold", mode, corner)][0]
                row += [ps(setup), ps(hold)]
            row += [ps(flat[(mode, corner)][0]), ps(flat[(mode, corner)][1])]
            rows.append(row)
    out.append(table(["Mode, corner", "Bank setup", "Bank hold", "Top setup", "Top hold", "Flat setup",
                      "Flat hold"], rows))
    out.append("")
    rows = []
    for corner in CORNERS:
        insertion, skew = clock[corner]
        levels = clock_levels[corner]
        rows.append([corner, f"{levels['bank'][0]:.1f} / {levels['bank'][1]:.1f}",
                     f"{levels['top'][0]:.1f} / {levels['top'][1]:.1f}", f"{insertion:.1f} / {skew:.1f}"])
    out.append("Clock ``clk`` through the hierarchy, latest insertion and spread of register clock pins in ps "
               "(bank: worst of the six copies, measured from the top's clock port):")
    out.append("")
    out.append(table(["Corner", "Bank", "Top", "Flat"], rows))
    out.append("")

    out.append("Power and IR drop")
    out.append("-----------------")
    out.append("")
    bank_ir = check_items(bank, "ir")
    top_ir = check_items(top, "ir")
    rows = []
    for rail in RAILS:
        b = bank_ir[f"drop/{rail}"]["text"].split(" %")[0]
        t = top_ir[f"drop/{rail}"]["text"].split(" %")[0]
        rows.append([rail, f"{float(b):.2f}%", f"{float(t):.2f}%", f"{ir_scaled[rail]:.2f}% (estimate)"])
    out.append(table(["Rail", "Bank, virus power", "Top, virus power", "Flat, 1.25 times virus power"], rows))
    out.append("")
    out.append(f"Power at virus activity (TT): bank {figure(bank, 'power_mw'):.1f} mW, whole block "
               f"{figure(top, 'power_mw'):.1f} mW, with the SRAMs at their configured power, so power and drop "
               "are estimates. The flat figure adds each bank's own drop to the top's drop at that bank's "
               "supply node.")
    if args.map:
        out.append("")
        out.append(f".. image:: {args.map}")
        out.append("   :width: 60%")
        out.append("")
        out.append(f"Flat VDD drop at 1.25 times virus power, run {args.run} (estimate).")
    out.append("")

    out.append("Implementation and throughput")
    out.append("-----------------------------")
    out.append("")
    rows = [
        ["Die area", f"{figure(bank, 'die_area_um2'):,.0f} um2", f"{figure(top, 'die_area_um2'):,.0f} um2"],
        ["Placed cells", f"{figure(bank, 'placed_cells'):,.0f}", f"{figure(top, 'placed_cells'):,.0f}"],
        ["SLVT share", f"{share['ctc_bank']:.1f}%", f"{share['fernbird_ctc']:.1f}% (flat {share['flat']:.1f}%)"],
        ["Utilization", f"{util:.1f}% (target 56%)", "not a target, the banks are macros"],
        ["Lookups a cycle, virus", "", f"{figure(top, 'bench_lookups_per_cycle'):.3f}"],
        ["Slots busy, virus", "", f"{figure(top, 'bench_slot_busy_pct'):.1f}%"],
        ["Latency, no contention", "", f"{figure(top, 'bench_latency_cycles'):.0f} cycles"],
    ]
    out.append(table(["Figure", "Bank", "Top"], rows))
    out.append("")
    results = ", ".join(f"{name} {status}" for status, name in march_rows)
    out.append(f"March C- on both levels' final netlists together: {results}.")
    out.append("")
    Path(args.out).write_text("\n".join(out))


def write_paths(args, level_slack):
    out = [f".. Generated by scripts/signoff_summary.py from run {args.run} (commit {args.commit}).", ""]
    rows = []
    for level in ("ctc_bank", "fernbird_ctc"):
        for mode in MODES:
            for kind in ("setup", "hold"):
                for corner in ("SS", "FF"):
                    slack, start, end, _ = level_slack[level][(kind, mode, corner)]
                    rows.append([f"``{level}``", mode, f"{kind} {corner}", ps(slack), f"``{start}``", f"``{end}``",
                                 sram_touch(level, start, end)])
    out.append(table(["Level", "Mode", "Check", "Slack (ps)", "Start", "End", "SRAM view"], rows,
                     [10, 7, 8, 7, 30, 30, 8]))
    out.append("")
    Path(args.paths).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="bank sign-off run folder")
    parser.add_argument("--top", required=True, help="top sign-off run folder")
    parser.add_argument("--steps", required=True, help="make signoff step logs")
    parser.add_argument("--summary", required=True, help="make signoff summary")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--map", help="small flat IR map, relative to the summary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", required=True)
    args = parser.parse_args()
    try:
        bank = load_report(args.bank)
        top = load_report(args.top)
        level_slack = {"ctc_bank": level_paths(bank), "fernbird_ctc": level_paths(top)}
        flat = flat_timing(args.steps)
        clock, clock_levels = hier_clock(args.steps)
        ir_scaled = ir_flat(args.steps)
        share, util = vt_share(args.steps)
        march_rows = march(args.steps)
        steps = summary_status(args.summary)
        write_summary(args, bank, top, level_slack, flat, clock, clock_levels, ir_scaled, share, util,
                      march_rows, steps)
        write_paths(args, level_slack)
    except (Missing, KeyError, ValueError) as error:
        print(f"FAIL signoff_summary: {error}")
        return 1
    print(f"PASS signoff_summary: {args.out} and {args.paths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
