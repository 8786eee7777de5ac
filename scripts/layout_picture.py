import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# outlines and the grid only: cell pins would hide the floorplan
for layer in view.each_layer():
    name = layer.source
    keep = any(key in name for key in ("OUTLINE", "PLACEMENT_BLK", "TopMetal1", "Metal5"))
    layer.visible = keep
view.save_image(png_file, 1600, 1000)
