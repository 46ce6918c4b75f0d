#!/usr/bin/env python3
"""Gate-level patch of an ECO, built from a routed level's spare cells on its own nets."""

import argparse
import collections
import gzip
import hashlib
import json
import math
import random
import re
import sys
from pathlib import Path

REGISTER_SUFFIX = re.compile(r"\$_\w+$")
NOR_CLASS = ("nor2", "aoi21", "aoi22")
NAND_CLASS = ("nand2", "oai21", "oai22")
XOR_CLASS = ("xor2", "xnor2")
# A substitute gate costs as much as this much more wire, so that plain gates go first
SUBSTITUTE_PENALTY_UM = 1.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def kind_of(master):
    base = re.sub(r"_ASAP7.*$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", base).lower()


# Liberty
def group_end(text, start):
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if opening != -1 and opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[match.end():group_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                own = body[pin.end():group_end(body, pin.end())]
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', own)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            buses = {}
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[bus.end():bus.end() + 400])
                buses[bus.group(1)] = direction.group(1) if direction else None
            cells[match.group(1)] = {
                "pins": pins,
                "buses": buses,
                "sequential": re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) is not None,
                "clock_gate": "clock_gating_integrated_cell" in body,
            }
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def compile_function(tree, mask):
    kind = tree[0]
    if kind == "var":
        name = tree[1]
        return lambda env: env[name]
    if kind == "const":
        value = mask if tree[1] else 0
        return lambda env: value
    if kind == "not":
        inner = compile_function(tree[1], mask)
        return lambda env: inner(env) ^ mask
    left = compile_function(tree[1], mask)
    right = compile_function(tree[2], mask)
    if kind == "and":
        return lambda env: left(env) & right(env)
    if kind == "or":
        return lambda env: left(env) | right(env)
    return lambda env: left(env) ^ right(env)


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for branch in tree[1:]:
        found |= function_inputs(branch)
    return found


# Layout
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """Cells, ports and connections of a DEF, with the Liberty view of each cell."""

    def __init__(self, def_path, cells, sizes):
        self.cells = cells
        self.sizes = sizes
        self.components = {}
        self.ports = {}
        self.pin_net = {}
        self.net_pins = collections.defaultdict(list)
        self.units = 1000
        section = None
        statement = []
        with open(def_path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = stripped.split()[0]
                    continue
                if stripped.startswith("END "):
                    section = None
                    statement = []
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.read_component(text)
                elif section == "PINS":
                    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    self.ports[match.group(1)] = (match.group(2), direction.group(1) if direction else None)
                elif section == "NETS":
                    match = re.match(r"-\s+(\S+)(.*)", text)
                    head = match.group(2).split(" + ")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        self.connect(instance, pin, match.group(1))
        if not self.components or not self.net_pins:
            fail(f"no components or nets read from {def_path}")

    def read_component(self, text):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", text)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        width, height = self.sizes.get(master, (0.0, 0.0))
        if place:
            x = int(place.group(2)) / self.units + width / 2
            y = int(place.group(3)) / self.units + height / 2
        else:
            x = y = None
        self.components[name] = (master, x, y)

    def connect(self, instance, pin, net):
        if instance == "PIN":
            self.net_pins[net].append(("PIN", pin))
            return
        pin = unescape(pin)
        self.pin_net[(instance, pin)] = net
        self.net_pins[net].append((instance, pin))

    def disconnect(self, instance, pin):
        net = self.pin_net.pop((instance, pin))
        self.net_pins[net].remove((instance, pin))

    def cell(self, instance):
        return self.cells.get(self.components[instance][0])

    def direction(self, instance, pin):
        if instance == "PIN":
            direction = self.ports.get(pin, (None, None))[1]
            return "output" if direction == "INPUT" else "input"
        cell = self.cell(instance)
        if cell is None:
            return None
        if pin in cell["pins"]:
            return cell["pins"][pin][0]
        return cell["buses"].get(pin.split("[")[0])

    def driver(self, net):
        for instance, pin in self.net_pins.get(net, []):
            if self.direction(instance, pin) == "output":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                if self.direction(instance, pin) != "output"]

    def place(self, instance):
        _, x, y = self.components[instance]
        return x, y

    def net_places(self, net):
        return [self.place(instance) for instance, _ in self.net_pins.get(net, [])
                if instance != "PIN" and self.place(instance)[0] is not None]

    def register_name(self, instance):
        return REGISTER_SUFFIX.sub("", unescape(instance))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Simulation, one pattern a bit of a Python integer
class NetlistModel:
    """The layout's logic between registers, macros and ports, evaluated on bit-parallel patterns."""

    def __init__(self, layout, mask):
        self.layout = layout
        self.mask = mask
        self.leaves = {}
        self.gates = {}
        compiled = {}
        for instance, (master, _, _) in layout.components.items():
            cell = layout.cells.get(master)
            if cell is None:
                continue
            for pin, (direction, function) in cell["pins"].items():
                net = layout.pin_net.get((instance, pin))
                if direction != "output" or net is None:
                    continue
                if cell["clock_gate"]:
                    self.leaves[net] = ("clock:" + unescape(instance), False)
                elif cell["sequential"]:
                    self.leaves[net] = ("reg:" + layout.register_name(instance), function.strip() == "IQN")
                elif function is None:
                    self.leaves[net] = (f"open:{unescape(instance)}/{pin}", False)
                else:
                    if (master, pin) not in compiled:
                        tree = parse_function(function)
                        compiled[(master, pin)] = (compile_function(tree, mask), sorted(function_inputs(tree)))
                    evaluate, inputs = compiled[(master, pin)]
                    self.gates[net] = (instance, evaluate, {name: layout.pin_net.get((instance, name)) for name in inputs})
        for (instance, pin), net in layout.pin_net.items():
            if net not in self.leaves and net not in self.gates and layout.direction(instance, pin) == "output":
                self.leaves[net] = (f"macro:{unescape(instance)}/{pin}", False)
        for port, (net, direction) in layout.ports.items():
            if direction == "INPUT":
                self.leaves[net] = ("port:" + unescape(port), False)
        self.fanout = collections.defaultdict(list)
        for net, (_, _, inputs) in self.gates.items():
            for source in inputs.values():
                self.fanout[source].append(net)
        self.order = self.sort()
        self.position = {net: index for index, net in enumerate(self.order)}

    def sort(self):
        order = []
        state = {}
        for start in self.gates:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    if state.get(net) != 2:
                        state[net] = 2
                        order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    fail(f"combinational loop through net {net}")
                state[net] = 1
                stack.append((net, True))
                for source in self.gates[net][2].values():
                    if source in self.gates and state.get(source) != 2:
                        stack.append((source, False))
        return order

    def simulate(self, value_of):
        values = {}
        for net, (variable, inverted) in self.leaves.items():
            value = value_of(variable)
            values[net] = value ^ self.mask if inverted else value
        for net in self.order:
            _, evaluate, inputs = self.gates[net]
            values[net] = evaluate({name: values[source] if source else 0 for name, source in inputs.items()})
        return values

    def resimulate(self, values, gated_pins, hold):
        """Values that change when some gate inputs (net, pin) see their net gated by the hold: OR
        with it or AND with its complement, by the polarity given for the pin."""
        cone = set()
        stack = [net for net, _ in gated_pins]
        while stack:
            net = stack.pop()
            if net not in cone:
                cone.add(net)
                stack.extend(self.fanout.get(net, []))
        changed = {}
        for net in sorted(cone, key=self.position.get):
            _, evaluate, inputs = self.gates[net]
            env = {}
            for name, source in inputs.items():
                value = changed.get(source, values.get(source, 0)) if source else 0
                polarity = gated_pins.get((net, name))
                if polarity:
                    value = gate_value(value, polarity, hold, self.mask)
                env[name] = value
            changed[net] = evaluate(env)
        return changed


