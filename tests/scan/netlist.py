"""Reader for structural Verilog netlists and the port lists of cell models."""

import re
from pathlib import Path

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`\w+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<other>.)
    """,
    re.VERBOSE | re.DOTALL,
)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor")
SKIPPED_BLOCKS = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                  "table": "endtable", "generate": "endgenerate"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        tokens.append(match.group())
    return tokens


def evaluate(tokens, parameters):
    """Value of a constant expression such as 64-1 or WIDTH-1."""
    text = ""
    for token in tokens:
        if token in parameters:
            text += str(parameters[token])
        elif re.fullmatch(r"[0-9+\-*/() ]+", token):
            text += token
        else:
            raise NetlistError(f"cannot evaluate {' '.join(tokens)}")
    return int(eval(text.replace("/", "//"), {"__builtins__": {}}))


def constant_bits(token):
    """Bits of a sized or plain number, most significant first, as '0', '1', 'x' or 'z'."""
    if "'" not in token:
        return list(format(int(token), "032b"))
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = list(format(int(digits), "b"))
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * per_digit
            else:
                bits += list(format(int(digit, base), f"0{per_digit}b"))
    bits = bits[-width:]
    return [bits[0] if bits and bits[0] in "xz" else "0"] * (width - len(bits)) + bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name to direction
        self.ranges = {}           # net or port name to (msb, lsb)
        self.parameters = {}
        self.instances = []        # (cell, instance name, {pin: [net bits]})
        self.assigns = []          # ([left bits], [right bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def pin_width(self, pin):
        if pin in self.ranges:
            msb, lsb = self.ranges[pin]
            return abs(msb - lsb) + 1
        return 1


# Net names keep the backslash of an escaped name, so that \bus[3] and bit 3 of bus stay apart
class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of text")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.peek() is not None and self.peek() != token:
            self.position += 1
        self.take(token)

    def range_tokens(self):
        self.take("[")
        depth = 1
        tokens = []
        while True:
            token = self.take()
            if token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
                if depth == 0:
                    return tokens
            tokens.append(token)

    def parse_range(self, module):
        tokens = self.range_tokens()
        if ":" not in tokens:
            value = evaluate(tokens, module.parameters)
            return value, value
        split = tokens.index(":")
        return evaluate(tokens[:split], module.parameters), evaluate(tokens[split + 1:], module.parameters)

    def declaration(self, module, direction):
        """Ports or nets of one declaration, up to ';' or the end of an ANSI header entry."""
        while self.peek() in ("reg", "wire", "logic", "signed", "unsigned", "tri"):
            self.take()
        span = self.parse_range(module) if self.peek() == "[" else None
        while True:
            name = self.take()
            if self.peek() == "[":
                self.range_tokens()
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == "=":
                while self.peek() not in (",", ";", ")"):
                    self.take()
            if self.peek() == ",":
                self.take()
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def expression(self, module):
        """Bits of a connection or assignment expression, most significant first."""
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                while self.peek() == ",":
                    self.take()
                    inner += self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.fullmatch(r"\d*'.*|\d+", token):
            return [f"1'b{bit}" for bit in constant_bits(token)]
        name = token
        if self.peek() == "[":
            tokens = self.range_tokens()
            if ":" in tokens:
                split = tokens.index(":")
                msb = evaluate(tokens[:split], module.parameters)
                lsb = evaluate(tokens[split + 1:], module.parameters)
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{evaluate(tokens, module.parameters)}]"]
        return module.bits(name)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take().lstrip("\\")
        if self.peek() == "[":
            raise NetlistError(f"{self.source}: instance array {name} is not supported")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"{self.source}: {cell} {name} connects by position")
            self.take(".")
            pin = self.take().lstrip("\\")
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self, full):
        module = Module(self.take().lstrip("\\"))
        if self.peek() == "#":
            self.take()
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if self.peek() != "=":
                    continue
                self.take("=")
                value = []
                depth = 0
                while depth or self.peek() not in (",", ")"):
                    part = self.take()
                    depth += {"(": 1, ")": -1}.get(part, 0)
                    value.append(part)
                try:
                    module.parameters[token] = evaluate(value, module.parameters)
                except NetlistError:
                    pass
            self.take(")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in DIRECTIONS:
                    self.take()
                    self.declaration(module, token)
                elif token == ",":
                    self.take()
                else:
                    name = self.take()
                    if name not in module.ports:
                        module.ports.append(name)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in SKIPPED_BLOCKS:
                self.skip_to(SKIPPED_BLOCKS[token])
            elif token in DIRECTIONS:
                self.declaration(module, token)
                self.take(";")
            elif token in ("parameter", "localparam"):
                while self.peek() in ("int", "integer", "signed"):
                    self.take()
                if self.peek() == "[":
                    self.range_tokens()
                name = self.take()
                self.take("=")
                value = []
                while self.peek() not in (";", ","):
                    value.append(self.take())
                try:
                    module.parameters[name] = evaluate(value, module.parameters)
                except NetlistError:
                    pass
                self.skip_to(";")
            elif not full:
                continue
            elif token in NET_KINDS:
                self.declaration(module, None)
                self.take(";")
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token in ("reg", "logic", "integer", "always", "initial", "always_ff", "always_comb"):
                raise NetlistError(f"{self.source}: module {module.name} is not structural ('{token}')")
            elif token != ";":
                self.instance(module, token.lstrip("\\"))


def read_modules(path, full):
    """Modules of a file; full reads instances and assignments, otherwise only ports."""
    text = Path(path).read_text(errors="replace")
    parser = Parser(tokenize(text), str(path))
    modules = {}
    while parser.peek() is not None:
        token = parser.take()
        if token in ("module", "macromodule"):
            module = parser.module(full)
            modules[module.name] = module
        elif token == "primitive":
            parser.skip_to("endprimitive")
    return modules
