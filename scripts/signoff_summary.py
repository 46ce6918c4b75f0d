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
    if level != "ctc_bank" and any(pin.startswith("g_bank[") and ".u_bank/" in pin for pin in pins):
        return "bank view"
    return "no"


# Own checks, from the step logs of make signoff. A derivative's steps end in -TAG.
def flat_timing(steps, step):
    text = read_log(steps, step)
    rows = match_all(r"^flat_timing (\w+) (\w+) setup_wns (-?[0-9.]+) setup_tns \S+ hold_wns (-?[0-9.]+)", text,
                     step, 6)
    return {(mode, corner): (float(setup), float(hold)) for mode, corner, setup, hold in rows}


def hier_clock(steps, step):
    text = read_log(steps, step)
    totals = match_all(r"^hier_clock (\w+) sinks (\d+) insertion_ps ([0-9.]+) skew_ps ([0-9.]+)", text, step, 2)
    result = {corner: (float(insertion), float(skew)) for corner, _, insertion, skew in totals}
    levels = {}
    banks = set()
    for block in text.split("level ")[1:]:
        rows = re.findall(r"^(top|g_bank\[\d+\]\.u_bank)\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", block,
                          re.M)
        corner = re.search(r"^hier_clock (\w+)", block, re.M)
        if not rows or not corner:
            raise Missing(f"{step}: a level table is unparsed")
        top = [r for r in rows if r[0] == "top"]
        bank_rows = [r for r in rows if r[0] != "top"]
        if not top or not bank_rows:
            raise Missing(f"{step}: a level table lacks the top or the banks")
        banks.update(r[0] for r in bank_rows)
        levels[corner.group(1)] = {
            "top": (float(top[0][2]), float(top[0][3])),
            "bank": (max(float(r[2]) for r in bank_rows), max(float(r[3]) for r in bank_rows)),
        }
    return result, levels, len(banks)


def ir_flat(steps, step):
    text = read_log(steps, step)
    rows = match_all(r"^(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", text, step, 2)
    return {rail: float(scaled) for rail, _, _, _, scaled, _ in rows}


def vt_share(steps, step):
    """SLVT share of the bank, the top alone and the flat design, and the bank's utilization."""
    text = read_log(steps, step)
    rows = match_all(r"^PASS vt_share (\S+): SLVT ([0-9.]+)% of (\d+) cells", text, f"{step}, SLVT share", 3)
    share = {("top" if name not in ("ctc_bank", "flat") else name): float(pct) for name, pct, _ in rows}
    util = match_all(r"^PASS utilization: ctc_bank ([0-9.]+)%", text, f"{step}, utilization", 1)
    return share, float(util[0])


def march(steps, step):
    text = read_log(steps, step)
    return match_all(r"^(PASS|FAIL) march (\w+)", text, step)


def summary_status(summary):
    path = Path(summary)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    rows = re.findall(r"^(PASS|FAIL|OPEN)\s+(\S+)", path.read_text(), re.M)
    if not rows:
        raise Missing(f"{path} has no steps")
    return rows


def load_top(run, tag, steps):
    """A top's sign-off report and the own checks of make signoff on it."""
    def step(name):
        return f"{name}-{tag}" if tag else name

    report = load_report(run)
    clock, clock_levels, banks = hier_clock(steps, step("hier-clock"))
    share, util = vt_share(steps, step("partition-targets"))
    return {"level": report["name"], "report": report, "slack": level_paths(report),
            "flat": flat_timing(steps, step("flat-timing")), "clock": clock, "clock_levels": clock_levels,
            "banks": banks, "ir_scaled": ir_flat(steps, step("ir-flat")), "share": share, "util": util,
            "march": march(steps, step("march-netlist"))}


def ps(value):
    return f"{value:+.1f}"