def gate_value(value, polarity, hold, mask):
    return value | hold if polarity == "or" else value & ~hold & mask


class RtlModel:
    """A flat elaboration of the RTL in Yosys's simple cells, as JSON."""

    def __init__(self, path, top):
        module = json.loads(Path(path).read_text())["modules"][top]
        self.bit = {}
        self.aliases = collections.defaultdict(list)
        for name, info in module["netnames"].items():
            bits = info["bits"]
            offset = info.get("offset", 0)
            for index, bit in enumerate(bits):
                position = offset + (len(bits) - 1 - index if info.get("upto") else index)
                full = f"{name}[{position}]" if len(bits) > 1 or offset else name
                self.bit.setdefault(full, bit)
                if not info["hide_name"]:
                    self.aliases[bit].append(full)
        self.leaves = {}
        self.next_state = {}
        self.gates = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind.startswith("$_DFF"):
                q = connections["Q"][0]
                self.leaves[q] = ["reg:" + alias for alias in self.aliases.get(q, [])] or ["reg:?" + name]
                self.next_state[q] = connections["D"][0]
            elif kind.startswith("$_"):
                self.gates.append((kind, connections))
            else:
                for pin, bits in connections.items():
                    if cell["port_directions"].get(pin) != "output":
                        continue
                    for index, bit in enumerate(bits):
                        label = f"{pin}[{index}]" if len(bits) > 1 else pin
                        prefix = "clock:" if kind.startswith("ICG") else "macro:"
                        self.leaves[bit] = [f"{prefix}{name}" if prefix == "clock:" else f"{prefix}{name}/{label}"]
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                bits = port["bits"]
                for index, bit in enumerate(bits):
                    self.leaves[bit] = ["port:" + (f"{name}[{index}]" if len(bits) > 1 else name)]
        driver = {connections["Y"][0]: index for index, (_, connections) in enumerate(self.gates)}
        self.order = []
        state = {}
        for start in range(len(self.gates)):
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    if state.get(index) != 2:
                        state[index] = 2
                        self.order.append(index)
                    continue
                if state.get(index) == 2:
                    continue
                state[index] = 1
                stack.append((index, True))
                for pin, bits in self.gates[index][1].items():
                    if pin != "Y" and bits[0] in driver and state.get(driver[bits[0]]) != 2:
                        stack.append((driver[bits[0]], False))

    def simulate(self, value_of, mask):
        values = {"0": 0, "1": mask, "x": 0, "z": 0}
        for bit, names in self.leaves.items():
            values[bit] = value_of(names[0], names)
        for index in self.order:
            kind, pins = self.gates[index]
            a = values.get(pins.get("A", ["0"])[0], 0)
            b = values.get(pins.get("B", ["0"])[0], 0)
            if kind == "$_AND_":
                y = a & b
            elif kind == "$_OR_":
                y = a | b
            elif kind == "$_XOR_":
                y = a ^ b
            elif kind == "$_XNOR_":
                y = a ^ b ^ mask
            elif kind == "$_NAND_":
                y = (a & b) ^ mask
            elif kind == "$_NOR_":
                y = (a | b) ^ mask
            elif kind == "$_NOT_":
                y = a ^ mask
            elif kind == "$_BUF_":
                y = a
            elif kind == "$_ANDNOT_":
                y = a & (b ^ mask)
            elif kind == "$_ORNOT_":
                y = a | (b ^ mask)
            elif kind == "$_MUX_":
                select = values.get(pins["S"][0], 0)
                y = (b & select) | (a & ~select & mask)
            else:
                fail(f"RTL cell {kind} is not simulated")
            values[pins["Y"][0]] = y
        return values

    def signal(self, values, name):
        if name not in self.bit:
            fail(f"no signal {name} in the RTL")
        return values[self.bit[name]]

    def next_states(self, values):
        states = {}
        for q, d in self.next_state.items():
            for name in self.leaves[q]:
                states[name] = values.get(d, 0)
        return states

    def bus(self, name):
        width = 0
        while f"{name}[{width}]" in self.bit:
            width += 1
        return [self.bit[f"{name}[{index}]"] for index in range(width)]


