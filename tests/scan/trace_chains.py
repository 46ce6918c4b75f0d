#!/usr/bin/env python3
"""Trace every scan chain of a netlist and write the shift bench that checks them."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_modules  # noqa: E402

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MAX_BUFFER_DEPTH = 32


class Library:
    """Pin directions and widths of cells, from their simulation models."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for name, module in read_modules(path, full=False).items():
                self.cells.setdefault(name, module)

    def find(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        return self.cells.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))


class Scope:
    """One module's connectivity: net aliases, loads and ports, by bit."""

    def __init__(self, module, library, design):
        self.module = module
        self.parent = {}
        self.loads = {}
        self.port_of = {}
        self.pins = {}
        self.cells = {}
        self.drivers = []

        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(left), reversed(right)):
                self.join(left_bit, right_bit)

        for cell, name, pins in module.instances:
            master = design.get(cell) or library.find(cell)
            if master is None:
                if pins:
                    raise NetlistError(f"no model of cell {cell} (instance {name})")
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, bits in pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin} (instance {name})")
                width = master.pin_width(pin)
                open_bits = [f"{name}/{pin}/open{index}" for index in range(width)]
                bits = (open_bits + bits)[-width:]
                self.pins[name][pin] = bits
                if direction == "output":
                    for bit in bits:
                        self.drivers.append((bit, name, pin))
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((name, pin, index))

        for port in module.ports:
            for index, bit in enumerate(module.bits(port)):
                self.port_of.setdefault(self.find(bit), []).append((port, index))

    def driver(self, net):
        """The instance and pin that drive a net, or None."""
        if not hasattr(self, "driver_of"):
            self.driver_of = {self.find(bit): (name, pin) for bit, name, pin in self.drivers}
        return self.driver_of.get(net)

    def find(self, bit):
        parent = self.parent.get(bit, bit)
        if parent == bit:
            return bit
        root = self.find(parent)
        self.parent[bit] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay roots, so a tied net is seen as a constant
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def pin_net(self, instance, pin, index):
        bits = self.pins[instance].get(pin)
        return self.find(bits[index]) if bits else f"{instance}/{pin}/open{index}"


