# Seal ring and density fill of the merged chip GDS
#
# Run in KLayout with -rd input_gds=, seal_gds= and output_gds=.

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
GRID_NM = 5

started = time.time()
layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()

# Stops are raised as RuntimeError: on a SystemExit that carries a message,
# KLayout prints nothing and ends with status 0.
if abs(layout.dbu - 0.001) > 1e-9:
    raise RuntimeError(f"Expected a database unit of 1 nm, found {layout.dbu} um")


def um(value):
    """Database units of a length in um, which must lie on the manufacturing grid"""
    units = int(round(value / layout.dbu))
    if units % GRID_NM:
        raise RuntimeError(f"{value} um is off the {GRID_NM} nm grid")
    return units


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
    raise RuntimeError("The seal ring has no inner edge")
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


def fill(area, excluded, shapes, pitch_x, pitch_y, name, origin=(0, 0)):
    """Places a pattern cell wherever its whole pitch box fits into the area
    and keeps off the excluded shapes

    The raster is locked to a point on the 5 nm grid, so that every fill edge
    lies on that grid. The wiring goes in as the excluded area: subtracted
    from the area, it left one polygon with thousands of holes, on which the
    fill took over an hour a layer, and broken into pieces (Region.break_) it
    let fill land on wires."""
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILLER)).insert(box)
    before = top.child_instances()
    top.fill_region(area, cell.cell_index(), db.Box(0, 0, pitch_x, pitch_y), db.Vector(pitch_x, 0),
                    db.Vector(0, pitch_y), db.Point(*origin), None, db.Vector(), None, db.Box(), excluded)
    sizes = ", ".join(f"{box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f}" for _, box in shapes)
    log(f"{name}: {sizes} um at {pitch_x * layout.dbu:.2f} x {pitch_y * layout.dbu:.2f} um, "
        f"{top.child_instances() - before} arrays")


def square(size, pitch):
    """A square centred in its pitch box"""
    margin = (pitch - size) // 2
    return db.Box(margin, margin, margin + size, margin + size)


# Activ and GatPoly
# Each 5 um pitch holds an Activ square crossed by a GatPoly bar that runs
# through the whole pitch, so that the bars of a row join and every bar end
# stands 0.6 um beyond its Activ (GFil.j asks for 0.18). The pitch box keeps
# 1.2 um from all drawn front-end layers, which covers the GatPoly fill's 1.1
# um; the Activ square inside it keeps 1.8 um. Fill goes only where no cell
# stands, 1.5 um from any cell, SRAM or pad outline.
front_blocks = (cell_boxes + macro_boxes + pad_boxes).sized(um(1.5))
front_layers = ((1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0))
front_drawn = db.Region()
for layer, datatype in front_layers:
    front_drawn += drawn(layer, datatype, skipped=blocks)
front_excluded = front_blocks + front_drawn.sized(um(1.2)) + drawn(46, 21, skipped=blocks).sized(um(1.5)) \
    + keep_outs(1, 1.2) + drawn(5, NOFILL)
front_pitch = um(5.0)
front_shapes = [(1, square(um(3.8), front_pitch)), (5, db.Box(0, um(1.6), front_pitch, um(3.4)))]
fill(inside_seal, front_excluded, front_shapes, front_pitch, front_pitch, "activ_gatpoly_fill")

# Metal1 to Metal5
# The SRAMs draw Metal1 to Metal4 and are left to themselves there; over
# them Metal5 carries only the grid and signals. Large squares go first,
# then smaller ones between the wires of busy areas, down to 1 um, the
# smallest that the fill rules allow. The 1 um squares are placed on four
# rasters, offset by half a pitch, to reach into narrow gaps: in the sparse
# logic between the SRAMs the wiring leaves many short gaps, and with one
# raster Metal2 to Metal4 covered only 24% of an 800 um window there, below
# the 25% that M2Fil.h asks. Every square keeps 0.45 um from wires and other
# fill (0.42 um is the rule). No fill goes under the bond pads.
pad_openings = drawn(41).sized(um(1.0))
metal_space = um(0.45)
metal_passes = (
    (um(3.5), um(5.0), ((0, 0),)),
    (um(2.0), um(2.5), ((0, 0),)),
    (um(1.0), um(1.5), ((0, 0), (um(0.75), 0), (0, um(0.75)), (um(0.75), um(0.75)))),
)
for layer, name in ((8, "metal1"), (10, "metal2"), (30, "metal3"), (50, "metal4"), (67, "metal5")):
    blocked = macro_boxes.sized(um(1.0)) if layer != 67 else db.Region()
    wires = drawn(layer, skipped=macros if layer != 67 else ())
    free = inside_seal - blocked - pad_openings - keep_outs(layer, 1.0)
    for size, pitch, origins in metal_passes:
        reach = max(metal_space - (pitch - size) // 2, 0)
        wires_reach = wires.sized(reach)
        for number, origin in enumerate(origins):
            excluded = wires_reach + drawn(layer, FILLER).sized(reach)
            fill(free, excluded, [(layer, square(size, pitch))], pitch, pitch,
                 f"{name}_fill_{size * layout.dbu:.1f}_{number}", origin)

# TopMetal1 and TopMetal2
# Rectangles of 5 x 10 um (the rules allow 5 to 10 um), 3.1 um apart and
# from the wiring (3.0 um is the rule).
for layer, name in ((126, "topmetal1"), (134, "topmetal2")):
    pitch_x, pitch_y = um(8.1), um(13.1)
    margin_x, margin_y = (pitch_x - um(5.0)) // 2, (pitch_y - um(10.0)) // 2
    excluded = drawn(layer).sized(um(3.1) - margin_x) + keep_outs(layer, 4.9)
    shapes = [(layer, db.Box(margin_x, margin_y, margin_x + um(5.0), margin_y + um(10.0)))]
    fill(inside_seal, excluded, shapes, pitch_x, pitch_y, f"{name}_fill")

layout.write(output_gds)
log(f"wrote {output_gds}")
