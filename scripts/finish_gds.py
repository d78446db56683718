# =====================================================================
#  finish_gds.py      seal ring and density fill of the chip GDS
# =====================================================================

# $PYTHON_EXE scripts/finish_gds.py MERGED.gds SEALRING.gds OUT.gds --keepout X0 Y0 X1 Y1
import argparse
import os
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("merged")
parser.add_argument("sealring")
parser.add_argument("output")
parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
args = parser.parse_args()
start = time.time()

layout = db.Layout()
layout.read(args.merged)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def box(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


def flat(layer, skip=()):
    """Shapes of one layer below the top cell, without the cells in skip."""
    index = layout.find_layer(*layer)
    region = db.Region()
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    return region


def report(name, region):
    area = region.area() * dbu * dbu
    share = 100 * region.area() / top.bbox().area()
    print(f"finish_gds: {name:<24} {area / 1e6:8.4f} mm2 {share:6.2f}% of the die {time.time() - start:7.1f} s")


# ---------------------------------------------------------------------
#  Seal ring
# ---------------------------------------------------------------------

# The kit's seal ring cell goes into the chip's top cell. Its outer
# boundary (EdgeSeal.boundary) must be the die.
die = top.bbox()
seal_layout = db.Layout()
seal_layout.read(args.sealring)
seal_source = seal_layout.top_cell()
if seal_source.bbox() != die:
    raise SystemExit(f"finish_gds: seal ring {seal_source.dbbox()} is not the die {top.dbbox()}")
seal = layout.create_cell("sealring")
for child in seal_source.each_child_cell():
    seal.copy_tree(seal_layout.cell(child))
for index in seal_layout.layer_indexes():
    seal.shapes(layout.layer(seal_layout.get_info(index))).insert(seal_source.shapes(index))
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

# Fill stays 6 um inside the seal ring's inner edge, which keeps Activ
# fill beyond the 4.9 um of rule Seal.b.
seal_metal = db.Region(seal.begin_shapes_rec(layout.layer(8, 0))).merged()
inside_seal = seal_metal.holes().merged()
inside_seal = inside_seal.sized(-um(6.0))

# Room between the seal ring and the pad ring
frame = db.Region(die) - db.Region(die).sized(-um(150.0))
others = db.Region()
for number in [1, 8, 10, 30, 50, 67, 126, 134]:
    index = layout.find_layer(number, 0)
    if index is not None:
        shapes = db.RecursiveShapeIterator(layout, top, index, frame, True)
        shapes.unselect_cells([seal.cell_index()])
        others.insert(shapes)
pairs = seal_metal.separation_check(others, um(100.0))
room = min((pair.distance() for pair in pairs.each()), default=um(100.0)) * dbu
print(f"finish_gds: seal ring to pad ring {room:.2f} um" + ("" if room >= 10.0 else ", too close"))

# ---------------------------------------------------------------------
#  Fill areas
# ---------------------------------------------------------------------

# Blocks are every cell taller than a standard-cell row: SRAMs, I/O
# cells, corner and filler pads, bond pads. Fill enters a block only on
# a metal above every metal that the block draws (Metal5 over the SRAMs).
METAL_NUMBERS = [8, 10, 30, 50, 67, 126, 134]
row_height = um(10.0)
blocks, block_cells = db.Region(), set()
blocks_below = {number: db.Region() for number in METAL_NUMBERS}
cells = db.Region()
for instance in top.each_inst():
    child = instance.cell
    if child.cell_index() == seal.cell_index() or child.name.startswith("VIA"):
        continue
    outline = child.bbox().transformed(instance.cplx_trans)
    if outline.height() > row_height and outline.width() > row_height:
        blocks.insert(outline)
        block_cells.add(child.cell_index())
        drawn = [number for number in METAL_NUMBERS
                 if layout.find_layer(number, 0) is not None and not child.bbox(layout.find_layer(number, 0)).empty()]
        for number in METAL_NUMBERS:
            if drawn and number <= max(drawn):
                blocks_below[number].insert(outline)
    else:
        cells.insert(outline)
blocks.merge()
cells.merge()
report("blocks", blocks)
report("standard cells", cells)

# Kept-out corner: no fill on any layer, nofill markers on each layer
# the kit's fill scripts read. GatPoly:nofill is left out because rule
# GFil.i limits it to 400 x 400 um, and Activ:nofill stops GatPoly fill
# there as well.
keepout = box(*args.keepout)
for layer in [(1, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23)]:
    top.shapes(layout.layer(*layer)).insert(keepout)
keepout_zone = db.Region(keepout).sized(um(1.0))

inside = inside_seal - keepout_zone
free = inside - blocks.sized(um(2.0))
report("free area", free)

# The kit's density windows are 800 um square. Each window that overlaps
# the empty corner must reach the minimum with the rest of its area, so
# fill is denser within 800 um of the corner than elsewhere.
near = (db.Region(keepout).sized(um(800.0)) & db.Region(die)) - keepout_zone
far = db.Region(die) - near - keepout_zone

# ---------------------------------------------------------------------
#  Fill cells
# ---------------------------------------------------------------------


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, (x0, y0, x1, y1) in shapes:
        cell.shapes(layout.layer(*layer)).insert(box(x0, y0, x1, y1))
    return cell


def fill(region, cell, width, height, step_y=None, origin_y=0.0):
    """Places the cell on a die-wide grid wherever its width x height footprint fits."""
    left = db.Region()
    top.fill_region(region, cell.cell_index(), box(0, 0, width, height), db.Vector(um(width), 0),
                    db.Vector(0, um(step_y or height)), db.Point(0, um(origin_y)), left, db.Vector(), None)
    return left


squares_made = {}


def square(number, side, pitch):
    if (number, side, pitch) not in squares_made:
        margin = (pitch - side) / 2
        squares_made[number, side, pitch] = fill_cell(f"bdm_fill_{number}_{len(squares_made)}",
                                                      [((number, 22), (margin, margin, margin + side, margin + side))])
    return squares_made[number, side, pitch]


# ---------------------------------------------------------------------
#  Activ and GatPoly
# ---------------------------------------------------------------------

# Tiles stay 2 um from every cell outline, beyond the cells' NWell,
# Activ and GatPoly rules. Away from the corner one 5.7 um tile holds
# Activ fill under GatPoly fill, which overlaps it by 0.2 um all round
# (GFil.j 0.18 um) and carries the GatPoly density. Near the corner,
# Activ alone at 82% of its tile.
stacked = fill_cell("bdm_fill_front", [
    ((1, 22), (0.65, 0.65, 5.05, 5.05)),
    ((5, 22), (0.45, 0.45, 5.25, 5.25)),
])
activ_only = square(1, 4.9, 5.4)
front_area = free - cells.sized(um(2.0))
fill(front_area & far, stacked, 5.7, 5.7)
fill(front_area & near, activ_only, 5.4, 5.4)
report("Activ fill", flat((1, 22)))
report("GatPoly fill", flat((5, 22)))

# ---------------------------------------------------------------------
#  Metal1 to Metal5
# ---------------------------------------------------------------------

# Fill keeps 0.5 um from the layer's own shapes (MFil.c 0.42 um) and at
# least 0.42 um between its squares (MFil.b). Metal1 gets 1.92 um strips
# between the rails of each row. Their grid starts at the die origin,
# because the floorplan puts the core origin on whole rows.
ROW = 3.78
# Metal3 to Metal5 had 2.2 um squares away from the corner until the
# base whole run, whose DRC found 9, 5 and 2 windows under 25% (M3Fil.h to
# M5Fil.h); every layer now gets the dense pattern everywhere, which on
# Metal2 broke no maximum (MFil.k 75%, Mn.k 60%).
METALS = [
    # name      number  near: large, small         elsewhere
    ("Metal1",  8,      [(3.0, 3.6), (1.2, 1.8)],   [(3.0, 3.6), (1.2, 1.8)]),
    ("Metal2",  10,     [(3.0, 3.6), (1.2, 1.8)],   [(3.0, 3.6), (1.2, 1.8)]),
    ("Metal3",  30,     [(3.0, 3.6), (1.2, 1.8)],   [(3.0, 3.6), (1.2, 1.8)]),
    ("Metal4",  50,     [(3.0, 3.6), (1.2, 1.8)],   [(3.0, 3.6), (1.2, 1.8)]),
    ("Metal5",  67,     [(3.0, 3.6), (1.2, 1.8)],   [(3.0, 3.6), (1.2, 1.8)]),
]
strip = fill_cell("bdm_fill_8_strip", [((8, 22), (0.21, 0.21, 4.79, 2.13))])

# Over routed standard-cell rows the squares rarely find a clear 1.8 um
# tile between the wires: in the second pass's GDS Metal2 came to 12 to 15%
# (wires and 1 to 4% fill) over the demodulator's rows, and the first
# pass's DRC failed M2.j and M2Fil.h to M5Fil.h. On Metal2 to Metal4 the
# area that the squares leave is therefore filled as it lies: cut on a
# 4.5 um grid into pieces of at most 4.0 um (MFil.a2: 5 um), 0.44 um from
# the squares and every other piece (MFil.b: 0.42 um), and opened to a
# width of at least 1.02 um (MFil.a1: 1 um); pieces under 1.2 um2 are
# dropped. The pieces keep GAP_CLEAR from the layer's own shapes (MFil.c:
# 0.42 um). With 0.62 um on every layer the kit's density deck still read
# Metal2 at 34.943% of the die against 35% (M2.j) and five windows under
# 25% (M2Fil.h), so Metal2 keeps 0.44 um. Metal5 keeps the squares alone:
# with them it came to 55.6% of the die against the 60% maximum (Mn.k).
GAP_CLEAR = {10: 0.44, 30: 0.44, 50: 0.44}
GAP_PITCH, GAP_SIDE = 4.5, 4.0
gap_grid = db.Region()
gap_cell_box = box(0, 0, GAP_SIDE, GAP_SIDE)
for ix in range(int(die.width() * dbu // GAP_PITCH) + 1):
    for iy in range(int(die.height() * dbu // GAP_PITCH) + 1):
        gap_grid.insert(gap_cell_box.moved(um(ix * GAP_PITCH), um(iy * GAP_PITCH)))


def fill_gaps(number, shapes):
    room = inside - blocks_below[number].sized(um(2.0)) - shapes.sized(um(GAP_CLEAR[number]))
    squares = flat((number, 22))
    room -= squares.sized(um(0.44))
    pieces = room & gap_grid
    pieces = pieces.sized(-um(0.51)).sized(um(0.51)) & pieces
    pieces = pieces.merged().with_area(um(1.0) * um(1.2), None, False)

    # The opening gives 1.02 um along x and y only. Across a diagonal, a
    # piece's neck can measure under 1 um (MFil.a1), and two pieces that it
    # split apart can stand under 0.42 um (MFil.b), which the kit's extra
    # rules found at 3,452 places in release 1.0. Such pieces are dropped.
    markers = pieces.width_check(um(1.0)).polygons(1)
    markers += pieces.space_check(um(0.42)).polygons(1)
    markers += pieces.separation_check(squares, um(0.42)).polygons(1)
    dropped = pieces.interacting(markers)
    pieces = pieces.not_interacting(markers)
    print(f"finish_gds: layer {number} gap pieces {pieces.count()}, "
          f"{dropped.count()} dropped at {markers.count()} narrow or close places")
    top.shapes(layout.layer(number, 22)).insert(pieces)
    return pieces


for name, number, near_squares, far_squares in METALS:
    shapes = flat((number, 0), block_cells) + flat((number, 2), block_cells)
    area = inside - blocks_below[number].sized(um(2.0)) - shapes.sized(um(0.5))
    for zone, squares in [(near, near_squares), (far, far_squares)]:
        left = area & zone
        for index, (side, pitch) in enumerate(squares):
            left = fill(left, square(number, side, pitch), pitch, pitch)
            if number == 8 and index == 0:
                left = fill(left, strip, 5.0, 2.34, ROW, 0.72)
    # Gaps over the whole die at once, so that no two pieces meet at the
    # zones' border
    if number in GAP_CLEAR:
        fill_gaps(number, shapes)
    report(f"{name} fill", flat((number, 22)))

# Written under a temporary name first, so that a failed run leaves no
# GDS that looks finished.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(args.output + ".part", options)
os.replace(args.output + ".part", args.output)
print(f"finish_gds: wrote {args.output} in {time.time() - start:.1f} s")
