# =====================================================================
#  views_read_gds.py  hand-off GDS read back in KLayout
# =====================================================================

# $PYTHON_EXE scripts/views_read_gds.py CHIP.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])

tops = [cell.name for cell in layout.top_cells()]
layers = layout.layer_infos()
box = layout.top_cells()[0].dbbox() if tops else db.DBox()
print(f"gds: {len(tops)} top cells {' '.join(tops)}, {layout.cells()} cells, {len(layers)} layers")
print(f"gds: top cell {box.width():.2f} x {box.height():.2f} um, database unit {layout.dbu} um")

if tops != ["bdm_chip"]:
    sys.exit("gds: the layout must have the one top cell bdm_chip")
if box.empty() or not layers:
    sys.exit("gds: the top cell is empty")
