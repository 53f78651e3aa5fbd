"""Floorplan targets, held against the placed design and the flow's settings."""
import argparse
import os
import re
import sys
import tomllib

ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                     "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: {name} is not set; run through make, which reads flow/config.mk")
    return os.environ[name]


def numbers(name):
    return [float(word) for word in setting(name).split()]


# Views

def read_lefs(paths):
    masters, layers, sites = {}, [], {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            sites[match[1]] = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match[2]):
                layers.append(match[1])
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)\s*\n(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin[2]):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2]):
                    pins.append(tuple(float(v) for v in rect.groups()))
            masters[match[1]] = {"size": (float(size[1]), float(size[2])), "class": kind[1], "pins": pins}
    return masters, layers, sites


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match[2]) / scale, float(match[3]) / scale
        count_x, count_y = int(match[4]), int(match[5])
        step_x, step_y = float(match[6]) / scale, float(match[7]) / scale
        rows.append((match[1], x, y, count_x, count_y, step_x, step_y))
    tracks = {match[1] for match in re.finditer(r"^TRACKS [XY] .* LAYER (\S+)", text, re.M)}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        components[match[1]] = {
            "master": match[2],
            "status": place[1] if place else "UNPLACED",
            "at": (float(place[2]) / scale, float(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
        }
    pad_nets, routed = {}, set()
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
        for entry in section[1].split(";\n") if section else []:
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
                if pin == "pad" and components.get(inst, {}).get("master", "").startswith("sg13g2_IOPad"):
                    pad_nets[match[1]] = inst
            if kind == "NETS":
                routed.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    return {"die": die, "rows": rows, "tracks": tracks, "components": components,
            "pad_nets": pad_nets, "routed_layers": routed}


def interface_sides(path):
    """Port bit to side, from the port table of the interface document."""
    text = open(path).read()
    sides = {}
    for match in re.finditer(r"\* - ``([^`]+)``\s*\n\s+- (in|out)\s*\n\s+- (north|south|east|west)", text):
        name, side = match[1], match[3]
        bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
        if bus:
            high, low = int(bus[2]), int(bus[3])
            for bit in range(low, high + 1):
                sides[f"{bus[1]}[{bit}]"] = side
        else:
            sides[name] = side
    return sides


# Geometry

def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def pin_edge(master, orient):
    """The edge of a placed macro that holds its signal pins."""
    width, height = master["size"]
    pins = master["pins"]
    if not pins:
        return None
    low = min(rect[1] for rect in pins)
    high = max(rect[3] for rect in pins)
    if high <= 1.0:
        edge = "bottom"
    elif low >= height - 1.0:
        edge = "top"
    else:
        return None
    if orient in ("S", "FS"):
        edge = {"bottom": "top", "top": "bottom"}[edge]
    return edge


class Report:
    def __init__(self):
        self.failed = 0

    def target(self, name, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            print(f"pass {name}: {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    masters, layers, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    report = Report()

    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        sys.exit(f"check_floorplan: no LEF view of {', '.join(missing)}")

    # Outline
    die_target = numbers("DIE_AREA")
    core = numbers("CORE_AREA")
    problems = []
    if any(abs(a - b) > 0.005 for a, b in zip(design["die"], die_target)):
        problems.append(f"die {design['die']} is not DIE_AREA {die_target}")
    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        rows.append((x, y, x + (count_x * step_x if step_x else width), y + (count_y * step_y if step_y else height)))
    row_box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    if any(abs(a - b) > 4.0 for a, b in zip(row_box, core)):
        problems.append(f"rows span {tuple(round(v, 2) for v in row_box)}, not CORE_AREA {core}")
    report.target("outline", problems, f"die {die_target[2] - die_target[0]:.2f} um, core "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "CORE"}
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    scan_share = float(setting("SCAN_AREA_SHARE")) / 100
    limit = float(setting("FLOORPLAN_UTILIZATION_MAX"))
    placed = 100 * (macro_area + cell_area) / core_area
    with_scan = 100 * (macro_area + cell_area * (1 + scan_share)) / core_area
    problems = [f"{with_scan:.1f}% with scan flops is over {limit:g}%"] if with_scan > limit else []
    report.target("utilization", problems, f"{placed:.1f}% placed ({len(cells)} cells, {len(macros)} macros), "
                  f"{with_scan:.1f}% with scan flops, limit {limit:g}%")

    # Macros: inside the core, apart, upright or mirrored, pins to a free channel
    halo = numbers("MACRO_PLACE_HALO")[0]
    boxes = {name: box(c, masters) for name, c in macros.items()}
    problems = []
    for name, c in sorted(macros.items()):
        rect = boxes[name]
        if c["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {c['status']}, not fixed")
        if rect[0] < core[0] - 1e-6 or rect[1] < core[1] - 1e-6 or rect[2] > core[2] + 1e-6 or rect[3] > core[3] + 1e-6:
            problems.append(f"{name} leaves the core")
        for other, other_rect in boxes.items():
            if other > name and overlaps(rect, other_rect):
                problems.append(f"{name} overlaps {other}")
    report.target("macros", problems, f"{len(macros)} macros fixed inside the core, none overlapping")

    problems = []
    for name, c in sorted(macros.items()):
        orient = c["orient"]
        if orient not in ("N", "FS"):
            problems.append(f"{name} is {ORIENTATION_NAMES.get(orient, orient)}: only R0 and MX keep the pins "
                            "on a horizontal edge")
            continue
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        table = re.search(r"u_wave_(\d)", name)
        if bank:
            expected = "N" if int(bank[1]) % 2 else "FS"
            role = f"bank {bank[1]}, the {'upper' if int(bank[1]) % 2 else 'lower'} one of its pair,"
        elif table:
            expected = "N" if table[1] == "1" else "FS"
            role = f"waveform table {table[1]}, {'above' if table[1] == '1' else 'below'} the lanes,"
        elif "u_ring" in name:
            expected, role = "FS", "the ring, above the host pads,"
        else:
            problems.append(f"{name} has no place in the floorplan")
            continue
        if orient != expected:
            problems.append(f"{name}: {role} must be {ORIENTATION_NAMES[expected]}, "
                            f"not {ORIENTATION_NAMES[orient]}")
        edge = pin_edge(masters[c["master"]], orient)
        rect = boxes[name]
        front = (rect[0], rect[3], rect[2], rect[3] + 2 * halo) if edge == "top" else \
            (rect[0], rect[1] - 2 * halo, rect[2], rect[1])
        if edge is None:
            problems.append(f"{name}: pins on no single horizontal edge in its LEF")
        elif front[1] < core[1] - 1e-6 or front[3] > core[3] + 1e-6:
            problems.append(f"{name}: pins face the core edge")
        else:
            blocked = [other for other, other_rect in boxes.items() if other != name and overlaps(front, other_rect)]
            if blocked:
                problems.append(f"{name}: pins face {blocked[0]} within {2 * halo:g} um")
    report.target("macro orientation", problems,
                  "banks in mirrored-upright pairs, tables facing the lanes, ring facing up, "
                  f"every pin edge facing {2 * halo:g} um of free channel")

    # Keep-outs
    problems = []
    keepouts = {name: grow(rect, halo) for name, rect in boxes.items()}
    for name, c in cells.items():
        rect = box(c, masters)
        for macro, keepout in keepouts.items():
            if overlaps(rect, keepout):
                problems.append(f"cell {name} within {halo:g} um of {macro}")
    for row, keepout_row in zip(design["rows"], rows):
        for macro, keepout in keepouts.items():
            if overlaps(keepout_row, keepout):
                problems.append(f"row {row[0]} at ({row[1]:.2f}, {row[2]:.2f}) enters the halo of {macro}")
    report.target("halos", problems, f"no row or cell within {halo:g} um of a macro")

    # Pads
    die = design["die"]
    depth = float(setting("IO_SEALRING_OFFSET")) + float(setting("IO_BONDPAD_SIZE")) + float(setting("IO_LENGTH"))

    def side_of(rect):
        found = [side for side, inside in (
            ("north", rect[1] >= die[3] - depth - 1e-6), ("south", rect[3] <= die[1] + depth + 1e-6),
            ("east", rect[0] >= die[2] - depth - 1e-6), ("west", rect[2] <= die[0] + depth + 1e-6)) if inside]
        return found[0] if len(found) == 1 else None

    def along(side, rect):
        return (rect[0] + rect[2]) / 2 if side in ("north", "south") else (rect[1] + rect[3]) / 2

    sides = interface_sides(args.interface)
    problems = []
    signal_pads = {}
    for port, side in sorted(sides.items()):
        inst = design["pad_nets"].get(port)
        if inst is None or inst not in components:
            problems.append(f"{port} has no pad")
            continue
        rect = box(components[inst], masters)
        placed_side = side_of(rect)
        signal_pads.setdefault(placed_side, []).append((along(placed_side, rect), port))
        if placed_side != side:
            problems.append(f"{port} ({inst}) is on the {placed_side} side, the interface puts it {side}")
    supplies = {}
    for name, c in components.items():
        match = re.fullmatch(r"u_pad_(vdd|vss|iovdd|iovss)_(north|south|east|west)(_\d+)?", name)
        if not match:
            continue
        placed_side = side_of(box(c, masters))
        supplies.setdefault(match[2], set()).add(match[1])
        if placed_side != match[2]:
            problems.append(f"supply pad {name} is on the {placed_side} side")
    for side in ("north", "south", "east", "west"):
        lacking = {"vdd", "vss", "iovdd", "iovss"} - supplies.get(side, set())
        if lacking:
            problems.append(f"the {side} side has no {', '.join(sorted(lacking))} pad")
    # The gate driver registers take an early clock branch straight from the
    # core_clk pad, so the two groups of pads meet at the north-west corner.
    north = [port for _, port in sorted(signal_pads.get("north", []))]
    west = [port for _, port in sorted(signal_pads.get("west", []))]
    if sorted(north[:3]) != ["gate_enable", "gate_start", "gate_step"]:
        problems.append(f"the west end of the north side holds {', '.join(north[:3])}, not the gate driver outputs")
    if west[-1:] != ["core_clk"]:
        problems.append(f"the north end of the west side holds {', '.join(west[-1:])}, not core_clk")
    report.target("pad sides", problems, f"{len(sides)} signal pads on their sides, supply pads of each kind "
                  "on every side, gate outputs next to core_clk")

    # Routing layers
    lowest, highest = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    top = tomllib.load(open(args.limits, "rb"))["routing"]["top_layer"]
    problems = []
    for layer in (lowest, highest, top):
        if layer not in layers:
            problems.append(f"{layer} is no routing layer of the technology")
    if not problems:
        signal = layers[layers.index(lowest):layers.index(highest) + 1]
        if layers.index(highest) > layers.index(top):
            problems.append(f"signals reach {highest}, above the limit {top}")
        if layers.index(highest) >= layers.index("TopMetal1"):
            problems.append(f"signals reach {highest}, which the core grid's straps take")
        problems += [f"no tracks on {layer}" for layer in signal if layer not in design["tracks"]]
        problems += [f"signal wires on {layer}" for layer in sorted(design["routed_layers"]) if layer not in signal]
    report.target("routing layers", problems, f"signals on {lowest} to {highest}, limit {top}")

    print(f"{report.failed} of 7 floorplan targets missed" if report.failed else "floorplan targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
