# =====================================================================
#  metal_density_map.py   metal and fill coverage of a GDS in tiles
# =====================================================================
# $PYTHON_EXE scripts/metal_density_map.py GDS LAYER X0 Y0 X1 Y1 [TILE]
# Prints, for each tile of TILE um (default 100) inside the box, the
# percentage of drawn metal and fill (datatypes 0 and 22) and, after the
# slash, of fill alone; the top row first. A measurement aid for the fill,
# not a check: the kit's density deck judges the GDS.
import sys

import klayout.db as db

ly = db.Layout()
ly.read(sys.argv[1])
top = ly.top_cell()
number = int(sys.argv[2])
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
tile = float(sys.argv[7]) if len(sys.argv) > 7 else 100.0
clip = db.Box(int(x0 / ly.dbu), int(y0 / ly.dbu), int(x1 / ly.dbu), int(y1 / ly.dbu))


def shapes(datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = ly.find_layer(number, datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(ly, top, index, clip))
    return region.merged()


metal = shapes((0, 22))
fill = shapes((22,))
y = y1 - tile
while y >= y0 - 1e-6:
    row = []
    x = x0
    while x < x1 - 1e-6:
        box = db.Region(db.Box(int(x / ly.dbu), int(y / ly.dbu), int((x + tile) / ly.dbu), int((y + tile) / ly.dbu)))
        area = box.area()
        row.append(f"{100 * (metal & box).area() / area:3.0f}/{100 * (fill & box).area() / area:2.0f}")
        x += tile
    print(f"{y:7.0f} " + " ".join(row), flush=True)
    y -= tile
