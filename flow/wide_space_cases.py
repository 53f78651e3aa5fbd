#!/usr/bin/env python3
"""Small layouts for seeing the wide-line space check pass and fail.

usage: wide_space_cases.py OUT_DIR

Each file holds two parallel TopMetal2 lines (134/0) in one top cell:
  close.gds   10 um wide, 3 um apart, 200 um side by side   breaks the rule
  apart.gds   10 um wide, 5 um apart, 200 um side by side   keeps it
  short.gds   10 um wide, 3 um apart, 40 um side by side    outside the rule
  narrow.gds  4 um wide, 3 um apart, 200 um side by side    outside the rule
  no_tm2.gds  the close pair on TopMetal1 (126/0) only      no layer to check
"""
import os
import sys

import klayout.db as db


def write(path, layer, width, space, run):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_case")
    index = layout.layer(*layer)
    w, s, r = (int(round(v * 1000)) for v in (width, space, run))
    top.shapes(index).insert(db.Box(0, 0, r, w))
    top.shapes(index).insert(db.Box(0, w + s, r, 2 * w + s))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "close.gds"), (134, 0), 10.0, 3.0, 200.0)
    write(os.path.join(out, "apart.gds"), (134, 0), 10.0, 5.0, 200.0)
    write(os.path.join(out, "short.gds"), (134, 0), 10.0, 3.0, 40.0)
    write(os.path.join(out, "narrow.gds"), (134, 0), 4.0, 3.0, 200.0)
    write(os.path.join(out, "no_tm2.gds"), (126, 0), 10.0, 3.0, 200.0)


if __name__ == "__main__":
    main()