# Patterns
class Stimulus:
    """Random values for every register, macro output and input port, with the compare operands
    drawn near one another, since equal and adjacent values are rare at random."""

    def __init__(self, count, seed, held):
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)
        self.values = dict(held)

    def value(self, name, aliases=None):
        names = aliases or [name]
        for alias in names:
            if alias in self.values:
                return self.values[alias]
        value = self.random.getrandbits(self.count)
        for alias in names:
            self.values[alias] = value
        return value

    def preset(self, names, value):
        for name in names:
            self.values[name] = value

    def compare_operands(self, width):
        """Bit vectors of a (seq) and b (end), where a is b, b + 1, b - 1, b + 2, b plus or minus a
        power of two, or random, and b often ends in a run of ones."""
        a_bits = [0] * width
        b_bits = [0] * width
        top = (1 << width) - 1
        for index in range(self.count):
            b = self.random.getrandbits(width)
            if self.random.random() < 0.3:
                run = self.random.randrange(1, width)
                b = (b & ~((1 << (run + 1)) - 1)) | ((1 << run) - 1)
            power = 1 << self.random.randrange(width)
            delta = self.random.choice([0, 0, 1, 1, -1, 2, power, -power, power + 1, None])
            a = self.random.getrandbits(width) if delta is None else (b + delta) & top
            for bit in range(width):
                a_bits[bit] |= ((a >> bit) & 1) << index
                b_bits[bit] |= ((b >> bit) & 1) << index
        return a_bits, b_bits

    def biased(self, probability):
        value = 0
        for index in range(self.count):
            if self.random.random() < probability:
                value |= 1 << index
        return value


def next_state_nets(layout):
    """D input of every register with a counterpart in the RTL, by register name."""
    found = {}
    for instance, (master, _, _) in layout.components.items():
        cell = layout.cells.get(master)
        if cell and cell["sequential"] and not cell["clock_gate"] and (instance, "D") in layout.pin_net:
            found["reg:" + layout.register_name(instance)] = (instance, layout.pin_net[(instance, "D")])
    return found


# Spare cells
def find_spares(layout):
    """Gates whose every input is on a tie cell's net and whose outputs drive nothing, grouped into
    clusters by the tie nets that they share."""
    tie_nets = set()
    for instance, (master, _, _) in layout.components.items():
        cell = layout.cells.get(master)
        if cell and not cell["sequential"]:
            outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
            if len(outputs) == 1 and outputs[0][1] in ("0", "1") and (instance, outputs[0][0]) in layout.pin_net:
                tie_nets.add(layout.pin_net[(instance, outputs[0][0])])
    spares = {}
    for instance, (master, x, y) in layout.components.items():
        cell = layout.cells.get(master)
        if cell is None or cell["sequential"] or x is None:
            continue
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, (direction, function) in cell["pins"].items() if direction == "output"]
        if not inputs or len(outputs) != 1:
            continue
        if not all(layout.pin_net.get((instance, pin)) in tie_nets for pin in inputs):
            continue
        out_net = layout.pin_net.get((instance, outputs[0]))
        if out_net is not None and layout.loads(out_net):
            continue
        spares[instance] = {"kind": kind_of(master), "place": (x, y), "inputs": inputs, "output": outputs[0],
                            "ties": {pin: layout.pin_net[(instance, pin)] for pin in inputs}}
    parent = {}

    def root(item):
        while parent.setdefault(item, item) != item:
            item = parent[item]
        return item

    for instance, spare in spares.items():
        for net in spare["ties"].values():
            parent[root(instance)] = root(("tie", net))
    members = collections.defaultdict(list)
    for instance in spares:
        members[root(instance)].append(instance)
    for group in members.values():
        prefix = common_prefix(group)
        xs = [spares[name]["place"][0] for name in group]
        ys = [spares[name]["place"][1] for name in group]
        label = prefix or f"cluster at ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f})"
        for name in group:
            spares[name]["cluster"] = label
    return spares


def common_prefix(names):
    prefix = names[0]
    for name in names[1:]:
        while not name.startswith(prefix):
            prefix = prefix[:-1]
    return prefix.rstrip("_")