def pair(setup, hold):
    return f"{ps(setup)} / {ps(hold)}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def write_summary(args, bank, tops, steps):
    run = f"{args.run} (commit {args.commit})"
    names = [f"``{top['level']}``" for top in tops]
    out = []
    out.append("Sign-off summary")
    out.append("================")
    out.append("")
    out.append(f".. Generated by scripts/signoff_summary.py from the make signoff run {run}; do not edit.")
    out.append("")
    verdicts = ", ".join([f"``ctc_bank`` {bank['report']['verdict'].upper()}"] +
                         [f"{name} {top['report']['verdict'].upper()}" for name, top in zip(names, tops)])
    failed = [name for status, name in steps if status == "FAIL"]
    counts = " and ".join(f"{name} places {top['banks']}" for name, top in zip(names, tops))
    out.append(f"Every figure below comes from run {run}: the whole sign-off command at each level "
               f"({verdicts}) and the own checks of ``make signoff`` "
               f"({'all passed' if not failed else 'failed: ' + ', '.join(failed)}). Slack is in ps, setup / hold. "
               "Flat figures read a top's and the bank's final netlists and parasitics together and are the "
               f"project's own checks. The bank is the same signed-off ``ctc_bank``, of which {counts} copies.")
    out.append("")

    out.append("Timing")
    out.append("------")
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [f"``{mode}`` {corner}",
                   pair(bank["slack"][("setup", mode, corner)][0], bank["slack"][("hold", mode, corner)][0])]
            for top in tops:
                row.append(pair(top["slack"][("setup", mode, corner)][0], top["slack"][("hold", mode, corner)][0]))
                row.append(pair(*top["flat"][(mode, corner)]))
            rows.append(row)
    header = ["Mode, corner", "Bank"]
    for name in names:
        header += [f"Top {name}", "Flat"]
    out.append(table(header, rows))
    out.append("")
    rows = []
    for name, top in zip(names, tops):
        for corner in CORNERS:
            insertion, skew = top["clock"][corner]
            levels = top["clock_levels"][corner]
            rows.append([name, corner, f"{levels['bank'][0]:.1f} / {levels['bank'][1]:.1f}",
                         f"{levels['top'][0]:.1f} / {levels['top'][1]:.1f}", f"{insertion:.1f} / {skew:.1f}"])
    out.append("Clock ``clk`` through the hierarchy, latest insertion / spread of register clock pins in ps "
               "(bank: worst of the top's copies, measured from the top's clock port):")
    out.append("")
    out.append(table(["Top", "Corner", "Bank", "Top", "Flat"], rows))
    out.append("")

    out.append("Power and IR drop")
    out.append("-----------------")
    out.append("")
    bank_ir = check_items(bank["report"], "ir")
    top_ir = [check_items(top["report"], "ir") for top in tops]
    rows = []
    for rail in RAILS:
        row = [rail, f"{float(bank_ir[f'drop/{rail}']['text'].split(' %')[0]):.2f}%"]
        for items, top in zip(top_ir, tops):
            row.append(f"{float(items[f'drop/{rail}']['text'].split(' %')[0]):.2f}%")
            row.append(f"{top['ir_scaled'][rail]:.2f}% (estimate)")
        rows.append(row)
    header = ["Rail", "Bank, virus power"]
    for name in names:
        header += [f"Top {name}, virus power", "Flat, 1.25 times virus power"]
    out.append(table(header, rows))
    out.append("")
    powers = ", ".join(f"{name} {figure(top['report'], 'power_mw'):.1f} mW" for name, top in zip(names, tops))
    out.append(f"Power at virus activity (TT): bank {figure(bank['report'], 'power_mw'):.1f} mW, whole block {powers}, "
               "with the SRAMs at their configured power, so power and drop are estimates. The flat figure adds "
               "each bank's own drop to the top's drop at that bank's supply node.")
    if args.map:
        out.append("")
        out.append(f".. image:: {args.map}")
        out.append("   :width: 60%")
        out.append("")
        out.append(f"Flat VDD drop of {names[0]} at 1.25 times virus power, run {args.run} (estimate).")
    out.append("")

    out.append("Implementation and throughput")
    out.append("-----------------------------")
    out.append("")
    util = tops[0]["util"]
    rows = [
        ["Die area", f"{figure(bank['report'], 'die_area_um2'):,.0f} um2"] +
        [f"{figure(top['report'], 'die_area_um2'):,.0f} um2" for top in tops],
        ["Placed cells", f"{figure(bank['report'], 'placed_cells'):,.0f}"] +
        [f"{figure(top['report'], 'placed_cells'):,.0f}" for top in tops],
        ["SLVT share", f"{tops[0]['share']['ctc_bank']:.1f}%"] +
        [f"{top['share']['top']:.1f}% (flat {top['share']['flat']:.1f}%)" for top in tops],
        ["Utilization", f"{util:.1f}% (target 56%)"] + ["not a target, the banks are macros" for _ in tops],
        ["Lookups a cycle, virus", ""] + [f"{figure(top['report'], 'bench_lookups_per_cycle'):.3f}" for top in tops],
        ["Slots busy, virus", ""] + [f"{figure(top['report'], 'bench_slot_busy_pct'):.1f}%" for top in tops],
        ["Latency, no contention", ""] +
        [f"{figure(top['report'], 'bench_latency_cycles'):.0f} cycles" for top in tops],
    ]
    out.append(table(["Figure", "Bank"] + [f"Top {name}" for name in names], rows))
    out.append("")
    results = "; ".join(f"{name} " + ", ".join(f"{march_name} {status}" for status, march_name in top["march"])
                        for name, top in zip(names, tops))
    out.append(f"March C- on each top's final netlist with the bank's: {results}.")
    out.append("")
    Path(args.out).write_text("\n".join(out))


def write_paths(args, bank, tops):
    out = [f".. Generated by scripts/signoff_summary.py from run {args.run} (commit {args.commit}).", ""]
    rows = []
    for level, slack in [("ctc_bank", bank["slack"])] + [(top["level"], top["slack"]) for top in tops]:
        for mode in MODES:
            for kind in ("setup", "hold"):
                for corner in ("SS", "FF"):
                    value, start, end, _ = slack[(kind, mode, corner)]
                    rows.append([f"``{level}``", mode, f"{kind} {corner}", ps(value), f"``{start}``", f"``{end}``",
                                 sram_touch(level, start, end)])
    out.append(table(["Level", "Mode", "Check", "Slack (ps)", "Start", "End", "SRAM view"], rows,
                     [10, 7, 8, 7, 30, 30, 8]))
    out.append("")
    Path(args.paths).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="bank sign-off run folder")
    parser.add_argument("--top", required=True, nargs="+", action="append", metavar=("RUN", "TAG"),
                        help="a top's sign-off run folder, and for a derivative the tag that ends its step names "
                             "(top8 for flat-timing-top8); once for each top")
    parser.add_argument("--steps", required=True, help="make signoff step logs")
    parser.add_argument("--summary", required=True, help="make signoff summary")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--map", help="small flat IR map of the first top, relative to the summary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", required=True)
    args = parser.parse_args()
    if any(len(top) > 2 for top in args.top):
        parser.error("--top takes a run folder and at most one tag")
    try:
        bank_report = load_report(args.bank)
        bank = {"report": bank_report, "slack": level_paths(bank_report)}
        tops = [load_top(top[0], top[1] if len(top) > 1 else "", args.steps) for top in args.top]
        steps = summary_status(args.summary)
        write_summary(args, bank, tops, steps)
        write_paths(args, bank, tops)
    except (Missing, KeyError, ValueError) as error:
        print(f"FAIL signoff_summary: {error}")
        return 1
    print(f"PASS signoff_summary: {args.out} and {args.paths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
