"""DEF sections, components and nets with their connections and wire shapes, for the ECO checks."""

import re
import sys
from collections import Counter
from pathlib import Path

SECTION = r"^{name} (\d+) ;\n(.*?)^END {name}\n"
ENTRY = re.compile(r"^\s*- ", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
KEYWORD_ARGUMENTS = {"TAPER": 0, "MASK": 1, "STYLE": 1, "TAPERRULE": 1}


def fail(message):
    print(f"FAIL read: {message}")
    sys.exit(1)


class Design:
    def __init__(self, path):
        if not Path(path).is_file():
            fail(f"no DEF {path}")
        self.path = path
        self.text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            fail(f"no UNITS in {path}")
        self.dbu = int(units.group(1))

    def section(self, name):
        match = re.search(SECTION.format(name=name), self.text, re.S | re.M)
        if not match:
            fail(f"no {name} section in {self.path}")
        return match.group(2)

    def header(self, keyword):
        return re.findall(rf"^{keyword} .*$", self.text, re.M)

    def entries(self, name):
        """{name: text} of a section's entries, the text joined to one line."""
        result = {}
        for chunk in ENTRY.split(self.section(name))[1:]:
            text = " ".join(chunk.split())
            if not text.endswith(";"):
                fail(f"{name} entry '{text[:80]}' does not end with ';' in {self.path}")
            result[text.split(" ", 1)[0]] = text
        return result

    def nets(self, section="NETS"):
        """{name: Net} of a nets section."""
        return {name: Net(name, text, self.path) for name, text in self.entries(section).items()}


class Net:
    def __init__(self, name, text, path):
        self.name = name
        head = text.partition(" + ")[0]
        self.pins = frozenset(PIN.findall(head))
        self.clock = re.search(r"\+ USE CLOCK\b", text) is not None
        self.shapes = Counter()
        self.length = Counter()
        start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
        if start:
            routing = text[start.start():].rstrip(";")
            routing = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)", routing)[0]
            for path_text in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", routing):
                if path_text.strip():
                    self.read_path(path_text.split(), path)

    def read_path(self, tokens, path):
        """Shapes of one path: wire segments, vias and patches in DEF units."""
        layer = tokens[0]
        taper = False
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                point = (x, y, extension)
                if last is not None:
                    ends = sorted([last, point])
                    self.shapes[(layer, "wire", taper, *ends[0], *ends[1])] += 1
                    self.length[layer] += abs(x - last[0]) + abs(y - last[1])
                last = point
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                self.shapes[(layer, "rect", last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)] += 1
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                last = (int(tokens[index + 2]), int(tokens[index + 3]), "")
                index = close + 1
            elif token in KEYWORD_ARGUMENTS:
                taper = taper or token == "TAPER"
                index += 1 + KEYWORD_ARGUMENTS[token]
            elif re.fullmatch(r"[A-Za-z_][\w\-\[\]\.]*", token) and last is not None:
                orient = ""
                if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[index + 1]
                    index += 1
                self.shapes[(layer, "via", token, orient, last[0], last[1])] += 1
                index += 1
            else:
                fail(f"net {self.name}: cannot read '{token}' in {path}")
