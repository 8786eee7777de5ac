import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(cells, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(cells, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(cells, "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(cells, "sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]
config.produce_routing = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# registers by their unit, from the prefix of their names; logic keeps no unit name after flattening
units = [
    ("front end", ("u_input.", "u_cross", "u_loop.", "u_line."), "#d62728"),
    ("lanes", ("u_resampler.", "g_lane"), "#2ca02c"),
    ("FIFO writer", ("u_writer.",), "#ff7f0e"),
    ("drain", ("u_drain.",), "#1f77b4"),
    ("register file and bridges", ("u_regs.", "u_settings.", "u_status.", "u_tables."), "#9467bd"),
    ("pass-through", ("u_pt.",), "#8c564b"),
    ("logic and buffers", ("",), "#c8c8c8"),
]
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placement")
macro_layer = picture.layer(1, 0)
outline_layer = picture.layer(2, 0)
unit_layers = [picture.layer(10 + index, 0) for index in range(len(units))]

canvas.shapes(outline_layer).insert(db.Box(top.bbox()))
for inst in top.each_inst():
    box = inst.bbox()
    master = layout.cell(inst.cell_index).name
    if master.startswith("VIA") or box.empty():
        continue
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(box)
        continue
    name = str(inst.property(1) or "").replace("\\", "")
    for index, (label, prefixes, color) in enumerate(units):
        if name.startswith(prefixes):
            canvas.shapes(unit_layers[index]).insert(box)
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name("placement"), index)

def add_layer(layer, fill, frame, dither):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

add_layer(outline_layer, "#ffffff", "#000000", 1)
add_layer(macro_layer, "#404040", "#000000", 0)
for layer, (label, prefixes, color) in zip(unit_layers, units):
    add_layer(layer, color, color, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 640)