class Tracer:
    def __init__(self, design, library, scan_in, scan_out, gate_enables):
        self.design = design
        self.library = library
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.gate_enables = set(gate_enables)
        self.scopes = {}
        self.summaries = {}

    def scope(self, name):
        if name not in self.scopes:
            self.scopes[name] = Scope(self.design[name], self.library, self.design)
        return self.scopes[name]

    def cell_kind(self, cell):
        if cell in self.design:
            return "module"
        master = self.library.find(cell)
        inputs = [pin for pin, direction in master.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
        base = VT_SUFFIX.sub("", cell)
        if "SI" in inputs and "SE" in inputs and len(outputs) == 1:
            return "flop"
        if len(inputs) == 1 and len(outputs) == 1:
            if base.startswith("INV"):
                return "inverter"
            if base.startswith(("BUF", "HB")):
                return "buffer"
        if len(inputs) == 2 and len(outputs) == 1 and base.startswith("AND2"):
            return "and2"
        return "other"

    def from_gate_enable(self, scope, net, depth=0, inverted=0):
        """Whether a net carries one of the module's test inputs that may gate a chain's end
        (test_mode or scan_en, both high in shift), through buffers and an even number of
        inverters only."""
        for port, _ in scope.port_of.get(net, []):
            if port in self.gate_enables and scope.module.directions[port] == "input":
                return inverted == 0
        driver = scope.driver(net)
        if driver is None or depth >= MAX_BUFFER_DEPTH:
            return False
        instance, _ = driver
        cell = scope.cells.get(instance)
        kind = self.cell_kind(cell) if cell is not None else None
        if kind not in ("buffer", "inverter"):
            return False
        master = self.library.find(cell)
        source = next(p for p, d in master.directions.items() if d == "input")
        return self.from_gate_enable(scope, scope.pin_net(instance, source, 0), depth + 1,
                                     inverted ^ (kind == "inverter"))

    def next_elements(self, scope, net, depth=0):
        """Chain elements fed from a net, looking through buffers and inverters.

        A chain enters a flop at its scan input and a module at its scan input port, and leaves
        at the scan output port; functional loads of the same net are not part of it."""
        elements = []
        for instance, pin, index in scope.loads.get(net, []):
            cell = scope.cells[instance]
            kind = self.cell_kind(cell)
            if kind == "flop" and pin == "SI":
                elements.append(("flop", instance, 0))
            elif kind in ("buffer", "inverter") and depth < MAX_BUFFER_DEPTH:
                master = self.library.find(cell)
                output = next(p for p, d in master.directions.items() if d == "output")
                inverted = 1 if kind == "inverter" else 0
                for element in self.next_elements(scope, scope.pin_net(instance, output, 0), depth + 1):
                    elements.append(element[:-1] + (element[-1] ^ inverted,))
            elif kind == "and2" and depth < MAX_BUFFER_DEPTH:
                # A gate that passes the chain in shift, with a test input on its other
                # input; a gate on anything else ends the chain here.
                master = self.library.find(cell)
                inputs = [p for p, d in master.directions.items() if d == "input"]
                other = next(p for p in inputs if p != pin)
                if self.from_gate_enable(scope, scope.pin_net(instance, other, 0)):
                    output = next(p for p, d in master.directions.items() if d == "output")
                    elements += self.next_elements(scope, scope.pin_net(instance, output, 0), depth + 1)
            elif kind == "module" and pin == self.scan_in:
                elements.append(("module", (instance, pin, index), 0))
        for port, index in scope.port_of.get(net, []):
            if port == self.scan_out and scope.module.directions[port] == "output":
                elements.append(("port", (port, index), 0))
        return elements

    def walk(self, module_name, start_net, seen):
        """Follow a chain from a net to an output port of the module.

        Gives (end port bit, flops, inversions) or raises NetlistError with the reason."""
        scope = self.scope(module_name)
        net = start_net
        flops = []
        inversions = 0
        while True:
            elements = self.next_elements(scope, net)
            if not elements:
                last = flops[-1] if flops else "the scan input"
                raise NetlistError(f"broken after {last} ({len(flops)} flops): net {net} "
                                   "goes to no further scan flop or scan output")
            if len(elements) > 1:
                names = ", ".join(str(element[1]) for element in elements[:4])
                raise NetlistError(f"forks after {len(flops)} flops at net {net}: {names}")
            kind, target, inverted = elements[0]
            inversions += inverted
            if kind == "port":
                return target, flops, inversions
            if kind == "flop":
                path = f"{module_name}/{target}"
                if path in seen:
                    raise NetlistError(f"loops back to {target} after {len(flops)} flops")
                seen.add(path)
                flops.append(target)
                master = self.library.find(scope.cells[target])
                output = next(p for p, d in master.directions.items() if d == "output")
                inversions += 1 if output.endswith("N") else 0
                net = scope.pin_net(target, output, 0)
            else:
                instance, pin, index = target
                child = scope.cells[instance]
                (out_port, out_index), child_flops, child_inversions = self.summary(child, pin, index)
                flops += [f"{instance}/{flop}" for flop in child_flops]
                inversions += child_inversions
                net = scope.pin_net(instance, out_port, out_index)

    def summary(self, module_name, port, index):
        key = (module_name, port, index)
        if key not in self.summaries:
            scope = self.scope(module_name)
            start = scope.find(scope.module.bits(port)[index])
            try:
                self.summaries[key] = self.walk(module_name, start, set())
            except NetlistError as error:
                self.summaries[key] = error
        result = self.summaries[key]
        if isinstance(result, NetlistError):
            raise NetlistError(f"inside {module_name} from {port}[{index}]: {result}")
        return result

    def flop_counts(self, module_name):
        """Scan flops and plain flops below a module."""
        scope = self.scope(module_name)
        scan, plain = 0, 0
        for cell in scope.cells.values():
            kind = self.cell_kind(cell)
            if kind == "flop":
                scan += 1
            elif kind == "module":
                below = self.flop_counts(cell)
                scan += below[0]
                plain += below[1]
            elif VT_SUFFIX.sub("", cell).startswith("DFF"):
                plain += 1
        return scan, plain


def pattern_for(chain, length):
    generator = random.Random(chain * 7919 + 17)
    while True:
        bits = [generator.randint(0, 1) for _ in range(length)]
        if 0 < sum(bits) < length:
            return bits


def write_bench(path, top, chains, patterns, scan_in, scan_out, clock_ns):
    widths = {port: top.pin_width(port) for port in top.ports}
    ranges = {port: (f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else "")
              for port in top.ports}
    count = widths[scan_in]
    total_cycles = max(chain["length"] + len(patterns[chain["index"]]) for chain in chains) + 2
    lines = [
        "// Generated by tests/scan/trace_chains.py; shift check of every traced chain",
        "module scan_tb;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {total_cycles};",
        "",
        "  logic shift_clk = 1'b0;",
        f"  logic {ranges[scan_in]}scan_in_drive = '0;",
        f"  logic {ranges[scan_out]}scan_out_seen;",
        "  int chain_port [CHAINS];",
        "  int chain_length [CHAINS];",
        "  int chain_pattern_length [CHAINS];",
        "  bit chain_inverts [CHAINS];",
        f"  bit [{max(len(bits) for bits in patterns.values()) - 1}:0] chain_pattern [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "  int first_known [CHAINS];",
        "  int failed;",
        "",
        "  initial begin",
    ]
    for slot, chain in enumerate(chains):
        bits = patterns[chain["index"]]
        text = "".join(str(bit) for bit in reversed(bits))
        lines += [
            f"    chain_port[{slot}] = {chain['index']};",
            f"    chain_length[{slot}] = {chain['length']};",
            f"    chain_pattern_length[{slot}] = {len(bits)};",
            f"    chain_inverts[{slot}] = 1'b{chain['inversions'] % 2};",
            f"    chain_pattern[{slot}] = {len(bits)}'b{text};",
            f"    first_known[{slot}] = -1;",
        ]
    lines += [
        "  end",
        "",
        f"  {top.name} dut (",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port == scan_in:
            value = "scan_in_drive"
        elif port == scan_out:
            value = "scan_out_seen"
        elif direction != "input":
            value = ""
        elif re.search(r"(^|_)clk$", port):
            value = "shift_clk"
        elif port in ("test_mode", "scan_en") or port.endswith("rst_n"):
            value = f"{{{widths[port]}{{1'b1}}}}"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Check after each rising edge, then drive the next bit",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int slot = 0; slot < CHAINS; slot++) begin",
        "        automatic int bit_index = cycle - chain_length[slot];",
        "        automatic logic expected;",
        "        automatic logic seen = scan_out_seen[chain_port[slot]];",
        "        if (first_known[slot] < 0 && (seen === 1'b0 || seen === 1'b1)) first_known[slot] = cycle;",
        "        if (bit_index >= 0 && bit_index < chain_pattern_length[slot]) begin",
        "          expected = chain_pattern[slot][bit_index] ^ chain_inverts[slot];",
        "          if (seen !== expected) begin",
        "            if (mismatches[slot] == 0) first_mismatch[slot] = cycle;",
        "            mismatches[slot]++;",
        "          end",
        "        end",
        "      end",
        "      for (int slot = 0; slot < CHAINS; slot++) begin",
        "        scan_in_drive[chain_port[slot]] = cycle < chain_pattern_length[slot] ? chain_pattern[slot][cycle] : 1'b0;",
        "      end",
        f"      #({clock_ns / 2:.3f}) shift_clk = 1'b1;",
        f"      #({clock_ns / 2:.3f}) shift_clk = 1'b0;",
        "    end",
        "    for (int slot = 0; slot < CHAINS; slot++) begin",
        "      if (mismatches[slot] != 0) begin",
        "        failed++;",
        "        if (first_known[slot] < 0)",
        "          $display(\"chain %0d (%0d flops): %0d of %0d bits wrong, output never known\", chain_port[slot],",
        "                   chain_length[slot], mismatches[slot], chain_pattern_length[slot]);",
        "        else",
        "          $display(\"chain %0d (%0d flops): %0d of %0d bits wrong, first at cycle %0d, output known from cycle %0d\",",
        "                   chain_port[slot], chain_length[slot], mismatches[slot], chain_pattern_length[slot],",
        "                   first_mismatch[slot], first_known[slot]);",
        "      end",
        "    end",
        "    if (failed == 0) begin",
        "      $display(\"%0d chains shifted %0d cycles\", CHAINS, CYCLES);",
        "      $display(\"SCAN PASS\");",
        "    end else begin",
        "      $error(\"SCAN FAIL: %0d of %0d chains gave the wrong sequence\", failed, CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and memory models")
    parser.add_argument("--top", help="top module; by default the one that no other instantiates")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--gate-enable", nargs="+", default=["test_mode", "scan_en"],
                        help="test inputs, high in shift, that may gate a chain's end")
    parser.add_argument("--limit", type=int, default=300, help="longest chain allowed")
    parser.add_argument("--target", type=int, default=280, help="longest chain the design aims at")
    parser.add_argument("--extra", type=int, default=16, help="pattern bits beyond the chain length")
    parser.add_argument("--clock-ns", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    try:
        design = {}
        for path in args.netlist:
            design.update(read_modules(path, full=True))
        library = Library(args.cells)
    except (NetlistError, OSError) as error:
        sys.exit(f"FAIL: {error}")

    instantiated = {cell for module in design.values() for cell, _, _ in module.instances}
    tops = [name for name in design if name not in instantiated]
    top_name = args.top or (tops[0] if len(tops) == 1 else None)
    if top_name not in design:
        sys.exit(f"FAIL: top module not found (candidates: {', '.join(tops)})")
    top = design[top_name]
    for port in (args.scan_in, args.scan_out):
        if port not in top.directions:
            sys.exit(f"FAIL: {top_name} has no port {port}")

    tracer = Tracer(design, library, args.scan_in, args.scan_out, args.gate_enable)
    scope = tracer.scope(top_name)
    problems = []
    chains = []
    scan_inputs = list(reversed(top.bits(args.scan_in)))
    for index, bit in enumerate(scan_inputs):
        start = scope.find(bit)
        try:
            (port, port_index), flops, inversions = tracer.walk(top_name, start, set())
        except NetlistError as error:
            problems.append(f"chain {index}: {error}")
            continue
        end_index = top.pin_width(port) - 1 - port_index
        if port != args.scan_out or end_index != index:
            problems.append(f"chain {index}: ends at {port}[{end_index}], not {args.scan_out}[{index}]")
            continue
        if not flops:
            problems.append(f"chain {index}: holds no flop")
            continue
        if len(flops) > args.limit:
            problems.append(f"chain {index}: {len(flops)} flops, over the limit of {args.limit}")
        chains.append({"index": index, "length": len(flops), "inversions": inversions,
                       "first": flops[0], "last": flops[-1]})

    chained = sum(chain["length"] for chain in chains)
    scan_flops, plain_flops = tracer.flop_counts(top_name)
    if scan_flops > chained and not problems:
        problems.append(f"{scan_flops - chained} of {scan_flops} scan flops lie on no chain")

    with open(args.report, "w") as report:
        report.write(f"top {top_name}, {top.pin_width(args.scan_in)} scan inputs, {scan_flops} scan flops, "
                     f"{plain_flops} flops without scan\n")
        report.write("chain\tflops\tinversions\tfirst\tlast\n")
        for chain in chains:
            report.write(f"{chain['index']}\t{chain['length']}\t{chain['inversions']}\t{chain['first']}\t{chain['last']}\n")
        for problem in problems:
            report.write(f"FAIL {problem}\n")

    lengths = [chain["length"] for chain in chains]
    print(f"{top_name}: {len(chains)} of {top.pin_width(args.scan_in)} chains traced, "
          f"{chained} of {scan_flops} scan flops, {plain_flops} flops without scan")
    if lengths:
        print(f"chain length {min(lengths)} to {max(lengths)} flops "
              f"(limit {args.limit}, design target {args.target})")
        over_target = [chain["index"] for chain in chains if args.target < chain["length"] <= args.limit]
        if over_target:
            print(f"note: {len(over_target)} chains exceed the design target of {args.target}: {over_target}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"... and {len(problems) - 40} more")
    if not chains:
        sys.exit("FAIL: no scan chain found")
    if problems:
        sys.exit(1)

    patterns = {chain["index"]: pattern_for(chain["index"], chain["length"] + args.extra) for chain in chains}
    write_bench(args.bench, top, chains, patterns, args.scan_in, args.scan_out, args.clock_ns)
    print(f"bench written: {args.bench}")


if __name__ == "__main__":
    main()
