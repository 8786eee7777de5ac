import re
import sys

import klayout.db as db

gds_file, lef_file, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
failures = 0


def result(passed, item, message):
    global failures
    print("%s %s: %s" % ("pass" if passed else "FAIL", item, message))
    failures += 0 if passed else 1


# abstract's size and pins
with open(lef_file) as lef:
    text = lef.read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
pins = re.findall(r"^\s*PIN (\S+)", text, re.M)
if not size or not pins:
    sys.exit("FAIL gds: %s gives no size or no pins" % lef_file)

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    sys.exit("FAIL gds: %s" % error)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [top_name], "gds/top", "top cells %s" % ", ".join(tops))
top = layout.cell(top_name)
if top is None:
    sys.exit(1)

box = top.dbbox()
expected = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
result(box == expected, "gds/outline", "%s, abstract %s" % (box, expected))

# pin labels
# TopMetal1 is layer 126 in the kit's map, and its labels are datatype 25.
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, set()).add(info.layer)
unlabelled = [pin for pin in pins if pin not in labels]
result(not unlabelled, "gds/labels", "%d of %d pins labelled; without a label: %s"
       % (len(pins) - len(unlabelled), len(pins), ", ".join(unlabelled[:10]) or "none"))
supplies = {name: sorted(labels.get(name, [])) for name in ("VDD", "VSS")}
result(all(layers == [126] for layers in supplies.values()), "gds/supplies",
       ", ".join("%s on layers %s" % (name, layers) for name, layers in supplies.items()))

sys.exit(1 if failures else 0)
