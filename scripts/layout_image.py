# =====================================================================
#  layout_image.py    picture of a DEF or a finished GDS
# =====================================================================

# klayout -zz -r scripts/layout_image.py -rd layout=IN.def|IN.gds -rd image=OUT.png
import os

import pya

view = pya.LayoutView()

# DEF
if layout.endswith(".def"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, name) for name in
                        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    config.lef_files += [os.path.join(srams, name) for name in sorted(os.listdir(srams)) if name.endswith(".lef")]
    config.produce_cell_outlines = True
    config.produce_labels = False
    view.load_layout(layout, options, True)
else:
    view.load_layout(layout, True)

# Texts, cell frames and the names of cells without layout would print
# every instance and pin name across the floorplan at this scale.
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1200)