# Cut points
class Analysis:
    """The release netlist against the patched RTL on one set of patterns."""

    def __init__(self, layout, release, patched, stimulus, hold_name):
        self.layout = layout
        self.mask = stimulus.mask
        release_values = release.simulate(stimulus.value, self.mask)
        patched_values = patched.simulate(stimulus.value, self.mask)
        self.model = NetlistModel(layout, self.mask)
        self.values = self.model.simulate(lambda name: stimulus.value(name))
        self.hold = patched.signal(patched_values, hold_name)
        self.patched_values = patched_values
        release_next = release.next_states(release_values)
        self.target = patched.next_states(patched_values)
        self.registers = {name: entry for name, entry in next_state_nets(layout).items() if name in self.target}
        unmatched = len(release.next_state) - len(self.registers)
        if unmatched:
            fail(f"{unmatched} registers of the RTL have no register of that name in the netlist")
        # Patterns on which the netlist already differs from the release's RTL (an x of the RTL) prove nothing
        self.noise = {name: self.values[net] ^ release_next[name] for name, (_, net) in self.registers.items()}
        self.noisy = sorted(name for name, value in self.noise.items() if value)
        self.changed = sorted(name for name in self.registers if self.wrong(name, self.values))
        if not self.changed:
            fail("the release netlist already computes the patched RTL")
        beyond = [name for name in self.changed if self.difference(name, self.values) & ~self.hold & self.mask]
        if beyond:
            fail(f"{len(beyond)} registers change where the hold is low, e.g. {beyond[0]}")

    def difference(self, name, values):
        net = self.registers[name][1]
        return (values.get(net, self.values[net]) ^ self.target[name]) & ~self.noise[name] & self.mask

    def wrong(self, name, values):
        return self.difference(name, values) != 0

    def wrong_after(self, cuts):
        """Registers still wrong and registers newly wrong when every cut's loads see its net gated."""
        gated_pins = {}
        gated_registers = {}
        for cut in cuts:
            for kind, key in cut["loads"]:
                if kind == "gate":
                    gated_pins[key] = cut["polarity"]
                else:
                    gated_registers[key] = cut["polarity"]
        changed = self.model.resimulate(self.values, gated_pins, self.hold) if gated_pins else {}
        still = set()
        broken = set()
        for name, (_, net) in self.registers.items():
            if net not in changed and name not in gated_registers:
                if name in self.changed:
                    still.add(name)
                continue
            value = changed.get(net, self.values[net])
            if name in gated_registers:
                value = gate_value(value, gated_registers[name], self.hold, self.mask)
            if self.wrong(name, {net: value}):
                (still if name in self.changed else broken).add(name)
        return still, broken

    def load_pins(self, net):
        """Loads of a net that a cut can move: gate inputs and register data pins."""
        loads = []
        registers = {instance: name for name, (instance, _) in self.registers.items()}
        for instance, pin in self.layout.loads(net):
            if instance == "PIN":
                continue
            gate_net = next((output for output in self.model.fanout.get(net, [])
                             if self.model.gates[output][0] == instance and self.model.gates[output][2].get(pin) == net),
                            None)
            if gate_net is not None:
                loads.append(((instance, pin), ("gate", (gate_net, pin))))
            elif instance in registers and pin == "D":
                loads.append(((instance, pin), ("register", registers[instance])))
        return loads

    def find_cuts(self, complement, candidates_per_round=60):
        """Nets to gate by the hold, each on the loads where that gives the patched RTL and breaks
        nothing, chosen greedily: the most registers put right first, then the fewest gates and
        moved pins. complement(net) tells whether the net's complement is already on a net."""
        cuts = []
        remaining = set(self.changed)
        while remaining:
            index = {name: position for position, name in enumerate(sorted(remaining))}
            reach = collections.defaultdict(int)
            for name, position in index.items():
                reach[self.registers[name][1]] |= 1 << position
            for net in list(reversed(self.model.order)) + list(self.model.leaves):
                for output in self.model.fanout.get(net, []):
                    reach[net] |= reach[output]
            # A net can put a register right only if it takes the gated value on every pattern where
            # that register is wrong: low there for an OR with the hold, high for an AND.
            wrong = {name: self.difference(name, self.values) for name in remaining}
            ranked = []
            for net, bits in reach.items():
                for polarity in ("or", "and"):
                    level = self.values[net] if polarity == "or" else ~self.values[net] & self.mask
                    count = sum(1 for name, position in index.items()
                                if bits >> position & 1 and not wrong[name] & level)
                    if count:
                        ranked.append((-count, net, polarity))
            ranked.sort()
            best = None
            for _, net, polarity in ranked[:candidates_per_round]:
                loads = self.load_pins(net)
                if not loads:
                    continue
                trial = {"net": net, "polarity": polarity, "loads": [load for _, load in loads]}
                still, _ = self.wrong_after(cuts + [trial])
                if len(still) >= len(remaining):
                    continue
                # Loads that put some register right come first, and the rest only if they are needed
                useful = []
                neutral = []
                for pin, load in loads:
                    pin_still, pin_broken = self.wrong_after(cuts + [dict(trial, loads=[load])])
                    if not pin_broken:
                        (useful if len(pin_still) < len(remaining) else neutral).append((pin, load))
                choices = []
                for moved in ([useful, useful + neutral] if neutral else [useful]):
                    still, broken = self.wrong_after(cuts + [dict(trial, loads=[load for _, load in moved])])
                    if moved and not broken and len(still) < len(remaining):
                        choices.append((len(still), len(moved), moved, still))
                if not choices:
                    continue
                _, _, moved, still = min(choices, key=lambda choice: choice[:2])
                trial["loads"] = [load for _, load in moved]
                kept = [pin for pin, _ in loads if pin not in {pin for pin, _ in moved}]
                gates = 1 + (0 if complement(net) else 1) + (1 if polarity == "and" else 0)
                score = (len(still), gates, len(moved), net, polarity)
                if best is None or score < best[0]:
                    trial.update(pins=[pin for pin, _ in moved], kept=kept, gates=gates, fixed=len(remaining) - len(still))
                    best = (score, trial)
            if best is None:
                fail(f"no net gated by the hold puts right {', '.join(sorted(remaining)[:3])}")
            cuts.append(best[1])
            remaining, _ = self.wrong_after(cuts)
        return cuts


# Logic on spares
class Literals:
    """Nets of the netlist that carry one of the patch's input functions, in either polarity."""

    def __init__(self, analysis, spares):
        self.layout = analysis.layout
        self.mask = analysis.mask
        self.functions = {}
        self.by_value = collections.defaultdict(list)
        spare_nets = {net for spare in spares.values() for net in spare["ties"].values()}
        for net, value in analysis.values.items():
            if net not in spare_nets and self.layout.net_places(net):
                self.by_value[value].append(net)
        self.places = {}

    def add(self, key, value):
        self.functions[key] = value

    def nets(self, key, inverted):
        value = self.functions[key] ^ (self.mask if inverted else 0)
        return self.by_value.get(value, [])

    def has(self, key, inverted):
        return bool(self.nets(key, inverted))

    def polarities(self, key, inverted=None):
        return [flag for flag in (False, True) if (inverted is None or flag == inverted) and self.has(key, flag)]

    def nearest(self, key, inverted, place):
        """The net of the literal closest to place, and that distance."""
        best = (math.inf, None)
        for flag in self.polarities(key, inverted):
            for net in self.nets(key, flag):
                if net not in self.places:
                    self.places[net] = self.layout.net_places(net)
                for point in self.places[net]:
                    best = min(best, (distance(place, point), net))
        return best[1], best[0]


class Gate:
    def __init__(self, role, kinds, sources, net):
        self.role = role
        self.kinds = kinds
        self.sources = sources
        self.net = net
        self.spare = None
        self.kind = None
        self.consumers = []
        self.inputs = []
        self.need_inverted = None
        self.bit = None
        for source in sources:
            if source[0] == "gate":
                source[1].consumers.append(self)


PIN_GROUPS = {
    ("inv", 1): [["A"]],
    ("xor2", 2): [["A"], ["B"]],
    ("xnor2", 2): [["A"], ["B"]],
    ("nor2", 2): [["A"], ["B"]],
    ("nand2", 2): [["A"], ["B"]],
    # An AOI gate serves as a NOR with its AND inputs joined, an OAI gate as a NAND with one
    # input of each OR left on its tie
    ("aoi21", 2): [["A1", "A2"], ["B"]],
    ("aoi22", 2): [["A1", "A2"], ["B1", "B2"]],
    ("oai21", 2): [["A1"], ["B"]],
    ("oai22", 2): [["A1"], ["B1"]],
    ("oai21", 3): [["A1"], ["A2"], ["B"]],
    ("oai22", 3): [["A1"], ["A2"], ["B1"]],
    ("aoi21", 3): [["A1"], ["A2"], ["B"]],
    ("aoi22", 3): [["A1"], ["A2"], ["B1", "B2"]],
}


