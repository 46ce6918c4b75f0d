#!/usr/bin/env python3
"""Static IR maps of the bank, the top and the flat estimate, with a table of each map's peaks."""

import argparse
import csv
import math
import re
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BANK_INSTANCE = re.compile(r"^g_bank\\?\[(\d+)\\?\]\.u_bank$")
LIMIT_PCT = {"ctc_bank": 0.8, "fernbird_ctc": 1.6, "fernbird_ctc8": 1.6, "flat": 3.0}
DRIVER_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
PEAK_COUNT = 5
WINDOW_UM = 20
LISTING_UM = 10


class BadInput(Exception):
    pass


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BadInput(f"{path} is missing or empty")
    return path


# Layout: placements, macro outlines and clock drivers

def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in require(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                macros[name]["pins"].append((pin, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def place_box(box, origin, orient, size):
    """A box in the master's frame, placed at origin with a DEF orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise BadInput(f"orientation {orient} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path):
    """Components with master and placement, the die, and the drivers of clock nets."""
    components = {}
    clock_drivers = set()
    die = None
    dbu = None
    section = None
    pending = ""
    net_header = None
    with open(require(path)) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / dbu, numbers[3] / dbu)
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", pending)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                if not match:
                    raise BadInput(f"{path}: unparsed component line {pending.strip()[:80]}")
                origin = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None
                orient = place.group(3) if place else None
                components[match.group(1)] = (match.group(2), origin, orient)
                pending = ""
                continue

            # Nets: only the header up to the routing is read.
            if re.match(r"\s+-\s", line):
                net_header = line
            elif net_header is not None:
                net_header += line
            if net_header is None:
                continue
            if "+ ROUTED" in line or line.rstrip().endswith(";"):
                head = net_header.split("+ ROUTED")[0]
                if "+ USE CLOCK" in head:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if pin in DRIVER_PINS:
                            clock_drivers.add(instance)
                net_header = None
    if die is None or not components:
        raise BadInput(f"{path}: no die area or no components")
    return {"components": components, "clock_drivers": clock_drivers, "die": die}


def cell_kind(name, master, layout):
    if master.startswith("fakeram"):
        return "macro"
    if name in layout["clock_drivers"]:
        if master.startswith("ICG"):
            return "clock gate"
        return "clock buffer"
    for prefix, kind in (("DECAP", "decap"), ("FILLER", "filler"), ("TAPCELL", "tap"),
                         ("DFF", "flop"), ("SDF", "flop"), ("ASYNC", "flop"), ("DHL", "latch"),
                         ("DLL", "latch"), ("ICG", "clock gate")):
        if master.startswith(prefix):
            return kind
    return "logic"


# Sign-off results

def read_power(path):
    power = {}
    with open(require(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise BadInput(f"{path} has no instance power header")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0].replace("\\", "")] = float(fields[column])
            except (IndexError, ValueError):
                raise BadInput(f"{path} line {number} does not parse") from None
    return power


def supply_volts(run):
    log = require(run / "ir" / "VDD.log")
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not match:
        raise BadInput(f"{log} gives no supply voltage")
    return float(match.group(1))


def read_voltages(run, rail, supply, layout):
    """Drop at every instance node, in volts, checked against the layout's instance list."""
    path = require(run / "ir" / f"{rail}.voltage.csv")
    names = []
    xs = []
    ys = []
    drops = []
    with open(path, newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise BadInput(f"{path} ends inside a line (truncated)")
    rows = csv.reader(text.splitlines())
    if next(rows, None) != HEADER:
        raise BadInput(f"{path} has no voltage header")
    for number, row in enumerate(rows, start=2):
        if len(row) != len(HEADER):
            raise BadInput(f"{path} line {number} has {len(row)} fields")
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            raise BadInput(f"{path} line {number} does not parse") from None
        names.append(row[0])
        xs.append(x)
        ys.append(y)
        drops.append(supply - volts if rail == "VDD" else volts)
    missing = set(layout["components"]) - set(names)
    if missing:
        raise BadInput(f"{path} lacks {len(missing)} of the layout's {len(layout['components'])} instances "
                       f"(first {sorted(missing)[0]}), so it is truncated or from another layout")
    return {"names": np.array(names, dtype=object), "x": np.array(xs), "y": np.array(ys),
            "drop": np.array(drops)}


# Maps on a one-micron grid

def bin_worst(x, y, drop, size):
    columns = int(math.ceil(size[0]))
    rows = int(math.ceil(size[1]))
    grid = np.full((rows, columns), np.nan)
    column = np.clip(x.astype(int), 0, columns - 1)
    row = np.clip(y.astype(int), 0, rows - 1)
    order = np.argsort(drop)
    grid[row[order], column[order]] = drop[order]
    return grid


def find_peaks(grid, count, spacing):
    """Strongest local maxima at least spacing bins apart."""
    filled = np.where(np.isnan(grid), -np.inf, grid)
    radius = spacing // 2
    padded = np.pad(filled, radius, constant_values=-np.inf)
    windows = np.lib.stride_tricks.sliding_window_view(padded, (2 * radius + 1, 2 * radius + 1))
    local = (filled == windows.max(axis=(2, 3))) & np.isfinite(filled)
    rows, columns = np.nonzero(local)
    order = np.argsort(-filled[rows, columns])
    peaks = []
    for index in order:
        row, column = rows[index], columns[index]
        if all(max(abs(row - other[0]), abs(column - other[1])) >= spacing for other in peaks):
            peaks.append((row, column))
        if len(peaks) == count:
            break
    return peaks


def spot_area(grid, start, level):
    """Bins connected to the peak (eight neighbours, empty bins skipped) at or above level."""
    rows, columns = grid.shape
    seen = {start}
    stack = [start]
    while stack:
        row, column = stack.pop()
        for step_row in (-1, 0, 1):
            for step_column in (-1, 0, 1):
                other = (row + step_row, column + step_column)
                if other in seen or not (0 <= other[0] < rows and 0 <= other[1] < columns):
                    continue
                value = grid[other]
                if not np.isnan(value) and value >= level:
                    seen.add(other)
                    stack.append(other)
    return len(seen)


def describe_peak(grid, peak, nodes, layout, macro_pins):
    row, column = peak
    half = WINDOW_UM // 2
    window = grid[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1]
    values = window[~np.isnan(window)]
    peak_drop = grid[row, column]
    median = float(np.median(values))
    p99 = float(np.percentile(values, 99))
    area = spot_area(grid, (row, column), (median + peak_drop) / 2)

    # Cells, clock drivers and macro pins within the listing square
    reach = LISTING_UM / 2
    x0, y0 = column + 0.5 - reach, row + 0.5 - reach
    x1, y1 = column + 0.5 + reach, row + 0.5 + reach
    inside = (nodes["x"] >= x0) & (nodes["x"] < x1) & (nodes["y"] >= y0) & (nodes["y"] < y1)
    in_bin = np.nonzero((nodes["x"].astype(int) == column) & (nodes["y"].astype(int) == row))[0]
    top_node = nodes["names"][in_bin[np.argmax(nodes["drop"][in_bin])]]
    top_master = layout["components"].get(top_node, ("?",))[0]
    peak_node = (top_node.replace("\\", ""), top_master, cell_kind(top_node, top_master, layout),
                 layout["power"].get(top_node.replace("\\", ""), 0.0))
    square_watts = sum(layout["power"].get(name.replace("\\", ""), 0.0) for name in nodes["names"][inside])
    masters = Counter()
    kinds = Counter()
    clock_cells = []
    for name in nodes["names"][inside]:
        master = layout["components"].get(name, ("?",))[0]
        kind = cell_kind(name, master, layout)
        kinds[kind] += 1
        if kind not in ("filler", "decap", "tap"):
            masters[master] += 1
        if kind in ("clock buffer", "clock gate"):
            clock_cells.append(f"{name.replace(chr(92), '')} ({master})")
    pins = Counter()
    for macro, pin, box in macro_pins:
        if box[2] >= x0 and box[0] < x1 and box[3] >= y0 and box[1] < y1:
            bus = re.sub(r"\[\d+\]", "[]", pin)
            pins[f"{macro.replace(chr(92), '')}.{bus}"] += 1
    return {"x": column + 0.5, "y": row + 0.5, "drop": peak_drop, "median": median, "p99": p99, "bins": int(values.size), "area": area, "kinds": kinds,
            "node": peak_node, "square_watts": square_watts,
            "masters": masters, "clock_cells": clock_cells, "pins": pins}


# Drawing

FONT = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 0F 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 1E 10 10", "q": "00 00 0D 13 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 09 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "x": "00 00 11 0A 04 0A 11",
    "y": "00 00 11 11 0F 01 0E", "z": "00 00 1F 02 04 08 1F", " ": "00 00 00 00 00 00 00",
    ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08", ":": "00 0C 0C 00 0C 0C 00",
    "-": "00 00 00 1F 00 00 00", "+": "00 04 04 1F 04 04 00", "%": "18 19 02 04 08 13 03",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", "[": "0E 08 08 08 08 08 0E",
    "]": "0E 02 02 02 02 02 0E", "/": "00 01 02 04 08 10 00", "_": "00 00 00 00 00 00 1F",
    "=": "00 00 1F 00 1F 00 00", "'": "04 04 08 00 00 00 00", "*": "00 04 15 0E 15 04 00", "<": "02 04 08 10 08 04 02",
}
STOPS = np.array([[0, 0, 160], [0, 120, 255], [0, 200, 120], [240, 230, 0], [255, 120, 0], [200, 0, 0]])


def colour(shares):
    position = np.clip(shares, 0, 1) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    fraction = (position - low)[..., None]
    return (STOPS[low] * (1 - fraction) + STOPS[low + 1] * fraction).astype(np.uint8)


def draw_text(image, text, left, top, size=2, rgb=(255, 255, 255)):
    for index, character in enumerate(text):
        pattern = FONT.get(character, "1F 11 11 11 11 11 1F")
        for row, bits in enumerate(int(word, 16) for word in pattern.split()):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    image[y:y + size, x:x + size] = rgb


def draw_box(image, box, scale, height, rgb):
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    top, bottom = height - y1, height - y0
    image[max(top, 0):bottom, max(x0, 0):max(x0, 0) + 1] = rgb
    image[max(top, 0):bottom, max(x1 - 1, 0):max(x1, 1)] = rgb
    image[max(top, 0):max(top, 0) + 1, max(x0, 0):x1] = rgb
    image[max(bottom - 1, 0):bottom, max(x0, 0):x1] = rgb


def draw_ring(image, centre, radius, rgb):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(rows - centre[1], columns - centre[0])
    image[(distance >= radius - 1.5) & (distance <= radius + 1.5)] = rgb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                     + chunk(b"IEND", b""))


def draw_map(path, grid, scale, outlines, points, peaks, worst, lines, supply):
    """Map with its colour bar in mV and percent of the supply, peaks ringed and numbered."""
    values = [value for _, _, value in points]
    low = float(min([np.nanmin(grid)] + values))
    high = float(max([np.nanmax(grid)] + values))
    span = max(high - low, 1e-12)
    rows, columns = grid.shape
    map_rgb = np.full((rows, columns, 3), 40, dtype=np.uint8)
    filled = ~np.isnan(grid)
    map_rgb[filled] = colour((grid[filled] - low) / span)
    map_rgb = np.repeat(np.repeat(map_rgb[::-1], scale, axis=0), scale, axis=1)
    height = rows * scale

    for box in outlines:
        draw_box(map_rgb, box, scale, height, (170, 170, 170))
    for x, y, value in points:
        centre_x, centre_y = int(x * scale), int(height - y * scale)
        map_rgb[centre_y - 6:centre_y + 7, centre_x - 6:centre_x + 7] = colour(np.array((value - low) / span))
        draw_box(map_rgb, (x - 7 / scale, y - 7 / scale, x + 7 / scale, y + 7 / scale), scale, height,
                 (255, 255, 255))
    for number, peak in enumerate(peaks, start=1):
        centre = (int(peak[0] * scale), int(height - peak[1] * scale))
        draw_ring(map_rgb, centre, 11, (0, 0, 0))
        draw_ring(map_rgb, centre, 8, (255, 255, 255))
        draw_text(map_rgb, str(number), min(centre[0] + 12, map_rgb.shape[1] - 12), max(centre[1] - 20, 0))
    centre_x, centre_y = int(worst[0] * scale), int(height - worst[1] * scale)
    for thickness, rgb in ((2, (0, 0, 0)), (1, (255, 255, 255))):
        map_rgb[max(centre_y - thickness, 0):centre_y + thickness, max(centre_x - 16, 0):centre_x + 17] = rgb
        map_rgb[max(centre_y - 16, 0):centre_y + 17, max(centre_x - thickness, 0):centre_x + thickness] = rgb

    width = max(map_rgb.shape[1], 900)
    room = (width - 40) // 12
    lines = [f"scale {1e3 * low:.2f} to {1e3 * high:.2f} mV, {100 * low / supply:.3f}% to "
             f"{100 * high / supply:.3f}% of {supply:.2f} V"] + lines
    lines = [line[start:start + room] for line in lines for start in range(0, len(line), room)]
    legend_height = 70 + 18 * len(lines)
    image = np.full((height + legend_height, width, 3), 255, dtype=np.uint8)
    image[:height, :map_rgb.shape[1]] = map_rgb

    bar_left, bar_top, bar_width = 20, height + 12, width - 40
    shares = np.linspace(0, 1, bar_width)
    image[bar_top:bar_top + 16, bar_left:bar_left + bar_width] = colour(shares)[None, :, :]
    for tick in range(5):
        value = low + span * tick / 4
        x = bar_left + int((bar_width - 1) * tick / 4)
        image[bar_top + 16:bar_top + 22, x] = 0
        label = f"{1e3 * value:.2f} mV"
        left = min(max(x - len(label) * 6, bar_left), bar_left + bar_width - len(label) * 12)
        draw_text(image, label, left, bar_top + 25, rgb=(0, 0, 0))
    for index, line in enumerate(lines):
        draw_text(image, line, bar_left, bar_top + 50 + 18 * index, rgb=(0, 0, 0))
    write_png(path, image)


# Levels

def load_level(run, lefs):
    layout = read_def(run / "layout" / "final.def")
    layout["power"] = read_power(run / "power" / "instances.tsv")
    supply = supply_volts(run)
    rails = {rail: read_voltages(run, rail, supply, layout) for rail in RAILS}
    macro_pins = []
    outlines = []
    for name, (master, origin, orient) in layout["components"].items():
        if master in lefs and origin is not None:
            size = lefs[master]["size"]
            outlines.append(place_box((0, 0, *size), origin, orient, size))
            for pin, box in lefs[master]["pins"]:
                macro_pins.append((name, pin, place_box(box, origin, orient, size)))
    return {"run": run, "layout": layout, "supply": supply, "rails": rails, "macro_pins": macro_pins,
            "outlines": outlines}


def bank_placements(top):
    placements = {}
    for name, (master, origin, orient) in top["layout"]["components"].items():
        match = BANK_INSTANCE.match(name)
        if match:
            placements[int(match.group(1))] = (name, master, origin, orient)
    if not placements:
        raise BadInput(f"{top['run']}: no bank instance in the layout")
    return placements


def flat_nodes(bank, top, rail, scale):
    """Bank nodes moved into every bank's place on the top, each raised by the top's drop there."""
    bank_nodes = bank["rails"][rail]
    top_nodes = top["rails"][rail]
    bank_size = bank["layout"]["die"]
    node_drop = dict(zip(top_nodes["names"], top_nodes["drop"]))
    spine = np.array([not BANK_INSTANCE.match(name) for name in top_nodes["names"]])
    names = [top_nodes["names"][spine]]
    xs = [top_nodes["x"][spine]]
    ys = [top_nodes["y"][spine]]
    drops = [top_nodes["drop"][spine]]
    components = dict(top["layout"]["components"])
    clock_drivers = set(top["layout"]["clock_drivers"])
    power = dict(top["layout"]["power"])
    for number, (name, _, origin, orient) in sorted(bank_placements(top).items()):
        if name not in node_drop:
            raise BadInput(f"{top['run']}/ir/{rail}.voltage.csv has no node for {name}")
        x = bank_nodes["x"].copy()
        y = bank_nodes["y"].copy()
        if orient in ("FN", "S"):
            x = bank_size[0] - x
        if orient in ("FS", "S"):
            y = bank_size[1] - y
        prefix = name + "/"
        names.append(np.array([prefix + inner for inner in bank_nodes["names"]], dtype=object))
        xs.append(x + origin[0])
        ys.append(y + origin[1])
        drops.append(bank_nodes["drop"] + node_drop[name])
        components.update((prefix + inner, value) for inner, value in bank["layout"]["components"].items())
        clock_drivers.update(prefix + inner for inner in bank["layout"]["clock_drivers"])
        power.update((prefix.replace("\\", "") + inner, watts) for inner, watts in bank["layout"]["power"].items())
    nodes = {"names": np.concatenate(names), "x": np.concatenate(xs), "y": np.concatenate(ys),
             "drop": np.concatenate(drops) * scale}
    return nodes, {"components": components, "clock_drivers": clock_drivers, "power": power,
                   "die": top["layout"]["die"]}


def peak_table(title, peaks):
    lines = [title,
             f"{'#':>2} {'x_um':>8} {'y_um':>8} {'drop_mV':>8} {'median_mV':>10} {'p99_mV':>8} "
             f"{'over_p99':>9} {'spot_um2':>9}  cells under the peak (10 x 10 um)"]
    for number, peak in enumerate(peaks, start=1):
        over = 100 * (peak["drop"] - peak["p99"]) / peak["drop"]
        kinds = ", ".join(f"{kind} {count}" for kind, count in peak["kinds"].most_common())
        lines.append(f"{number:>2} {peak['x']:8.1f} {peak['y']:8.1f} {1e3 * peak['drop']:8.3f} "
                     f"{1e3 * peak['median']:10.3f} {1e3 * peak['p99']:8.3f} {over:8.1f}% {peak['area']:9d}  {kinds}")
        name, master, kind, watts = peak["node"]
        lines.append(f"{'':>30}peak node: {name} ({master}, {kind}, {1e6 * watts:.2f} uW); "
                     f"square {1e6 * peak['square_watts']:.1f} uW")
        masters = ", ".join(f"{master} {count}" for master, count in peak["masters"].most_common(6))
        lines.append(f"{'':>30}masters: {masters or 'none'}")
        if peak["clock_cells"]:
            lines.append(f"{'':>30}clock: {'; '.join(peak['clock_cells'])}")
        if peak["pins"]:
            pins = ", ".join(f"{pin} x{count}" for pin, count in sorted(peak["pins"].items()))
            lines.append(f"{'':>30}macro pins: {pins}")
    return lines


def map_level(out, label, limit_pct, grid, nodes, layout, macro_pins, outlines, points, supply, scale_px,
              caption, report):
    """Draw one map, and report its worst node and the peaks of its grid."""
    peaks = [describe_peak(grid, peak, nodes, layout, macro_pins)
             for peak in find_peaks(grid, PEAK_COUNT, WINDOW_UM)]
    worst = int(np.argmax(nodes["drop"]))
    worst_name = nodes["names"][worst].replace("\\", "")
    worst_drop = nodes["drop"][worst]
    worst_at = (nodes["x"][worst], nodes["y"][worst])
    lines = caption + [
        f"worst {1e3 * worst_drop:.2f} mV ({100 * worst_drop / supply:.3f}% of {supply:.2f} V, "
        f"limit {limit_pct}%) at ({worst_at[0]:.1f}, {worst_at[1]:.1f}) um, cross",
        f"on {worst_name[-70:]}",
        f"peaks ringed and numbered as in the peak table, grey bins hold no instance node",
    ]
    draw_map(out / f"{label}.png", grid, scale_px, outlines, points, [(p["x"], p["y"]) for p in peaks],
             worst_at, lines, supply)
    report.append(f"{label}: worst {1e3 * worst_drop:.3f} mV ({100 * worst_drop / supply:.3f}% of {supply:.2f} V, "
                  f"limit {limit_pct}%) at ({worst_at[0]:.3f}, {worst_at[1]:.3f}) on {worst_name}")
    clock = np.array([name in layout["clock_drivers"] for name in nodes["names"]])
    if clock.any() and not clock.all():
        other = int(np.argmax(np.where(clock, -np.inf, nodes["drop"])))
        report.append(f"{label}: worst node that drives no clock {1e3 * nodes['drop'][other]:.3f} mV "
                      f"({100 * nodes['drop'][other] / supply:.3f}%) on {nodes['names'][other].replace(chr(92), '')}")
    report.extend(peak_table(f"{label}: peaks at least {WINDOW_UM} um apart", peaks))
    report.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", type=Path, required=True, help="sign-off output folder of ctc_bank")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of the top")
    parser.add_argument("--level", default="fernbird_ctc", choices=("fernbird_ctc", "fernbird_ctc8"),
                        help="the top's level")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--virus-scale", type=float, default=1.25)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    report = []
    status = 0
    bank_run = args.bank.resolve().name
    top_run = args.top.resolve().name
    try:
        lefs = read_macro_lefs(args.lef)
        bank = load_level(args.bank, lefs)
        top = load_level(args.top, lefs)
        banks = bank_placements(top)
        bank_size = bank["layout"]["die"]
        bank_outlines = [place_box((0, 0, *bank_size), origin, orient, bank_size)
                         for _, _, origin, orient in banks.values()]

        for rail in RAILS:
            nodes = bank["rails"][rail]
            grid = bin_worst(nodes["x"], nodes["y"], nodes["drop"], bank_size)
            map_level(args.out, f"ctc_bank_{rail.lower()}", LIMIT_PCT["ctc_bank"], grid, nodes, bank["layout"],
                      bank["macro_pins"], bank["outlines"], [], bank["supply"], 5,
                      [f"ctc_bank {rail} static drop at virus power, sign-off run {bank_run}"], report)

            # The banks are single nodes in the top's analysis, so they are drawn as squares and
            # left out of the top's grid and peak search.
            nodes = top["rails"][rail]
            is_bank = np.array([bool(BANK_INSTANCE.match(name)) for name in nodes["names"]])
            spine = {key: value[~is_bank] for key, value in nodes.items()}
            grid = bin_worst(spine["x"], spine["y"], spine["drop"], top["layout"]["die"])
            points = list(zip(nodes["x"][is_bank], nodes["y"][is_bank], nodes["drop"][is_bank]))
            map_level(args.out, f"{args.level}_{rail.lower()}", LIMIT_PCT[args.level], grid, nodes,
                      top["layout"], [], bank_outlines, points, top["supply"], 2,
                      [f"{args.level} {rail} static drop at virus power, sign-off run {top_run}",
                       "each bank draws its current at one node (squares), peaks sought in the spine"], report)
            report.append(f"{args.level}_{rail.lower()}: drop at the bank nodes")
            for number, (name, _, origin, orient) in sorted(banks.items()):
                index = int(np.nonzero(nodes["names"] == name)[0][0])
                report.append(f"  bank {number} {orient:<2} node ({nodes['x'][index]:.3f}, {nodes['y'][index]:.3f}) "
                              f"{1e3 * nodes['drop'][index]:.3f} mV")
            report.append("")

            flat, flat_layout = flat_nodes(bank, top, rail, args.virus_scale)
            grid = bin_worst(flat["x"], flat["y"], flat["drop"], top["layout"]["die"])
            map_level(args.out, f"flat_{rail.lower()}", LIMIT_PCT["flat"], grid, flat, flat_layout, [],
                      bank_outlines, [], top["supply"], 2,
                      [f"ESTIMATE: flat {rail} drop at {args.virus_scale} times virus power",
                       f"bank map ({bank_run}) plus the top's drop at the bank's node ({top_run}),",
                       "because the top's analysis takes each bank's current at one node"], report)
    except BadInput as problem:
        report.append(f"FAIL ir_maps: {problem}")
        status = 1
    if status == 0:
        report.append("PASS ir_maps: six maps drawn")
    print("\n".join(report))
    (args.out / "ir_maps.rpt").write_text("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
