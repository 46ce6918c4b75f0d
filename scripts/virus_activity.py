#!/usr/bin/env python3
"""Power-virus activity of the final netlists: cell pins added to the simulator's SAIF, and its checks."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

WINDOW_LINE = re.compile(r"^(FIGURE |window of )")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class Failure(Exception):
    pass


# Structural Verilog
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in VERILOG_TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = {}


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high = int(tokens[index + 1])
    low = int(tokens[index + 3])
    return (high, low), index + 5


def expression_bits(tokens, ranges):
    """Bits of a connection, most significant first: net names or constants '0' and '1'."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(item, ranges)
                item = []
                continue
            depth += token in "{[" and 1 or 0
            depth -= token in "}]" and 1 or 0
            item.append(token)
        return bits + expression_bits(item, ranges)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
        return [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
    name = tokens[0]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) != 1:
        raise Failure(f"connection not understood: {' '.join(tokens)}")
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse_netlist(path):
    tokens = list(verilog_tokens(Path(path).read_text()))
    modules = {}
    module = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            index = tokens.index(";", index) + 1
            continue
        if token == "endmodule":
            module = None
            index += 1
            continue
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if module is None:
            raise Failure(f"{path}: text outside a module: {' '.join(statement[:8])}")
        if statement[0] in ("input", "output", "inout", "wire"):
            span, position = parse_range(statement, 1)
            for name in statement[position:]:
                if name != "," and span:
                    module.ranges[name] = span
            continue
        if statement[0] in ("assign", "supply0", "supply1", "tri", "reg"):
            continue
        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            raise Failure(f"{path}: statement not understood: {' '.join(statement[:8])}")
        pins = {}
        position = 3
        while statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            position = start
            while depth > 0 or statement[position] != ")":
                depth += statement[position] == "(" and 1 or 0
                depth -= statement[position] == ")" and 1 or 0
                position += 1
            pins[pin] = statement[start:position]
            position += 1
            if statement[position] == ",":
                position += 1
        module.instances[name] = (cell, pins)
    return modules


def load_design(paths):
    modules = {}
    for path in paths:
        modules.update(parse_netlist(path))
    children = {cell for module in modules.values() for cell, _ in module.instances.values()}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise Failure(f"the netlists give {len(tops)} top modules: {' '.join(tops)}")
    return modules, tops[0]


def pin_bits(module, pins):
    """Every connected pin bit of one instance, as (pin name, net or constant)."""
    result = []
    for pin, expression in pins.items():
        bits = expression_bits(expression, module.ranges)
        if len(bits) == 1:
            result.append((pin, bits[0]))
        else:
            result += [(f"{pin}[{len(bits) - 1 - offset}]", bit) for offset, bit in enumerate(bits)]
    return result


# SAIF
SAIF_TOKEN = re.compile(r'"[^"]*"|\(|\)|(?:\\.|[^\s()\\])+')
INSTANCE_LINE = re.compile(r'^\(INSTANCE ((?:\\.|[^\s()\\"])+)\s*$')
DURATION_KEYS = ("T0", "T1", "TX", "TZ", "TC", "IG", "TB")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """A name as OpenSTA's SAIF reader takes it: only characters that its identifiers can't hold
    are escaped, because it looks instances up without removing the escapes."""
    return re.sub(r"([^A-Za-z0-9_$\[\].])", r"\\\1", name)


