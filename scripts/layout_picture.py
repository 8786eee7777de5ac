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
    ("spare cells", ("spare_",), "#000000"),
    ("logic and buffers", ("",), "#c8c8c8"),
]
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placement")
macro_layer = picture.layer(1, 0)
outline_layer = picture.layer(2, 0)
unit_layers = [picture.layer(10 + index, 0) for index in range(len(units))]

text_layer = picture.layer(3, 0)
label_layer = picture.layer(4, 0)
die = top.bbox()
canvas.shapes(outline_layer).insert(db.Box(die))
font = db.TextGenerator.default_generator()

capital = font.text("H", picture.dbu, 1.0).bbox().height()

def write(layer, text, x, y, height):
    glyphs = font.text(text, picture.dbu, height / capital)
    canvas.shapes(layer).insert(glyphs.moved(int(x), int(y)))

# macro names, from the instance name without its last level
clusters = {}
macro_names = {"u_axis_bank": "axis bank", "u_coef_table": "coefficient table", "u_line_table": "line table"}
for inst in top.each_inst():
    box = inst.bbox()
    master = layout.cell(inst.cell_index).name
    if master.startswith("VIA") or box.empty():
        continue
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(macro_layer).insert(box)
        path = str(inst.property(1) or "").replace("\\", "").split(".")[0]
        label = macro_names.get(path, path.replace("g_lane[", "sample bank ").replace("]", ""))
        height = min(box.height() * 0.6, die.height() * 0.028, box.width() / (0.8 * len(label) + 1))
        write(label_layer, label, box.left + box.width() * 0.05, box.center().y - height / 2, height)
        continue
    name = str(inst.property(1) or "").replace("\\", "")
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, db.Box()) + box
    for index, (label, prefixes, color) in enumerate(units):
        if name.startswith(prefixes):
            canvas.shapes(unit_layers[index]).insert(box)
            break

# each spare cluster framed, since its cells are too small to see at the picture's scale
cluster_layer = picture.layer(5, 0)
margin = die.width() * 0.008
for box in clusters.values():
    canvas.shapes(cluster_layer).insert(box.enlarged(int(margin), int(margin)))

# legend to the right of the die: a swatch and a name for each colour
swatch = die.height() * 0.04
legend_x = die.right + die.width() * 0.04
entries = [(macro_layer, "SRAM macro")] + [(layer, label) for layer, (label, prefixes, color) in zip(unit_layers, units)]
entries.append((cluster_layer, f"spare cluster ({len(clusters)})"))
for row, (layer, label) in enumerate(entries):
    y = die.top - (row + 1) * swatch * 1.6
    canvas.shapes(layer).insert(db.Box(int(legend_x), int(y), int(legend_x + swatch), int(y + swatch)))
    write(text_layer, label, legend_x + swatch * 1.4, y + swatch * 0.15, swatch * 0.7)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell_by_name("placement"), index)

def add_layer(layer, fill, frame, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

add_layer(outline_layer, "#ffffff", "#000000", 1)
add_layer(macro_layer, "#404040", "#000000", 0)
for layer, (label, prefixes, color) in zip(unit_layers, units):
    add_layer(layer, color, color, 0)
add_layer(cluster_layer, "#000000", "#000000", 1, 2)
add_layer(label_layer, "#ffffff", "#ffffff", 0)
add_layer(text_layer, "#000000", "#000000", 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 640)