class Patch:
    """The compare, the hold and the gating of the cut nets, mapped onto spare cells."""

    def __init__(self, literals, spares, cuts, width, layout):
        self.literals = literals
        self.spares = spares
        self.cuts = cuts
        self.width = width
        self.layout = layout
        self.gates = []
        self.inverters = {}
        self.free = {name for name in spares}

    def add(self, gate):
        self.gates.append(gate)
        return gate

    def literal(self, key, inverted):
        if self.literals.has(key, inverted):
            return ("literal", key, inverted)
        if not self.literals.has(key, not inverted):
            fail(f"no net carries {key} in either polarity")
        if (key, inverted) not in self.inverters:
            name = "_".join(str(part) for part in (key if isinstance(key, tuple) else (key,)))
            self.inverters[(key, inverted)] = self.add(Gate("inverter", ("inv",), [("literal", key, not inverted)],
                                                            f"eco1_{name}_{'n' if inverted else 'p'}"))
        return ("gate", self.inverters[(key, inverted)])

    def cost(self, gate, spare):
        place = self.spares[spare]["place"]
        plain = (gate.kinds[0],) + XOR_CLASS
        total = 0.0 if self.spares[spare]["kind"] in plain else SUBSTITUTE_PENALTY_UM
        for source in gate.sources:
            if source[0] == "gate":
                if source[1].spare:
                    total += distance(place, self.spares[source[1].spare]["place"])
            else:
                total += self.literals.nearest(source[1], source[2], place)[1]
        for consumer in gate.consumers:
            if consumer.spare:
                total += distance(place, self.spares[consumer.spare]["place"])
        if gate.role == "held":
            total += sum(distance(place, point) for point in gate.moved_places)
        return total

    def take(self, gate, spare):
        gate.spare = spare
        gate.kind = self.spares[spare]["kind"]
        self.free.discard(spare)

    def assign(self, gates):
        """Cheapest pairs of gate and free spare first."""
        pairs = []
        for gate in gates:
            for spare in self.free:
                if self.spares[spare]["kind"] in gate.kinds:
                    pairs.append((self.cost(gate, spare), gate.net, spare, gate))
        pairs.sort(key=lambda pair: pair[:3])
        for _, _, spare, gate in pairs:
            if gate.spare is None and spare in self.free:
                self.take(gate, spare)
        missing = [gate.net for gate in gates if gate.spare is None]
        if missing:
            fail(f"no free spare for {', '.join(missing[:5])}")

    def improve(self, passes=20):
        """Moves to free spares and swaps of like gates while the wire sum falls."""
        for _ in range(passes):
            better = False
            for gate in self.gates:
                here = self.cost(gate, gate.spare)
                best_cost, best_spare = here - 1e-6, None
                for spare in sorted(self.free):
                    if self.spares[spare]["kind"] in gate.kinds:
                        cost = self.cost(gate, spare)
                        if cost < best_cost:
                            best_cost, best_spare = cost, spare
                if best_spare:
                    self.free.add(gate.spare)
                    self.take(gate, best_spare)
                    better = True
                    continue
                for other in self.gates:
                    if other is gate or self.spares[other.spare]["kind"] not in gate.kinds \
                            or self.spares[gate.spare]["kind"] not in other.kinds:
                        continue
                    before = here + self.cost(other, other.spare)
                    mine, theirs = gate.spare, other.spare
                    self.take(gate, theirs)
                    self.take(other, mine)
                    after = self.cost(gate, theirs) + self.cost(other, mine)
                    if after < before - 1e-6:
                        better = True
                        break
                    self.take(gate, mine)
                    self.take(other, theirs)
            if not better:
                break

    def build(self):
        literals = self.literals
        misses = []
        for bit in range(1, self.width):
            if literals.polarities(("d", bit)):
                diff = ("literal", ("d", bit), None)
            else:
                for key in (("s", bit), ("e", bit)):
                    if not literals.polarities(key):
                        fail(f"no net carries {key}")
                diff_gate = self.add(Gate("diff", XOR_CLASS, [("literal", ("s", bit), None), ("literal", ("e", bit), None)],
                                          f"eco1_seq_diff_{bit}"))
                diff_gate.bit = bit
                diff = ("gate", diff_gate)
            below = bit - 1
            if literals.polarities(("kill", below)):
                kill = ("literal", ("kill", below), None)
            else:
                kinds = ()
                if literals.has(("s", below), False) and literals.has(("e", below), True):
                    kinds += NOR_CLASS
                if literals.has(("s", below), True) and literals.has(("e", below), False):
                    kinds += NAND_CLASS
                if kinds:
                    sources = [("literal", ("s", below), None), ("literal", ("e", below), None)]
                else:
                    kinds = NOR_CLASS
                    sources = [self.literal(("s", below), False), self.literal(("e", below), True)]
                kill_gate = self.add(Gate("kill", kinds, sources, f"eco1_seq_kill_{below}"))
                kill = ("gate", kill_gate)
            miss = self.add(Gate("miss", XOR_CLASS, [diff, kill], f"eco1_seq_miss_{bit}"))
            miss.bit = bit
            misses.append(miss)
        self.assign([gate for gate in self.gates if gate.role in ("inverter", "diff", "kill")])
        self.assign(misses)

        self.levels = collections.defaultdict(list)
        root = self.tree(misses, True, 0)
        for depth in sorted(self.levels, reverse=True):
            self.assign(self.levels[depth])
        exempt = self.add(Gate("exempt", NAND_CLASS, [self.literal("rst", False), self.literal("resync", True)],
                               "eco1_rst_exempt"))
        self.assign([gate for gate in self.gates if gate.spare is None])

        # A net held low is an AND with the complement of the hold, made as a NOR of the net's complement
        # and the hold. A net held high is an OAI of the exemption, the match and the net's complement.
        hold = None
        self.held = []
        for number, cut in enumerate(self.cuts):
            key = ("cut", cut["net"])
            if cut["polarity"] == "or":
                gate = Gate("held", ("oai21", "oai22"), [("gate", exempt), ("gate", root), self.literal(key, True)],
                            f"eco1_held_{number}")
            else:
                if hold is None:
                    hold = self.add(Gate("hold", NOR_CLASS, [("gate", exempt), ("gate", root)], "eco1_hold"))
                gate = Gate("held", NOR_CLASS, [self.literal(key, True), ("gate", hold)], f"eco1_held_{number}")
            gate.cut = cut
            gate.moved_places = [self.layout.place(instance) for instance, _ in cut["pins"]]
            self.held.append(self.add(gate))
        self.assign([gate for gate in self.gates if gate.spare is None and gate.role != "held"])
        self.assign(self.held)
        self.improve()
        self.resolve()

    def tree(self, items, positive, depth):
        """NOR and NAND levels by halves of the plane. A positive node is true when every bit in it
        matches, so a NOR of negative halves, and a negative node is a NAND of positive halves."""
        if len(items) == 1:
            items[0].need_inverted = positive
            return items[0]
        places = [self.spares[item.spare]["place"] if item.spare else (0, 0) for item in items]
        spread_x = max(p[0] for p in places) - min(p[0] for p in places)
        spread_y = max(p[1] for p in places) - min(p[1] for p in places)
        axis = 0 if spread_x >= spread_y else 1
        ordered = [item for _, item in sorted(zip(places, items), key=lambda pair: (pair[0][axis], pair[1].net))]
        half = len(ordered) // 2
        left = self.tree(ordered[:half], not positive, depth + 1)
        right = self.tree(ordered[half:], not positive, depth + 1)
        node = self.add(Gate("match" if positive else "mismatch", NOR_CLASS if positive else NAND_CLASS,
                             [("gate", left), ("gate", right)], f"eco1_seq_match_{depth}_{len(self.levels[depth])}"))
        self.levels[depth].append(node)
        return node

    def resolve(self):
        """Literal nets and polarities, so that each miss gate gives the polarity its tree level needs."""
        for gate in self.gates:
            if gate.role == "miss":
                self.resolve_bit(gate, self.spares[gate.spare]["place"])
        for gate in self.gates:
            if not gate.inputs:
                place = self.spares[gate.spare]["place"]
                gate.inputs = [self.source_net(source, place) for source in gate.sources]

    def source_net(self, source, place, inverted=None):
        if source[0] == "gate":
            return source[1].net
        net, _ = self.literals.nearest(source[1], source[2] if inverted is None else inverted, place)
        return net

    def resolve_bit(self, miss, place):
        diff_source, kill_source = miss.sources
        options = []
        diff_choices = []
        if diff_source[0] == "literal":
            for flag in self.literals.polarities(diff_source[1]):
                net, far = self.literals.nearest(diff_source[1], flag, place)
                diff_choices.append((flag, far, None, net))
        else:
            gate = diff_source[1]
            gate_place = self.spares[gate.spare]["place"]
            for s_flag in self.literals.polarities(gate.sources[0][1]):
                for e_flag in self.literals.polarities(gate.sources[1][1]):
                    s_net, s_far = self.literals.nearest(gate.sources[0][1], s_flag, gate_place)
                    e_net, e_far = self.literals.nearest(gate.sources[1][1], e_flag, gate_place)
                    flag = s_flag ^ e_flag ^ (gate.kind == "xnor2")
                    diff_choices.append((flag, s_far + e_far, (s_net, e_net), gate.net))
        kill_choices = []
        if kill_source[0] == "literal":
            for flag in self.literals.polarities(kill_source[1]):
                net, far = self.literals.nearest(kill_source[1], flag, place)
                kill_choices.append((flag, far, None, net))
        else:
            gate = kill_source[1]
            gate_place = self.spares[gate.spare]["place"]
            flag = gate.kind in NAND_CLASS
            if gate.sources[0][0] == "literal" and gate.sources[0][2] is None:
                s_net, s_far = self.literals.nearest(gate.sources[0][1], flag, gate_place)
                e_net, e_far = self.literals.nearest(gate.sources[1][1], not flag, gate_place)
                kill_choices.append((flag, s_far + e_far, (s_net, e_net), gate.net))
            else:
                nets = tuple(self.source_net(source, gate_place) for source in gate.sources)
                kill_choices.append((flag, 0.0, nets, gate.net))
        for diff in diff_choices:
            for kill in kill_choices:
                if diff[0] ^ kill[0] ^ (miss.kind == "xnor2") == miss.need_inverted:
                    options.append((diff[1] + kill[1], diff, kill))
        if not options:
            # Neither input can change polarity here, so the miss gate moves to the other kind
            other = "xnor2" if miss.kind == "xor2" else "xor2"
            spares = [spare for spare in self.free if self.spares[spare]["kind"] == other]
            if not spares or miss.kinds == (other,):
                fail(f"bit {miss.bit}: no choice of polarities gives the miss gate the polarity it needs")
            self.free.add(miss.spare)
            self.take(miss, min(spares, key=lambda spare: (self.cost(miss, spare), spare)))
            miss.kinds = (other,)
            return self.resolve_bit(miss, self.spares[miss.spare]["place"])
        _, diff, kill = min(options, key=lambda option: option[0])
        miss.inputs = [diff[3], kill[3]]
        if diff_source[0] == "gate":
            diff_source[1].inputs = list(diff[2])
        if kill_source[0] == "gate":
            kill_source[1].inputs = list(kill[2])

    def rows(self):
        rows = []
        order = {"inverter": 0, "diff": 1, "kill": 1, "miss": 2, "match": 3, "mismatch": 3, "exempt": 4, "hold": 5,
                 "held": 6}
        for gate in sorted(self.gates, key=lambda gate: (order[gate.role], gate.net)):
            spare = self.spares[gate.spare]
            groups = PIN_GROUPS[(gate.kind, len(gate.inputs))]
            for pins, net in zip(groups, gate.inputs):
                for pin in pins:
                    rows.append(("disconnect", gate.spare, pin, spare["ties"][pin]))
                    rows.append(("connect", gate.spare, pin, net))
            rows.append(("connect", gate.spare, spare["output"], gate.net))
        for gate in self.held:
            for instance, pin in gate.cut["pins"]:
                rows.append(("disconnect", instance, pin, gate.cut["net"]))
                rows.append(("connect", instance, pin, gate.net))
        return rows


