#!/usr/bin/env python3
"""Space beside wide lines of one metal layer in the chip GDS.

The kit asks for 5.0 um between TopMetal2 lines where at least one line is
wider than 5.0 um and the two run side by side for more than 50.0 um
(TM2.bR). The check flattens the layer over the whole chip, merges it, keeps
the parts wider than the width limit, and reports every pair of facing edges
closer than the space limit over a run longer than the run limit, where one
of the two edges bounds a wide part.

usage: check_wide_space.py --gds CHIP.gds [--layer 134/0] [--width 5.0]
       [--space 5.0] [--run 50.0] [--name TM2.bR] [--report FILE]
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    parser.add_argument("--name", default="TM2.bR")
    parser.add_argument("--report")
    args = parser.parse_args()
    check = "check-wide-space"

    def fail(message):
        print(f"FAIL {check}: {message}")
        sys.exit(1)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a missing or unreadable file fails the check
        fail(f"cannot read {args.gds}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells, expected 1")
    top = layout.top_cell()
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        fail(f"{args.gds} has no layer {args.layer}")

    def dbu(value):
        return int(round(value / layout.dbu))

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"layer {args.layer} of {top.name} is empty")
    half = dbu(args.width / 2)
    wide = metal.sized(-half).sized(half)
    close = metal.space_check(dbu(args.space), False, db.Metrics.Euclidian, None,
                              dbu(args.run) + 1, None)
    found = []
    for pair in close.each():
        if any(wide.interacting(db.Edges(edge)).count() > 0 for edge in (pair.first, pair.second)):
            box = pair.bbox()
            run = max(pair.first.length(), pair.second.length()) * layout.dbu
            found.append((box.center().x * layout.dbu, box.center().y * layout.dbu,
                          pair.distance() * layout.dbu, run))

    lines = [f"{args.name} on layer {args.layer} of {top.name}: space under {args.space} um beside a line wider "
             f"than {args.width} um over a run of more than {args.run} um"]
    for x, y, space, run in found:
        lines.append(f"  at ({x:.2f}, {y:.2f}): {space:.2f} um over {run:.2f} um")
    lines.append(f"{len(found)} places; {wide.count()} wide parts among {metal.count()} merged shapes")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    if found:
        print("\n".join(lines[1:-1]))
        fail(f"{len(found)} places of {args.name} on layer {args.layer}, the first at "
             f"({found[0][0]:.2f}, {found[0][1]:.2f}) with {found[0][2]:.2f} um")
    print(f"PASS {check}: no place of {args.name} on layer {args.layer} ({wide.count()} wide parts among "
          f"{metal.count()} merged shapes)")


if __name__ == "__main__":
    main()
