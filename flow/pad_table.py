"""Prints the pads of a placed or routed DEF as a reStructuredText list-table."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SIDES = ("north", "east", "south", "west")
TURNED = {"W", "E", "FW", "FE"}
UPRIGHT = {"N", "S", "FN", "FS"}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]+?)*)\s*;$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"pad_table: {message}")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.DOTALL | re.MULTILINE):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.MULTILINE)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    section = False
    closed = False
    pending = ""
    pending_line = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not section:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        fail(f"{path}:{number}: DIEAREA is not a rectangle: {text}")
                    die = [int(value) for point in points for value in point]
                elif re.match(r"^COMPONENTS\s+\d+\s*;$", text):
                    declared = int(text.split()[1])
                    section = True
                continue
            if text.startswith("END COMPONENTS"):
                if pending:
                    fail(f"{path}:{pending_line}: component not closed by ';': {pending[:120]}")
                closed = True
                break
            if not text:
                continue

            # A component may run over several lines up to its ';'
            if not pending:
                pending_line = number
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                fail(f"{path}:{pending_line}: unparsed COMPONENTS line: {pending[:120]}")
            statements.append((pending_line, match[1], match[2], match[3]))
            pending = ""
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        fail(f"{path}: no DIEAREA line")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if not closed:
        fail(f"{path}: COMPONENTS section has no END COMPONENTS")
    if len(statements) != declared:
        fail(f"{path}: COMPONENTS declares {declared} components, {len(statements)} were read")
    return units, die, statements


def side_of(box, die):
    distances = {
        "north": die[3] - box[3],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "west": box[0] - die[0],
    }
    nearest = sorted(distances.items(), key=lambda item: item[1])
    if nearest[0][1] == nearest[1][1]:
        return None
    return nearest[0][0]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pad cells' sizes")
    parser.add_argument("--name", default="u_pad_*", help="instance names of the pads")
    parser.add_argument("--cell", default="sg13g2_IOPad*", help="cells of the pads")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, statements = read_def(args.def_file)

    pads = []
    for line, name, cell, options in statements:
        by_name = fnmatch.fnmatchcase(name, args.name)
        by_cell = fnmatch.fnmatchcase(cell, args.cell)
        if by_name != by_cell:
            fail(f"{args.def_file}:{line}: {name} ({cell}) matches only one of {args.name} and {args.cell}")
        if not by_name:
            continue
        placement = PLACEMENT.search(options)
        if not placement:
            fail(f"{args.def_file}:{line}: pad {name} is not placed")
        if cell not in sizes:
            fail(f"{args.def_file}:{line}: no SIZE for {cell} in the LEF files")
        x, y, orientation = int(placement[1]), int(placement[2]), placement[3]
        width, height = (round(size * units) for size in sizes[cell])
        if orientation in TURNED:
            width, height = height, width
        elif orientation not in UPRIGHT:
            fail(f"{args.def_file}:{line}: pad {name} has an unknown orientation {orientation}")
        box = (x, y, x + width, y + height)
        side = side_of(box, die)
        if side is None:
            fail(f"{args.def_file}:{line}: pad {name} is as near to two sides of the die")
        pads.append((side, name, cell, (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
    if not pads:
        fail(f"{args.def_file}: no pads ({args.name}, {args.cell}) among {len(statements)} components")

    # North and south from west to east, east and west from south to north
    pads.sort(key=lambda pad: (SIDES.index(pad[0]), pad[3] if pad[0] in ("north", "south") else pad[4]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("Side", "Pad", "Center (um)")] + [
            (side, f"``{name}``", f"{number(x)}, {number(y)}") for side, name, cell, x, y in pads]:
        print(f"   * - {row[0]}")
        for field in row[1:]:
            print(f"     - {field}")
    counts = ", ".join(f"{sum(pad[0] == side for pad in pads)} {side}" for side in SIDES)
    print(f"{len(pads)} pads: {counts}", file=sys.stderr)


if __name__ == "__main__":
    main()
