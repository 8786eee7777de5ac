import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("report")
parser.add_argument("--broken", metavar="COPY", help="check a copy with one TopMetal2 shape added inside a macro")
arguments = parser.parse_args()
gds_file = arguments.gds

# layer numbers from the kit's layer properties
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
names = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    layer, datatype = entry.findtext("source", "").split("@")[0].split("/")
    names[(int(layer), int(datatype))] = entry.findtext("name")
numbers = {name: key for key, name in names.items()}
topmetal1 = numbers["TopMetal1.drawing"][0]
topmetal2 = numbers["TopMetal2.drawing"][0]

# broken copy
if arguments.broken:
    broken = db.Layout()
    broken.read(gds_file)
    target = broken.cell("RM_IHPSG13_1P_64x64_c2_bm_bist") or broken.top_cell()
    target.shapes(broken.layer(*numbers["TopMetal2.drawing"])).insert(db.DBox(10, 10, 20, 20))
    broken.write(arguments.broken)
    gds_file = arguments.broken

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()


def count(index):
    shapes = 0
    cells = set()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        cells.add(layout.cell(iterator.cell_index()).name)
        iterator.next()
    return shapes, cells


lines = [f"{gds_file}: top cell {top.name}, {layout.cells()} cells, {layout.layers()} layers"]
grid_shapes = 0
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (topmetal1, topmetal2):
        continue
    shapes, cells = count(index)
    name = names.get((info.layer, info.datatype), "unnamed")
    if info.layer == topmetal1:
        grid_shapes += shapes
        lines.append(f"{info.layer}/{info.datatype} {name}: {shapes} shapes")
    if info.layer == topmetal2:
        found += shapes
        lines.append(f"{info.layer}/{info.datatype} {name}: {shapes} shapes in {', '.join(sorted(cells))}")

# every datatype of the layer counts: drawing, pin, text, filler and the rest
lines.append(f"layer {topmetal2} (TopMetal2), all datatypes: {found} shapes")
if grid_shapes == 0:
    lines.append(f"check-topmetal2: FAIL, no TopMetal1 shapes, so {gds_file} does not hold the block's grid")
else:
    lines.append(f"check-topmetal2: {'FAIL' if found else 'pass'}")
open(arguments.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if found or grid_shapes == 0 else 0)