# Patched netlist
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def verilog_key(expression):
    return expression.replace("\\", "").strip()


def write_netlist(source, rows, target):
    """The netlist with the connection changes applied and the new nets declared."""
    statements = Path(source).read_text().split(";")
    instances = {}
    expressions = {}
    last_wire = None
    for index, statement in enumerate(statements):
        if re.match(r"\s*wire\b", statement):
            last_wire = index
        match = INSTANCE.match(statement)
        if not match or match.group(2) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[unescape(match.group(3).strip())] = index
        for _, expression in CONNECTION.findall(match.group(4)):
            if expression:
                expressions.setdefault(verilog_key(expression), expression)
    edits = collections.OrderedDict()
    new_nets = []
    for action, instance, pin, net in rows:
        name = unescape(instance)
        if name not in instances:
            fail(f"instance {instance} is not in {source}")
        if name not in edits:
            match = INSTANCE.match(statements[instances[name]])
            edits[name] = (match, collections.OrderedDict(CONNECTION.findall(match.group(4))))
        pins = edits[name][1]
        if action == "disconnect":
            pins[pin] = None
            continue
        key = unescape(net)
        if key not in expressions:
            if not key.startswith("eco1_"):
                fail(f"net {net} is not in {source}")
            expressions[key] = key
            new_nets.append(key)
        pins[pin] = expressions[key]
    for name, (match, pins) in edits.items():
        indent, master, instance = match.group(1), match.group(2), match.group(3)
        body = ",\n    ".join(f".{pin}({expression})" for pin, expression in pins.items() if expression is not None)
        statements[instances[name]] = f"{indent}{master} {instance}{'' if instance.endswith(' ') else ' '}({body})"
    if last_wire is None:
        fail(f"no wire declarations in {source}")
    statements[last_wire] += "".join(f";\n wire {net}" for net in new_nets)
    Path(target).write_text(";".join(statements))
    return new_nets


