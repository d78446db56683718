# =====================================================================
#  check_gds_corner.py  kept-out corner and seal ring of the GDS
# =====================================================================

# $PYTHON_EXE scripts/check_gds_corner.py CHIP.gds --odb CHIP.odb
# $PYTHON_EXE scripts/check_gds_corner.py CHIP.gds --keepout X0 Y0 X1 Y1
import argparse
import os
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
where = parser.add_mutually_exclusive_group(required=True)
where.add_argument("--odb", help="final database, whose Metal1 obstruction marks the corner")
where.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
args = parser.parse_args()

if args.odb:
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "keepout_box.tcl")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                         env=dict(os.environ, ODB=args.odb))
    lines = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("keepout ")]
    if run.returncode or len(lines) != 1:
        sys.exit(f"check_gds_corner: FAIL no kept-out corner read from {args.odb}\n{run.stdout[-500:]}{run.stderr[-500:]}")
    args.keepout = [float(value) for value in lines[0]]

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"check_gds_corner: FAIL {len(tops)} top cells in {args.gds}")
top = tops[0]
dbu = layout.dbu
failures = []

# ---------------------------------------------------------------------
#  Kept-out corner
# ---------------------------------------------------------------------

# Only TopMetal2 may cross the corner. Markers that are no mask are let
# through: text, prBoundary, EdgeSeal.boundary and the nofill layers.
TOP_METAL2 = 134
MARKERS = {63, 189}
keepout = db.DBox(*args.keepout).to_itype(dbu)
die = top.bbox()
if not die.contains(keepout.p1) or not die.contains(keepout.p2) or keepout.area() == 0:
    sys.exit(f"check_gds_corner: FAIL kept-out box {keepout.to_dtype(dbu)} does not lie in the die {die.to_dtype(dbu)}")

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOP_METAL2 or info.layer in MARKERS or info.datatype == 23 or (info.layer, info.datatype) == (39, 4):
        continue
    shapes = db.RecursiveShapeIterator(layout, top, index, keepout, True)
    inside = db.Region(shapes) & db.Region(keepout)
    if not inside.is_empty():
        cells = set()
        while not shapes.at_end():
            cells.add(shapes.cell().name)
            shapes.next()
        where = inside.bbox().to_dtype(dbu)
        print(f"check_gds_corner: {info.layer}/{info.datatype}: {inside.count()} shapes in the corner, "
              f"{inside.area() * dbu * dbu:.3f} um2 within {where}, from {', '.join(sorted(cells)[:4])}")
        found += 1
if found:
    failures.append(f"{found} layers below TopMetal2 have shapes in the kept-out corner")
print(f"check_gds_corner: kept-out corner {keepout.to_dtype(dbu)}, {found} layers with shapes below TopMetal2")

# ---------------------------------------------------------------------
#  Seal ring
# ---------------------------------------------------------------------

# EdgeSeal.boundary is the die, and EdgeSeal, Activ, pSD, Passiv and
# every metal close into one ring around the chip near its edge.
boundary = layout.find_layer(39, 4)
if boundary is None or db.Region(top.begin_shapes_rec(boundary)).merged().bbox() != die:
    failures.append("no EdgeSeal.boundary (39/4) on the die")

edge_frame = db.Region(die) - db.Region(die).sized(-round(60.0 / dbu))
RING = {"EdgeSeal": (39, 0), "Activ": (1, 0), "pSD": (14, 0), "Passiv": (9, 0), "Metal1": (8, 0),
        "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
        "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
closed = []
for name, layer in RING.items():
    index = layout.find_layer(*layer)
    ring = db.Region() if index is None else db.Region(db.RecursiveShapeIterator(layout, top, index, edge_frame, False))
    ring = (ring & edge_frame).merged()
    holes = ring.holes()
    if ring.count() == 1 and holes.count() == 1 and holes.bbox().contains(die.center()):
        closed.append(name)
    else:
        failures.append(f"no closed {name} ring within 60 um of the die edge")
print(f"check_gds_corner: seal ring closed on {len(closed)} of {len(RING)} layers ({', '.join(closed)})")

if failures:
    for failure in failures:
        print(f"check_gds_corner: FAIL {failure}")
    sys.exit(1)
print("check_gds_corner: PASS")