class SaifReader:
    """Reads a SAIF file and reports its instances and net entries, with their line numbers."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.stack = []

    def events(self):
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                for token in SAIF_TOKEN.findall(line):
                    if token == "(":
                        if self.stack and self.stack[-1][:1] == ["INSTANCE"] and not self.stack[-1][-1] is ENTERED:
                            yield ("enter", self.instance_name(self.stack[-1], number), number)
                            self.stack[-1].append(ENTERED)
                        self.stack.append([])
                    elif token == ")":
                        if not self.stack:
                            raise Failure(f"{self.path}:{number}: unbalanced parenthesis")
                        yield from self.close(self.stack.pop(), number)
                    elif not self.stack:
                        raise Failure(f"{self.path}:{number}: text outside SAIFILE")
                    else:
                        self.stack[-1].append(token)
        if self.stack:
            raise Failure(f"{self.path}: ends inside {len(self.stack)} open lists")

    def instance_name(self, frame, number):
        names = [item for item in frame[1:] if isinstance(item, str) and not item.startswith('"')]
        if len(names) != 1:
            raise Failure(f"{self.path}:{number}: INSTANCE without one name")
        self.written_name = names[0]
        return unescape(names[0])

    def close(self, frame, number):
        if not frame:
            raise Failure(f"{self.path}:{number}: empty list")
        head = frame[0]
        parent = self.stack[-1] if self.stack else None
        if head in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION",
                    "DIVIDER", "TIMESCALE", "DURATION"):
            self.header[head] = frame[1:]
        elif head in DURATION_KEYS and parent is not None:
            parent.append((head, int(frame[1])))
        elif head == "INSTANCE":
            if frame[-1] is not ENTERED:
                yield ("enter", self.instance_name(frame, number), number)
            yield ("leave", None, number)
        elif parent is not None and parent[:1] in (["NET"], ["PORT"]):
            durations = dict(item for item in frame[1:] if isinstance(item, tuple))
            if "TC" not in durations or "T0" not in durations or "T1" not in durations:
                raise Failure(f"{self.path}:{number}: net {head} lacks T0, T1 or TC")
            yield ("net", (unescape(head), durations), number)
        elif head not in ("SAIFILE", "NET", "PORT"):
            raise Failure(f"{self.path}:{number}: unknown entry {head}")

    def duration_ns(self):
        try:
            text = " ".join(self.header["TIMESCALE"])
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", text)
            return int(self.header["DURATION"][0]) * int(match.group(1)) * TIME_UNITS[match.group(2)]
        except (KeyError, AttributeError, IndexError, ValueError) as error:
            raise Failure(f"{self.path}: no usable TIMESCALE or DURATION ({error})")


ENTERED = object()


def durations_text(durations):
    return " ".join(f"({key} {durations[key]})" for key in DURATION_KEYS if key in durations)


# Pin entries for the cells that the simulator folded into their nets
def add_pins(arguments):
    modules, top = load_design(arguments.netlist)
    scope = arguments.scope.split("/")
    reader = SaifReader(arguments.saif)
    lines = Path(arguments.saif).read_text().splitlines(keepends=True)
    inserts = {}
    path = []
    frames = []
    added = 0
    missing = []
    for event, value, number in reader.events():
        if event == "enter":
            path.append(value)
            module = None
            if path == scope:
                module = modules[top]
            elif frames and frames[-1]:
                frames[-1]["present"].add(value)
                module = modules.get(frames[-1]["module"].instances.get(value, (None,))[0])
            frames.append({"module": module, "nets": {}, "present": set()} if module else None)
        elif event == "net":
            if frames and frames[-1]:
                frames[-1]["nets"][value[0]] = value[1]
        else:
            frame = frames.pop()
            where = "/".join(path)
            path.pop()
            if not frame:
                continue

            # The scope's closing parenthesis stands alone, so the new entries go just ahead of it
            if lines[number - 1].strip() != ")":
                raise Failure(f"{arguments.saif}:{number}: a scope's closing parenthesis shares its line")
            duration = int(reader.header["DURATION"][0])
            block = []
            for name, (cell, pins) in sorted(frame["module"].instances.items()):
                if name in frame["present"] or cell in modules:
                    continue
                entries = []
                for pin, net in pin_bits(frame["module"], pins):
                    if net in ("0", "1"):
                        durations = {"T0": duration * (net == "0"), "T1": duration * (net == "1"), "TX": 0, "TC": 0}
                    elif net in frame["nets"]:
                        durations = frame["nets"][net]
                    else:
                        missing.append(f"{where}/{name}/{pin} ({net})")
                        continue
                    entries.append(f"({escape(pin)} {durations_text(durations)})\n")
                block.append(f"(INSTANCE {escape(name)}\n(NET\n{''.join(entries)})\n)\n")
                added += 1
            inserts[number - 1] = "".join(block)
    if missing:
        for item in missing[:20]:
            print(f"no activity for pin {item}")
        raise Failure(f"{len(missing)} connected pins have no net entry in the simulator's file")
    with open(arguments.out, "w") as out:
        for index, line in enumerate(lines):
            out.write(inserts.get(index, ""))
            match = INSTANCE_LINE.match(line)
            out.write(f"(INSTANCE {escape(unescape(match.group(1)))}\n" if match else line)
    print(f"{added} cell instances given their pins")


# Checks of the hand-off file and the runs behind it
def log_lines(path):
    if not Path(path).is_file():
        raise Failure(f"missing log {path}")
    return Path(path).read_text().splitlines()


def figures(lines):
    table = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            table.setdefault(match.group(1), match.group(2))
    return table


def check(arguments):
    problems = []
    checked = log_lines(arguments.log)
    verdicts = [line for line in checked if VERDICT.match(line)]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"the netlist run did not end with BENCH PASS ({verdicts[-1] if verdicts else 'no verdict'})")
    table = figures(checked)
    needed = ["window_start_ns", "window_end_ns", "lookups_per_cycle", "slot_busy_pct", "slots_busy_total",
              "slots_offered_total"]
    absent = [name for name in needed if name not in table]
    if absent:
        raise Failure(f"the netlist run printed no {' '.join(absent)}")
    banks = sorted((int(name[len("slots_busy_bank"):]), int(value)) for name, value in table.items()
                   if name.startswith("slots_busy_bank"))
    if not banks or [bank for bank, _ in banks] != list(range(len(banks))):
        raise Failure("the netlist run printed no slots_busy_bankN for every bank")
    if sum(count for _, count in banks) != int(table["slots_busy_total"]):
        problems.append(f"the banks' slots add up to {sum(count for _, count in banks)}, "
                        f"not to the total {table['slots_busy_total']}")

    # The RTL's figures, cycle for cycle
    reference_lines = log_lines(arguments.reference)
    if [line for line in reference_lines if VERDICT.match(line)][-1:] != ["BENCH PASS"]:
        problems.append("the RTL run did not end with BENCH PASS")
    reference = figures(reference_lines)
    for name in sorted(set(reference) | set(table)):
        if reference.get(name) != table.get(name):
            problems.append(f"figure {name}: RTL {reference.get(name, 'absent')}, netlist {table.get(name, 'absent')}")

    # The activity run is the checked run cut at the window's end
    activity = [line for line in log_lines(arguments.activity_log) if WINDOW_LINE.match(line)]
    prefix = [line for line in checked if WINDOW_LINE.match(line)][:len(activity)]
    if not activity or activity != prefix:
        problems.append("the activity run's window lines differ from the checked run's")
    end_ps = round(float(table["window_end_ns"]) * 1000)
    status = log_lines(arguments.status)
    if status[-1:] != [f"timeout {end_ps}"]:
        problems.append(f"the activity run did not stop at {end_ps} ps: {' '.join(status) or 'no status'}")

    # Scopes against the netlists
    modules, top = load_design(arguments.netlist)
    scope = arguments.scope.split("/")
    reader = SaifReader(arguments.saif)
    path = []
    frames = []
    scope_count = 0
    pins_seen = 0
    for event, value, number in reader.events():
        if event == "enter":
            path.append(value)
            module = None
            if len(path) > len(scope) and reader.written_name != escape(value):
                problems.append(f"SAIF instance {reader.written_name} is escaped where OpenSTA looks it up as written")
            if path == scope:
                module = modules[top]
                scope_count += 1
            elif frames and frames[-1]:
                parent = frames[-1]
                if value not in parent["module"].instances and parent["module"] is not None:
                    problems.append(f"SAIF instance {'/'.join(path)} is not in the netlist")
                    frames.append(None)
                    continue
                parent["present"].add(value)
                cell = parent["module"].instances[value][0]
                module = modules.get(cell) or Module(cell)
                module.leaf = cell not in modules
                module.pins = parent["module"], parent["module"].instances[value][1]
            frames.append({"module": module, "present": set(), "nets": set()} if module else None)
        elif event == "net":
            if frames and frames[-1]:
                frames[-1]["nets"].add(value[0])
        else:
            frame = frames.pop()
            where = "/".join(path)
            path.pop()
            if not frame:
                continue
            module = frame["module"]
            if getattr(module, "leaf", False):
                owner, pins = module.pins
                for pin, net in pin_bits(owner, pins):
                    pins_seen += 1
                    if pin not in frame["nets"]:
                        problems.append(f"pin {where}/{pin} has no entry")
                continue
            absent = sorted(set(module.instances) - frame["present"])
            for name in absent[:10]:
                problems.append(f"netlist instance {where}/{name} ({module.instances[name][0]}) has no SAIF instance")
            if len(absent) > 10:
                problems.append(f"{len(absent) - 10} more instances of {where} have no SAIF instance")
    if scope_count != 1:
        problems.append(f"scope {arguments.scope} found {scope_count} times")
    window_ns = float(table["window_end_ns"]) - float(table["window_start_ns"])
    if abs(reader.duration_ns() - window_ns) > 1e-6:
        problems.append(f"the file covers {reader.duration_ns():g} ns, the window {window_ns:g} ns")

    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems:
        raise Failure(f"{len(problems)} problems in {arguments.saif}")
    print(f"PASS {arguments.saif}: scope {arguments.scope}, {pins_seen} cell pins, {reader.duration_ns():g} ns")

    if arguments.summary:
        write_summary(arguments, table, banks)


def write_summary(arguments, table, banks):
    size = Path(arguments.saif).stat().st_size
    lines = [
        "Power-virus activity of the final netlists",
        "",
        f"file                 {Path(arguments.saif).name} (SAIF, {size} bytes)",
        f"scope                {arguments.scope}",
        f"window start         {table['window_start_ns']} ns",
        f"window end           {table['window_end_ns']} ns",
        f"lookups per cycle    {table['lookups_per_cycle']}",
        f"slots busy           {table['slots_busy_total']} of {table['slots_offered_total']} ({table['slot_busy_pct']}%)",
    ]
    for bank, count in banks:
        lines.append(f"slots busy, bank {bank}   {count} ({table[f'slot_busy_pct_bank{bank}']}%)")
    lines.append("")
    for path in arguments.netlist:
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        lines.append(f"sha256 {digest}  {Path(path).name}")
    if arguments.commands:
        lines += ["", "made by", *[f"  {command}" for command in log_lines(arguments.commands)]]
    Path(arguments.summary).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command_name", required=True)
    pins = commands.add_parser("pins", help="add cell pins to a SAIF file whose cells were folded into nets")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", required=True, help="instance path of the design, with '/'")
    pins.add_argument("--netlist", nargs="+", required=True)
    pins.add_argument("--out", required=True)
    checks = commands.add_parser("check", help="check the file and the runs behind it")
    checks.add_argument("--saif", required=True)
    checks.add_argument("--scope", required=True)
    checks.add_argument("--netlist", nargs="+", required=True)
    checks.add_argument("--log", required=True, help="the checked run on the netlists")
    checks.add_argument("--reference", required=True, help="the same run on the RTL")
    checks.add_argument("--activity-log", required=True, help="the run that wrote the activity")
    checks.add_argument("--status", required=True, help="how the activity run ended")
    checks.add_argument("--summary")
    checks.add_argument("--commands", help="the commands that made the file, for the summary")
    arguments = parser.parse_args()
    try:
        if arguments.command_name == "pins":
            add_pins(arguments)
        else:
            check(arguments)
    except (Failure, OSError, StopIteration) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
