"""Hot spots of the static IR drop, what sits under each, and a map of each rail."""
import argparse
import collections
import csv
import math
import pathlib
import re
import struct
import sys
import zlib

import numpy as np

from bench_power import IR_SCALE, SUPPLY_V

NEIGHBOURHOOD_UM = 100.0
PLATEAU_RING_UM = (100.0, 150.0)
SPOT_SPACING_UM = 300.0
SPOT_COUNT = 3
BIN_UM = 10.0
LARGE_BUFFER = 8
UNIT_COUNT = 3
UNIT_ROUNDS = 4
MAP_PIXELS = 400
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
FILLER = re.compile(r"fill|decap|antenna|tap", re.I)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER", "MASKSHIFT"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "COMPONENTMASKSHIFT"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "HISTORY"}


class Failure(Exception):
    pass


def display(name):
    return name.replace("\\", "")


# Cell sizes

def read_lefs(paths):
    """Size (um) and class of every macro in the LEF files."""
    cells = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Failure(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            cells[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    if not cells:
        raise Failure(f"no macros in the LEF files {' '.join(map(str, paths))}")
    return cells


# Layout

class Layout:
    def __init__(self):
        self.die = None
        self.components = []
        self.nets = {}
        self.clock_nets = {}


def parse_component(text, scale, cells, line_number, path):
    match = re.fullmatch(r"- (\S+) (\S+)((?: \+ [^+;]+)*) ;", text)
    if not match:
        raise Failure(f"{path}:{line_number}: unparsed component: {text[:120]}")
    name, cell, options = match.groups()
    place = None
    for option in options.split(" + ")[1:]:
        keyword = option.split()[0]
        if keyword in ("PLACED", "FIXED", "COVER"):
            found = re.fullmatch(r"\w+ \( (-?\d+) (-?\d+) \) (\w+)", option.strip())
            if not found or found.group(3) not in ORIENTS:
                raise Failure(f"{path}:{line_number}: unparsed placement of {name}: {option}")
            place = (int(found.group(1)) / scale, int(found.group(2)) / scale, found.group(3))
        elif keyword not in COMPONENT_OPTIONS:
            raise Failure(f"{path}:{line_number}: unparsed option of {name}: + {option}")
    if place is None:
        raise Failure(f"{path}:{line_number}: component {name} is not placed")
    if cell not in cells:
        raise Failure(f"{path}:{line_number}: cell {cell} of {name} is in none of the LEF files")
    width, height, kind = cells[cell]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return {"name": name, "cell": cell, "kind": kind, "box": (place[0], place[1], place[0] + width,
                                                              place[1] + height)}


def read_def(path, cells):
    """Die, placed components and the nets of a routed DEF."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not lines:
        raise Failure(f"{path}: empty")
    layout = Layout()
    scale = None
    section = None
    declared = {}
    counted = collections.Counter()
    statement = []
    net = None
    ended = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if ended:
            raise Failure(f"{path}:{number}: line after END DESIGN: {text[:120]}")

        # Sections that are skipped
        if section in SKIPPED_SECTIONS:
            if text == f"END {section}":
                section = None
            continue

        # Components, one statement per placed instance
        if section == "COMPONENTS":
            if text == "END COMPONENTS":
                if statement:
                    raise Failure(f"{path}:{number}: component statement without its ';'")
                section = None
                continue
            if not statement and not text.startswith("- "):
                raise Failure(f"{path}:{number}: unparsed line in COMPONENTS: {text[:120]}")
            statement.append(text)
            if text.endswith(";"):
                layout.components.append(parse_component(" ".join(" ".join(statement).split()), scale, cells,
                                                         number, path))
                counted["COMPONENTS"] += 1
                statement = []
            continue

        # Nets: connections, use and routing
        if section == "NETS":
            if text == "END NETS":
                if net is not None:
                    raise Failure(f"{path}:{number}: net {net['name']} without its ';'")
                section = None
                continue
            tokens = text.split()
            if net is None:
                if tokens[0] != "-" or len(tokens) < 2:
                    raise Failure(f"{path}:{number}: unparsed line in NETS: {text[:120]}")
                net = {"name": tokens[1], "pins": [], "use": None, "routing": False}
                tokens = tokens[2:]
            elif net["routing"] and tokens[0] not in ("+", "NEW", ";"):
                raise Failure(f"{path}:{number}: unparsed routing of net {net['name']}: {text[:120]}")
            if text.count("(") != text.count(")"):
                raise Failure(f"{path}:{number}: unbalanced parentheses in net {net['name']}: {text[:120]}")
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == ";":
                    if index != len(tokens) - 1:
                        raise Failure(f"{path}:{number}: text after ';' in net {net['name']}")
                    layout.nets[net["name"]] = net["pins"]
                    if net["use"] == "CLOCK":
                        layout.clock_nets[net["name"]] = net["pins"]
                    counted["NETS"] += 1
                    net = None
                    break
                if not net["routing"] and token == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise Failure(f"{path}:{number}: unparsed connection of net {net['name']}: {text[:120]}")
                    if tokens[index + 1] != "PIN":
                        net["pins"].append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                    continue
                if token == "+":
                    net["routing"] = True
                    if index + 2 < len(tokens) and tokens[index + 1] == "USE":
                        net["use"] = tokens[index + 2]
                elif not net["routing"]:
                    raise Failure(f"{path}:{number}: unparsed connection of net {net['name']}: {text[:120]}")
                index += 1
            continue

        # Header statements and section starts
        keyword = text.split()[0]
        if keyword == "END" and text == "END DESIGN":
            ended = True
        elif keyword in ("COMPONENTS", "NETS") or keyword in SKIPPED_SECTIONS:
            found = re.fullmatch(r"\w+ (\d+) ;", text)
            if not found:
                raise Failure(f"{path}:{number}: unparsed section start: {text[:120]}")
            if keyword in declared:
                raise Failure(f"{path}:{number}: second {keyword} section")
            if keyword == "COMPONENTS" and scale is None:
                raise Failure(f"{path}:{number}: COMPONENTS before UNITS")
            declared[keyword] = int(found.group(1))
            section = keyword
        elif keyword == "UNITS":
            found = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if not found:
                raise Failure(f"{path}:{number}: unparsed units: {text}")
            scale = int(found.group(1))
        elif keyword == "DIEAREA":
            found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
            if not found or scale is None:
                raise Failure(f"{path}:{number}: unparsed die area (or no UNITS before it): {text}")
            layout.die = tuple(int(value) / scale for value in found.groups())
        elif keyword not in HEADER_STATEMENTS or not text.endswith(";"):
            raise Failure(f"{path}:{number}: unparsed line: {text[:120]}")
    if section is not None:
        raise Failure(f"{path}: ends inside {section}")
    if not ended:
        raise Failure(f"{path}: no END DESIGN, the file is cut short")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in declared:
            raise Failure(f"{path}: no {keyword} section")
        if counted[keyword] != declared[keyword]:
            raise Failure(f"{path}: {counted[keyword]} {keyword} read, {declared[keyword]} declared")
    if layout.die is None:
        raise Failure(f"{path}: no DIEAREA")
    if not layout.clock_nets:
        raise Failure(f"{path}: no net with USE CLOCK")
    return layout


def clock_roots(layout, cells):
    """The clock gate or pad at the root of each clock buffer's and clock gate's tree."""
    driver, source = {}, {}
    for net, pins in layout.clock_nets.items():
        for instance, pin in pins:
            cell = cells.get(instance)
            if cell is None:
                raise Failure(f"net {net} reaches {instance}, which is no component")
            if BUFFER.match(cell) or CLOCK_GATE.match(cell) or pin == "p2c":
                if pin in ("X", "Y", "GCLK", "p2c"):
                    driver[net] = instance
                elif pin in ("A", "CLK"):
                    source[instance] = net
    roots = {}
    for instance in source:
        net, seen = source[instance], set()
        while net in driver and not CLOCK_GATE.match(cells[driver[net]]) and driver[net] in source:
            if net in seen:
                raise Failure(f"clock net {net} lies on a loop of buffers")
            seen.add(net)
            net = source[driver[net]]
        root = driver.get(net)
        roots[instance] = display(root).removesuffix(".u_cell") if root else f"net {display(net)}"
    return roots


def cell_units(layout, cells):
    """Unit of every logic cell: its own hierarchy, or else that of most cells with a unit on its signal nets."""
    units = {}
    for name in cells:
        text = display(name)
        units[name] = text.rsplit(".", 1)[0] if "." in text else None
    nets = [[instance for instance, _ in pins] for net, pins in layout.nets.items() if net not in layout.clock_nets]

    # Flat names take their unit from their neighbours, one net further each round.
    for _ in range(UNIT_ROUNDS):
        votes = collections.defaultdict(collections.Counter)
        for instances in nets:
            known = collections.Counter(units[instance] for instance in instances if units.get(instance))
            if known:
                for instance in instances:
                    if units.get(instance, "") is None:
                        votes[instance].update(known)
        if not votes:
            break
        for instance, counter in votes.items():
            units[instance] = counter.most_common(1)[0][0]
    return units


def classify(layout):
    """Macros, clock gates, clock buffers and the unit of each logic cell, each with its place."""
    cells = {component["name"]: component["cell"] for component in layout.components}
    roots = clock_roots(layout, cells)
    units = cell_units(layout, cells)
    groups = {"macro": [], "gate": [], "buffer": [], "cells": []}
    for component in layout.components:
        name, cell, box = component["name"], component["cell"], component["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        buffer = BUFFER.match(cell)
        if component["kind"] == "BLOCK":
            groups["macro"].append((name, cell, box))
        elif component["kind"] != "CORE" or FILLER.search(cell):
            continue
        elif CLOCK_GATE.match(cell):
            groups["gate"].append((name, cell, centre, roots.get(name, "no clock net")))
        elif buffer and name in roots:
            groups["buffer"].append((name, cell, centre, int(buffer.group(2)), roots[name]))
        else:
            groups["cells"].append((units[name] or "none", centre, "." in name))
    if not groups["macro"]:
        raise Failure("the layout has no macro (LEF CLASS BLOCK)")
    return groups


# Drops

def read_log(folder, net):
    """Supply, analysed power (W) and the worst drop (V) with its printed precision, from the net's log."""
    path = folder / f"{net}.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("power", "Total power"), ("worst", "Worstcase IR drop")):
        found = re.search(rf"^{label}\s*:\s*(\S+)\s*[VW]\s*$", text, re.M)
        try:
            figures[key] = float(found.group(1))
        except (AttributeError, ValueError):
            raise Failure(f"{path}: no line '{label}'")
        if key == "worst":
            exponent = re.search(r"[eE]([-+]?\d+)$", found.group(1))
            decimals = len(re.split("[eE]", found.group(1))[0].partition(".")[2])
            figures["precision"] = 0.5 * 10.0 ** ((int(exponent.group(1)) if exponent else 0) - decimals)
    return figures


def read_nodes(folder, net):
    """Drop (mV) at every node of a net, with its place and pin."""
    path = folder / f"{net}.voltage.csv"
    log = read_log(folder, net)
    nominal = SUPPLY_V if net == "VDD" else 0.0
    if abs(log["supply"] - nominal) > 1e-3:
        raise Failure(f"{folder / net}.log: supply of {log['supply']} V, not {nominal} V")
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not text:
        raise Failure(f"{path}: empty")
    if not text.endswith("\n"):
        raise Failure(f"{path}: the last line has no line end, the file is cut short")
    rows = csv.reader(text.splitlines())
    header = next(rows)
    if header != COLUMNS:
        raise Failure(f"{path}: header {','.join(header)}, not {','.join(COLUMNS)}")
    places, drops, pins = [], [], []
    for number, row in enumerate(rows, 2):
        try:
            if len(row) != len(COLUMNS):
                raise ValueError(f"{len(row)} fields")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError("not a finite number")
        except ValueError as error:
            raise Failure(f"{path}:{number}: unparsed line ({error}): {','.join(row)[:120]}")
        places.append((x, y))
        drops.append(1e3 * ((log["supply"] - volts) if net == "VDD" else (volts - log["supply"])))
        pins.append(f"{display(row[0])}/{row[1]}")
    if not drops:
        raise Failure(f"{path}: no nodes")
    drops = np.array(drops)
    worst = drops.max() / 1e3
    if abs(worst - log["worst"]) > log["precision"] * 1.01:
        raise Failure(f"{path}: worst node {worst:.4g} V, the log's worst drop {log['worst']:.3g} V")
    return np.array(places), drops, pins, log["power"]


def hot_spots(places, drops, die):
    """Nodes that are the worst within half the spacing around them, worst first, the spacing apart."""
    columns = int(math.ceil((die[2] - die[0]) / BIN_UM)) + 1
    rows = int(math.ceil((die[3] - die[1]) / BIN_UM)) + 1
    column = np.clip(((places[:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((places[:, 1] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)
    reach = int(SPOT_SPACING_UM / 2 / BIN_UM)
    padded = np.pad(grid, reach, constant_values=-np.inf)
    window = 2 * reach + 1
    around = np.lib.stride_tricks.sliding_window_view(padded, window, axis=1).max(axis=-1)
    around = np.lib.stride_tricks.sliding_window_view(around, window, axis=0).max(axis=-1)
    peak = np.isfinite(grid) & (grid >= around)
    spots = []
    for index in np.argsort(-drops, kind="stable"):
        if not peak[row[index], column[index]] or drops[index] < grid[row[index], column[index]]:
            continue
        if all(math.dist(places[index], places[spot]) >= SPOT_SPACING_UM for spot in spots):
            spots.append(index)
            if len(spots) == SPOT_COUNT:
                break
    return spots


def plateau(places, drops, point):
    """Median drop of the nodes in the ring PLATEAU_RING_UM around a point.

    The drop at a spot less this median is the part that its own neighbourhood
    adds; the median itself is the drop that the grid carries from the feed
    points to that part of the core.
    """
    distance = np.hypot(places[:, 0] - point[0], places[:, 1] - point[1])
    ring = (distance >= PLATEAU_RING_UM[0]) & (distance < PLATEAU_RING_UM[1])
    if not ring.any():
        raise Failure(f"no node between {PLATEAU_RING_UM[0]:g} and {PLATEAU_RING_UM[1]:g} um of "
                      f"({point[0]:.1f}, {point[1]:.1f})")
    return float(np.median(drops[ring]))


# Neighbourhood of a spot

def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def neighbourhood(point, groups):
    rows = []
    near = [(unit, named) for unit, centre, named in groups["cells"] if math.dist(point, centre) <= NEIGHBOURHOOD_UM]
    units = collections.Counter(unit for unit, _ in near)
    named = collections.Counter(unit for unit, own in near if own)
    cells = len(near)
    for unit, count in units.most_common(UNIT_COUNT):
        rows.append(["unit", unit, f"{count} of {cells} logic cells, {named[unit]} named", "", ""])
    if not cells:
        rows.append(["unit", "none", "no logic cell", "", ""])

    macros = sorted((box_distance(point, box), name, cell) for name, cell, box in groups["macro"])
    near = [entry for entry in macros if entry[0] <= NEIGHBOURHOOD_UM]
    for distance, name, cell in near:
        rows.append(["macro", display(name), cell, "", "under" if distance == 0 else f"{distance:.1f}"])
    if not near:
        rows.append(["macro", f"none; nearest {display(macros[0][1])}", macros[0][2], "", f"{macros[0][0]:.1f}"])

    gates = sorted((math.dist(point, centre), name, cell, root) for name, cell, centre, root in groups["gate"])
    near = [entry for entry in gates if entry[0] <= NEIGHBOURHOOD_UM]
    for distance, name, cell, root in near:
        rows.append(["clock gate", display(name), cell, root, f"{distance:.1f}"])
    if not near and gates:
        distance, name, cell, root = gates[0]
        rows.append(["clock gate", f"none; nearest {display(name)}", cell, root, f"{distance:.1f}"])

    buffers = sorted((math.dist(point, centre), name, cell, size, root)
                     for name, cell, centre, size, root in groups["buffer"])
    near = [entry for entry in buffers if entry[0] <= NEIGHBOURHOOD_UM]
    for distance, name, cell, size, root in near:
        if size >= LARGE_BUFFER:
            rows.append(["clock buffer", display(name), cell, root, f"{distance:.1f}"])
    small = [entry for entry in near if entry[3] < LARGE_BUFFER]
    if small:
        sizes = collections.Counter(entry[2].removeprefix("sg13g2_") for entry in small)
        trees = collections.Counter(entry[4] for entry in small)
        rows.append(["clock buffers", f"{len(small)} of size 1 to {LARGE_BUFFER // 2}",
                     ", ".join(f"{count} {cell}" for cell, count in sorted(sizes.items())),
                     ", ".join(f"{count} {root}" for root, count in trees.most_common()), f"{small[0][0]:.1f}"])
    if not near:
        large = [entry for entry in buffers if entry[3] >= LARGE_BUFFER] or buffers
        distance, name, cell, _, root = large[0]
        rows.append(["clock buffer", f"none; nearest {display(name)}", cell, root, f"{distance:.1f}"])
    return rows


def macro_edges(places, drops, groups):
    """Worst node within the neighbourhood of each macro, with the clock gates and large buffers there."""
    rows = []
    for name, _, box in sorted(groups["macro"]):
        dx = np.maximum(np.maximum(box[0] - places[:, 0], places[:, 0] - box[2]), 0.0)
        dy = np.maximum(np.maximum(box[1] - places[:, 1], places[:, 1] - box[3]), 0.0)
        near = np.flatnonzero(np.hypot(dx, dy) <= NEIGHBOURHOOD_UM)
        if not near.size:
            raise Failure(f"no node within {NEIGHBOURHOOD_UM:g} um of {display(name)}")
        worst = near[np.argmax(drops[near])]
        gates = sorted((box_distance(centre, box), gate) for gate, _, centre, _ in groups["gate"]
                       if box_distance(centre, box) <= NEIGHBOURHOOD_UM)
        large = sorted((box_distance(centre, box), buffer, cell) for buffer, cell, centre, size, _ in groups["buffer"]
                       if size >= LARGE_BUFFER and box_distance(centre, box) <= NEIGHBOURHOOD_UM)
        rows.append([display(name), f"{IR_SCALE * drops[worst]:.3f}", f"{places[worst][0]:.1f}",
                     f"{places[worst][1]:.1f}",
                     ", ".join(f"{display(gate)} {distance:.1f}" for distance, gate in gates) or "none",
                     f"{len(large)}" + (f", nearest {display(large[0][1])} ({large[0][2]}) {large[0][0]:.1f}"
                                        if large else "")])
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header, *rows]]


# Map

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
}
ANCHORS = np.array([(48, 18, 59), (65, 105, 225), (30, 190, 210), (60, 220, 120), (200, 230, 50),
                    (250, 160, 40), (220, 50, 20), (120, 10, 10)], float)
LEVELS = 32
BACKGROUND, MACRO, WHITE, BLACK, OUTLINE = range(LEVELS, LEVELS + 5)


def palette():
    steps = np.linspace(0, len(ANCHORS) - 1, LEVELS)
    low = np.floor(steps).astype(int).clip(0, len(ANCHORS) - 2)
    colours = ANCHORS[low] + (steps - low)[:, None] * (ANCHORS[low + 1] - ANCHORS[low])
    extra = [(40, 40, 40), (75, 75, 85), (255, 255, 255), (0, 0, 0), (150, 150, 150)]
    return bytes(int(round(value)) for colour in [*colours, *extra] for value in colour)


def text_at(image, x, y, text, colour, scale=2):
    for character in text:
        for row, bits in enumerate(FONT[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def write_png(path, image):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", palette()) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    path.write_bytes(data)


def draw_map(path, net, places, drops, spots, groups, die, full_scale):
    legend = 70
    size = MAP_PIXELS
    image = np.full((size, size + legend), BACKGROUND, np.uint8)
    per_pixel = max(die[2] - die[0], die[3] - die[1]) / size

    def pixel(x, y):
        return (int(np.clip((x - die[0]) / per_pixel, 0, size - 1)),
                int(np.clip(size - 1 - (y - die[1]) / per_pixel, 0, size - 1)))

    # Macros under the drop
    boxes = []
    for _, _, box in groups["macro"]:
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        image[top:bottom + 1, left:right + 1] = MACRO
        boxes.append((left, top, right, bottom))

    # Drop at 1.25 times the power, the worst node of each pixel
    scaled = IR_SCALE * drops
    column = np.clip(((places[:, 0] - die[0]) / per_pixel).astype(int), 0, size - 1)
    row = np.clip((size - 1 - (places[:, 1] - die[1]) / per_pixel).astype(int), 0, size - 1)
    worst = np.full((size, size), -np.inf)
    np.maximum.at(worst, (row, column), scaled)
    filled = np.isfinite(worst)
    level = np.clip((worst / full_scale * (LEVELS - 1)).round(), 0, LEVELS - 1)
    image[:, :size][filled] = level[filled].astype(np.uint8)

    for left, top, right, bottom in boxes:
        image[top, left:right + 1] = image[bottom, left:right + 1] = WHITE
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = WHITE
    image[0, :size] = image[size - 1, :size] = OUTLINE
    image[:, 0] = image[:, size - 1] = OUTLINE

    # Hot spots, numbered worst first
    for number, index in enumerate(spots, 1):
        x, y = pixel(*places[index])
        for colour, width in ((BLACK, 1), (WHITE, 0)):
            image[max(y - width, 0):y + width + 1, max(x - 8, 0):x + 9] = colour
            image[max(y - 8, 0):y + 9, max(x - width, 0):x + width + 1] = colour
        label_x = min(x + 6, size - 14)
        label_y = max(y - 20, 2)
        image[label_y - 1:label_y + 15, label_x - 1:label_x + 11] = BLACK
        text_at(image, label_x, label_y, str(number), WHITE)

    # Scale: full scale at the top, 0 at the bottom
    text_at(image, 8, 8, net, WHITE)
    bar_top, bar_bottom = 40, size - 40
    for y in range(bar_top, bar_bottom + 1):
        image[y, size + 10:size + 30] = round((bar_bottom - y) / (bar_bottom - bar_top) * (LEVELS - 1))
    text_at(image, size + 6, bar_top - 32, f"{full_scale:.2f}"[:4], WHITE, 1)
    text_at(image, size + 6, bar_bottom + 6, "0", WHITE, 1)
    text_at(image, size + 36, (bar_top + bar_bottom) // 2, "mV", WHITE, 1)
    path.parent.mkdir(parents=True, exist_ok=True)
    write_png(path, image)


# Report

def report_run(folder, groups, die, args, lines):
    run = folder.absolute().parent.name
    for net in args.nets:
        places, drops, pins, power = read_nodes(folder, net)
        spots = hot_spots(places, drops, die)
        worst = drops[spots[0]]
        lines.append(f"{run} {net} ({folder}): {len(drops)} nodes, {1e3 * power:.1f} mW analysed, "
                     f"worst {worst:.3f} mV, {IR_SCALE * worst:.3f} mV at {IR_SCALE} times the power")
        lines.append("")
        rows = []
        for number, index in enumerate(spots, 1):
            level = plateau(places, drops, places[index])
            rows.append([str(number), f"{places[index][0]:.1f}", f"{places[index][1]:.1f}", f"{drops[index]:.3f}",
                         f"{IR_SCALE * drops[index]:.3f}", f"{IR_SCALE * level:.3f}",
                         f"{IR_SCALE * (drops[index] - level):.3f}", pins[index]])
        lines.extend(table(["Spot", "x (um)", "y (um)", "Drop (mV)", f"At {IR_SCALE}x (mV)",
                            f"Ring median at {IR_SCALE}x (mV)", "Local excess (mV)", "Node"], rows))
        lines.append("")
        rows = []
        for number, index in enumerate(spots, 1):
            rows.extend([str(number), *entry] for entry in neighbourhood(tuple(places[index]), groups))
        lines.extend(table(["Spot", f"Within {NEIGHBOURHOOD_UM:g} um", "Name", "Cell or count", "Clock tree of",
                            "Distance (um)"], rows))
        lines.append("")
        lines.append(f"Worst node within {NEIGHBOURHOOD_UM:g} um of each macro, and the clock cells there")
        lines.append("")
        lines.extend(table(["Macro", f"At {IR_SCALE}x (mV)", "x (um)", "y (um)", "Clock gates (um)",
                            f"Clock buffers of size {LARGE_BUFFER} or more (um)"],
                           macro_edges(places, drops, groups)))
        lines.append("")
        if args.maps:
            full_scale = args.full_scale_mv or IR_SCALE * worst
            picture = args.maps / f"{run}_{net}.png"
            draw_map(picture, net, places, drops, spots, groups, die, full_scale)
            lines.append(f"Map: {picture}, full scale {full_scale:.3f} mV at {IR_SCALE} times the power")
            lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", nargs="+", type=pathlib.Path, help="a run's ir folder with NET.voltage.csv and NET.log")
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="the routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell of the DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--maps", type=pathlib.Path, help="folder for a PNG map of each run and rail")
    parser.add_argument("--full-scale-mv", type=float, help="drop at the top of the maps' scale (default: the "
                        "rail's worst at 1.25 times the power)")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()
    try:
        cells = read_lefs(args.lef)
        layout = read_def(args.layout, cells)
        groups = classify(layout)
        lines = [f"IR hot spots at {IR_SCALE} times the analysed power, on {args.layout}",
                 f"Die {layout.die[2] - layout.die[0]:.1f} x {layout.die[3] - layout.die[1]:.1f} um, "
                 f"{len(groups['macro'])} macros, {len(groups['gate'])} clock gates, "
                 f"{len(groups['buffer'])} clock buffers",
                 f"A spot is the worst node within {SPOT_SPACING_UM / 2:g} um, spots lie at least "
                 f"{SPOT_SPACING_UM:g} um apart; distances run to cell centres and macro edges.",
                 "A logic cell without a hierarchical name is counted in the unit of most cells on its nets, "
                 f"up to {UNIT_ROUNDS} nets away.",
                 f"A spot's ring median is the median drop from {PLATEAU_RING_UM[0]:g} to {PLATEAU_RING_UM[1]:g} um "
                 "around it; its local excess is its drop less that median.",
                 ""]
        names = [folder.absolute().parent.name for folder in args.ir]
        if len(set(names)) != len(names):
            raise Failure(f"two ir folders of runs with the same name: {' '.join(map(str, args.ir))}")
        for folder in args.ir:
            report_run(folder, groups, layout.die, args, lines)
    except Failure as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