def read_rows(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["action", "instance", "pin", "net"]:
        fail(f"{path} has no header line 'action instance pin net'")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("connect", "disconnect"):
            fail(f"{path}:{number}: cannot read '{line}'")
        rows.append(tuple(fields))
    return rows


def write_rows(path, rows):
    with open(path, "w") as handle:
        handle.write("action\tinstance\tpin\tnet\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def apply_rows(layout, rows):
    for action, instance, pin, net in rows:
        if action == "disconnect":
            if layout.pin_net.get((instance, pin)) != net:
                fail(f"{instance}/{pin} is not on {net}")
            layout.disconnect(instance, pin)
        else:
            if (instance, pin) in layout.pin_net:
                fail(f"{instance}/{pin} is still on {layout.pin_net[(instance, pin)]}")
            layout.connect(instance, pin, net)


# Build
def stimulus_for(args, patched, seed):
    held = {}
    for setting in args.constant:
        name, value = setting.split("=")
        held["port:" + name] = int(value)
    stimulus = Stimulus(args.patterns, seed, held)
    operands = []
    for name in (args.seq, args.end):
        bits = patched.bus(name)
        if not bits or any(bit not in patched.leaves for bit in bits):
            fail(f"{name} is not a register bus of the RTL")
        operands.append(bits)
    if len(operands[0]) != len(operands[1]):
        fail(f"{args.seq} and {args.end} differ in width")
    a_bits, b_bits = stimulus.compare_operands(len(operands[0]))
    for bits, values in zip(operands, (a_bits, b_bits)):
        for bit, value in zip(bits, values):
            stimulus.preset(patched.leaves[bit], value)
    for name, probability in ((args.rst, 0.75), (args.resync, 0.25)):
        bit = patched.bit.get(name)
        if bit not in patched.leaves:
            fail(f"{name} is not a register of the RTL")
        stimulus.preset(patched.leaves[bit], stimulus.biased(probability))
    return stimulus, operands


def rtl_label(analysis, release_values, release, net):
    value = analysis.values[net]
    for name, bit in release.bit.items():
        if name.startswith("$") or not isinstance(bit, int):
            continue
        if release_values.get(bit) == value:
            return name
        if release_values.get(bit) == value ^ analysis.mask:
            return "!" + name
    return ""


def build(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = read_liberty(args.liberty)
    layout = Layout(args.def_file, cells, read_lef_sizes(args.lef))
    release = RtlModel(args.release_rtl, args.top)
    patched = RtlModel(args.patched_rtl, args.top)

    # Registers that change and the cut points
    stimulus, operands = stimulus_for(args, patched, args.seed)
    analysis = Analysis(layout, release, patched, stimulus, args.hold)
    release_values = release.simulate(stimulus.value, stimulus.mask)
    print(f"{len(analysis.changed)} registers change under the patched RTL; "
          f"{len(analysis.noisy)} read an x of the RTL on some patterns")

    # Input functions and their nets
    spares = find_spares(layout)
    literals = Literals(analysis, spares)
    mask = stimulus.mask
    width = len(operands[0])
    for bit in range(width):
        s = analysis.patched_values[operands[0][bit]]
        e = analysis.patched_values[operands[1][bit]]
        literals.add(("s", bit), s)
        literals.add(("e", bit), e)
        literals.add(("d", bit), s ^ e)
        literals.add(("kill", bit), ~s & e & mask)
    literals.add("rst", analysis.patched_values[patched.bit[args.rst]])
    literals.add("resync", analysis.patched_values[patched.bit[args.resync]])

    def complement(net):
        return bool(literals.by_value.get(analysis.values[net] ^ mask))

    cuts = analysis.find_cuts(complement)
    for cut in cuts:
        literals.add(("cut", cut["net"]), analysis.values[cut["net"]])
        cut["label"] = rtl_label(analysis, release_values, release, cut["net"])
        print(f"cut {cut['net']} ({cut['label'] or 'no RTL name'}), {cut['polarity']} hold, "
              f"puts {cut['fixed']} registers right, {len(cut['pins'])} pins moved, {len(cut['kept'])} kept")

    # Spares
    patch = Patch(literals, spares, cuts, width, layout)
    patch.build()
    rows = patch.rows()

    # Check on new patterns: the patched netlist must give the patched RTL's next state everywhere
    check_stimulus, _ = stimulus_for(args, patched, args.seed + 1)
    check = Analysis(layout, release, patched, check_stimulus, args.hold)
    apply_rows(layout, rows)
    model = NetlistModel(layout, check.mask)
    values = model.simulate(lambda name: check_stimulus.value(name))
    wrong = [name for name in check.registers if check.wrong(name, values)]
    if wrong:
        fail(f"the patched netlist differs from the patched RTL at {len(wrong)} registers, e.g. {wrong[0]}")
    print(f"PASS simulation: the patched netlist gives the patched RTL's next state at all {len(check.registers)} "
          f"registers on {args.patterns} new patterns")

    write_rows(out / "connections.tsv", rows)
    new_nets = write_netlist(args.netlist, rows, out / f"{args.top}.v")
    sources = {path: hashlib.sha256(Path(path).read_bytes()).hexdigest() for path in (args.def_file, args.netlist)}
    summary = write_summary(out / "summary.txt", patch, analysis, rows, new_nets, layout, sources)
    print(summary)


def connection_length(patch, gate, layout):
    place = patch.spares[gate.spare]["place"]
    lengths = []
    for net in gate.inputs:
        if net.startswith("eco1_"):
            source = next(other for other in patch.gates if other.net == net)
            lengths.append(distance(place, patch.spares[source.spare]["place"]))
        else:
            lengths.append(min(distance(place, layout.place(instance)) for instance, _ in layout.net_pins[net]
                               if instance not in ("PIN", gate.spare)))
    if gate.role == "held":
        lengths += [distance(place, point) for point in gate.moved_places]
    return max(lengths)


def write_summary(path, patch, analysis, rows, new_nets, layout, sources):
    lines = [f"Built on {Path(name).name} (SHA-256 {digest})" for name, digest in sources.items()]
    lines.append("")
    groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", name[4:]) for name in analysis.changed)
    lines.append(f"Registers whose next state changes: {len(analysis.changed)}")
    for name, count in sorted(groups.items()):
        lines.append(f"  {name}\t{count}")
    lines.append("")
    lines.append("Cuts (net, RTL function, gating, registers put right, pins moved, pins kept):")
    for cut in patch.cuts:
        moved = " ".join(f"{instance}/{pin}" for instance, pin in cut["pins"])
        kept = " ".join(f"{instance}/{pin}" for instance, pin in cut["kept"]) or "-"
        lines.append(f"  {cut['net']}\t{cut['label'] or '-'}\t{cut['polarity']} hold\t{cut['fixed']}\t{moved}\t{kept}")
    lines.append("")
    kinds = collections.Counter(gate.kind for gate in patch.gates)
    lines.append(f"Gates: {len(patch.gates)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    roles = collections.Counter(gate.role for gate in patch.gates)
    lines.append("By role: " + ", ".join(f"{role} {count}" for role, count in sorted(roles.items())))
    lines.append(f"New nets: {len(new_nets)}")
    lines.append(f"Pin changes: {sum(1 for row in rows if row[0] == 'connect')} connections, "
                 f"{sum(1 for row in rows if row[0] == 'disconnect')} disconnections")
    lines.append(f"Spare gates: {len(patch.spares)}, used {len(patch.gates)}, free {len(patch.spares) - len(patch.gates)}")
    lines.append("")
    lines.append("Spares used by cluster (cluster, x um, y um, gates by kind, longest connection um):")
    clusters = collections.defaultdict(list)
    for gate in patch.gates:
        clusters[patch.spares[gate.spare]["cluster"]].append(gate)
    for cluster, gates in sorted(clusters.items()):
        places = [patch.spares[gate.spare]["place"] for gate in gates]
        counts = collections.Counter(gate.kind for gate in gates)
        longest = max(connection_length(patch, gate, layout) for gate in gates)
        lines.append(f"  {cluster}\t{sum(p[0] for p in places) / len(places):.1f}\t{sum(p[1] for p in places) / len(places):.1f}\t"
                     f"{' '.join(f'{kind}:{count}' for kind, count in sorted(counts.items()))}\t{longest:.1f}")
    lines.append("")
    lines.append("Gates (net, role, spare, kind, inputs, longest connection um):")
    for gate in sorted(patch.gates, key=lambda gate: gate.net):
        lines.append(f"  {gate.net}\t{gate.role}\t{gate.spare}\t{gate.kind}\t{' '.join(gate.inputs)}\t"
                     f"{connection_length(patch, gate, layout):.1f}")
    lengths = sorted(connection_length(patch, gate, layout) for gate in patch.gates)
    lines.append("")
    lines.append(f"Longest connection of a gate: median {lengths[len(lengths) // 2]:.1f} um, largest {lengths[-1]:.1f} um")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("build", help="find the patch and write its connections, netlist and summary")
    make.add_argument("--def", dest="def_file", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--liberty", nargs="+", required=True)
    make.add_argument("--lef", nargs="+", required=True)
    make.add_argument("--release-rtl", required=True, help="flat elaboration of the release's RTL (Yosys JSON)")
    make.add_argument("--patched-rtl", required=True, help="flat elaboration of the patched RTL (Yosys JSON)")
    make.add_argument("--top", required=True)
    make.add_argument("--seq", required=True, help="register bus compared")
    make.add_argument("--end", required=True, help="register bus that it is compared with")
    make.add_argument("--rst", required=True, help="register that asks for the check")
    make.add_argument("--resync", required=True, help="register that exempts from the check")
    make.add_argument("--hold", required=True, help="the patched RTL's hold signal")
    make.add_argument("--constant", nargs="*", default=[], help="input ports held, as NAME=VALUE")
    make.add_argument("--patterns", type=int, default=4096)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--out", required=True)
    apply = commands.add_parser("apply", help="write a netlist with the connections of a patch file applied")
    apply.add_argument("--netlist", required=True)
    apply.add_argument("--connections", required=True)
    apply.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "build":
        build(args)
    else:
        new_nets = write_netlist(args.netlist, read_rows(args.connections), args.out)
        print(f"{args.out}: {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
