# Seal ring and density fill of the merged chip GDS
#
# Run in KLayout with -rd input_gds=, seal_gds= and output_gds=. The fill
# follows the kit's fill rules: squares on Activ, bars on GatPoly, squares on
# Metal1 to Metal5 and rectangles on TopMetal1 and TopMetal2, each kept clear
# of drawn shapes by the rule's spacing. The SRAMs are left alone on the
# layers that they draw, and the front-end fill keeps off all cells.

import time

import klayout.db as db

FILLER = 22
NOFILL = 23
NO_METAL_FILL = 160
TRANS = 26
MACRO_PREFIX = "RM_IHPSG13_"
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
CELL_PREFIX = "sg13g2_"
SEAL_CELL = "sealring"

started = time.time()
layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def log(message):
    print(f"{time.time() - started:6.1f} s  {message}", flush=True)


# Seal ring at the origin
seal_layout = db.Layout()
seal_layout.read(seal_gds)
seal = layout.create_cell(SEAL_CELL)
seal.copy_tree(seal_layout.top_cell())
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

# Outlines of the SRAMs, the pad ring and the standard cells
# Via cells are part of the wiring.
macro_boxes = db.Region()
pad_boxes = db.Region()
cell_boxes = db.Region()
macros = set()
blocks = set()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(MACRO_PREFIX):
        macro_boxes.insert(inst.bbox())
        macros.add(inst.cell_index)
    elif name.startswith(PAD_PREFIXES):
        pad_boxes.insert(inst.bbox())
    elif name.startswith(CELL_PREFIX):
        cell_boxes.insert(inst.bbox())
    else:
        continue
    blocks.add(inst.cell_index)
macro_boxes.merge()

edge_seal = db.Region(seal.begin_shapes_rec(layout.layer(39, 0)))
inside_seal = edge_seal.holes()
if inside_seal.is_empty():
    raise SystemExit("The seal ring has no inner edge")
log(f"{len(macros)} kinds of SRAM, die inside the seal ring {inside_seal.area() * layout.dbu ** 2 / 1e6:.2f} mm2")


def drawn(layer, datatype=0, skipped=()):
    """Merged shapes of a layer, but for those inside the skipped cells"""
    shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
    shapes.unselect_cells(list(skipped))
    region = db.Region(shapes)
    region.merge()
    return region


def keep_outs(layer, spacing):
    """Transistor areas and the kit's no-fill markers, by the rule's spacing"""
    return drawn(TRANS).sized(um(spacing)) + drawn(layer, NOFILL) + drawn(NO_METAL_FILL)


def fill(area, layer, width, height, pitch_x, pitch_y, name):
    """Fills an area with rectangles centred in the pitch, on the filler datatype

    The area is broken into small pieces first, each with a pattern aligned
    to it: the free space between wires is one polygon with many holes, on
    which the fill took minutes and found fewer places."""
    cell = layout.create_cell(name)
    margin_x = (pitch_x - width) // 2
    margin_y = (pitch_y - height) // 2
    cell.shapes(layout.layer(layer, FILLER)).insert(db.Box(margin_x, margin_y, margin_x + width, margin_y + height))
    pieces = area.dup()
    pieces.break_(64, 2.0)
    top.fill_region(pieces, cell.cell_index(), db.Box(0, 0, pitch_x, pitch_y), None)
    log(f"{name}: {width * layout.dbu:.2f} x {height * layout.dbu:.2f} um at {pitch_x * layout.dbu:.2f} x "
        f"{pitch_y * layout.dbu:.2f} um")


# Activ and GatPoly
# Only where no cell stands, 1.5 um from any cell, SRAM or pad, which covers
# the rules against NWell, GatPoly, Cont and Activ inside them.
front_blocks = (cell_boxes + macro_boxes + pad_boxes).sized(um(1.5))
activ = drawn(1, skipped=blocks)
gatpoly = drawn(5, skipped=blocks)
contact = drawn(6, skipped=blocks)
nwell = drawn(31, skipped=blocks)
activ_area = inside_seal - front_blocks - activ.sized(um(0.42)) - gatpoly.sized(um(1.1)) \
    - contact.sized(um(1.1)) - nwell.sized(um(1.0)) - keep_outs(1, 1.0)
fill(activ_area, 1, um(3.4), um(3.4), um(5.0), um(5.0), "activ_fill")
gatpoly_area = inside_seal - front_blocks - activ.sized(um(1.1)) - gatpoly.sized(um(1.1)) \
    - contact.sized(um(1.1)) - drawn(14, skipped=blocks).sized(um(1.1)) - nwell.sized(um(1.1)) \
    - keep_outs(5, 1.1)
fill(gatpoly_area, 5, um(5.0), um(1.4), um(10.0), um(2.5), "gatpoly_fill")

# Metal1 to Metal5
# The SRAMs draw Metal1 to Metal4 and are left to themselves there; over
# them Metal5 carries only the grid and signals. Large squares go first,
# then smaller ones where the larger do not fit: between the Metal1 rails of
# the rows, and between the wires of busy areas, so that every 800 um window
# keeps a quarter of its area in metal.
for layer, name in ((8, "metal1"), (10, "metal2"), (30, "metal3"), (50, "metal4"), (67, "metal5")):
    blocked = macro_boxes.sized(um(1.0)) if layer != 67 else db.Region()
    area = inside_seal - blocked - drawn(layer, skipped=macros).sized(um(0.5)) - keep_outs(layer, 1.0)
    fill(area, layer, um(3.5), um(3.5), um(5.0), um(5.0), f"{name}_fill")
    placed = drawn(layer, FILLER).sized(um(0.6))
    fill(area - placed, layer, um(1.0), um(1.0), um(1.6), um(1.6), f"{name}_small_fill")
    placed = drawn(layer, FILLER).sized(um(0.5))
    fill(area - placed, layer, um(0.6), um(0.6), um(1.1), um(1.1), f"{name}_smallest_fill")

# TopMetal1 and TopMetal2
for layer, name in ((126, "topmetal1"), (134, "topmetal2")):
    area = inside_seal - drawn(layer, skipped=macros).sized(um(3.05)) - keep_outs(layer, 4.9)
    fill(area, layer, um(5.0), um(10.0), um(8.05), um(13.05), f"{name}_fill")

layout.write(output_gds)
log(f"wrote {output_gds}")
