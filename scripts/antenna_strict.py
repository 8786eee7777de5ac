"""Summarise a report of the strict antenna deck (make antenna-strict).

The kit's antenna deck counts a gate as protected when a diode of more than 0.16 um2 is anywhere on
its net, even one that only a higher metal joins. The strict copy that make antenna-strict writes
at run time from the kit's deck counts a diode only where it is joined at or below the layer being
checked. This script reads the report, groups the markers by gate (one gate gives a marker on each
layer from the first one over the limit up to TopMetal2), and writes each gate's location, the
first layer over the limit and its worst cumulative ratio.

It exits 1 when any marker is found, 2 when the report cannot be read or holds a category it does
not know, and 0 on a clean report.

Usage: antenna_strict.py REPORT.lyrdb SUMMARY.txt
"""
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LIMIT = 200.0


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        import klayout.rdb as rdb
    except ImportError as error:
        print(f"antenna-strict: FAIL, no klayout module: {error}")
        return 2
    report = rdb.ReportDatabase("")
    try:
        report.load(sys.argv[1])
    except Exception as error:  # klayout raises its own error type
        print(f"antenna-strict: FAIL, {sys.argv[1]} cannot be read: {error}")
        return 2

    gates = {}
    unknown = []
    markers = 0
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        match = re.fullmatch(r"Ant\.\w+_(\w+)", category)
        if not match or match.group(1) not in LAYERS:
            unknown.append(category)
            continue
        markers += 1
        polygon = None
        ratios = []
        for value in item.each_value():
            text = str(value)
            if text.startswith("polygon:") and polygon is None:
                polygon = text.split(":", 1)[1].strip()
            elif text.startswith("float:"):
                ratios.append(float(text.split(":", 1)[1]))
        if polygon is None or not ratios:
            unknown.append(f"{category} without a polygon or a ratio")
            continue
        points = [tuple(float(c) for c in point.split(",")) for point in polygon.strip("()").split(";")]
        x = min(p[0] for p in points)
        y = min(p[1] for p in points)
        # the two poly shapes of one gate lie within a few microns of each other
        key = (round(x), round(y / 5.0))
        layer = LAYERS.index(match.group(1))
        entry = gates.setdefault(key, {"x": x, "y": y, "first": layer, "ratio": 0.0, "rules": set()})
        entry["first"] = min(entry["first"], layer)
        entry["ratio"] = max(entry["ratio"], max(ratios))
        entry["rules"].add(category.split("_")[0])

    lines = [f"strict antenna deck: {markers} markers on {len(gates)} gates, limit {LIMIT:g}"]
    for key in sorted(gates, key=lambda k: -gates[k]["ratio"]):
        entry = gates[key]
        lines.append(f"gate at ({entry['x']:.2f}, {entry['y']:.2f}) um: first over the limit on "
                     f"{LAYERS[entry['first']]}, worst cumulative ratio {entry['ratio']:.1f} "
                     f"({', '.join(sorted(entry['rules']))})")
    for category in sorted(set(unknown)):
        lines.append(f"FAIL unparsed marker: {category}")
    with open(sys.argv[2], "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown:
        return 2
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
