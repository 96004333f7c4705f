# KLayout XOR of two GDS files, layer by layer: every base layer must be
# equal, and the area that differs on each metal and via layer is reported.
# Usage: klayout -b -r scripts/gds_xor.py -rd before=A.gds -rd after=B.gds -rd report=OUT.rst
import sys

import klayout.db as db

# metal and via layers of the kit by GDS layer number, their fill and pin
# datatypes included
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
                50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
                133: "TopVia2", 134: "TopMetal2"}


def fail(message):
    print(f"gds_xor: FAIL, {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


names = globals()
for key in ("before", "after", "report"):
    if key not in names or not names[key]:
        fail(f"-rd {key}= is not given")

before, before_top = read(before)
after, after_top = read(after)
if before.dbu != after.dbu:
    fail(f"database units differ, {before.dbu} and {after.dbu}")

store = db.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
rows = []
base_changed = []
for layer, datatype in keys:
    regions = []
    for layout, top in ((before, before_top), (after, after_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before.dbu * before.dbu
    kind = METAL_LAYERS.get(layer)
    rows.append((kind or "base", f"{layer}/{datatype}", area, difference.count()))
    if kind is None and not difference.is_empty():
        base_changed.append(f"{layer}/{datatype}")

lines = ["Layer kind  GDS layer  Area changed (um2)  Shapes in the XOR"]
for kind, name, area, count in rows:
    if kind != "base" or count:
        lines.append(f"{kind:<11} {name:<10} {area:>18.3f}  {count:>17}")
base_count = sum(1 for kind, *_ in rows if kind == "base")
lines.append(f"{base_count} base layers and datatypes compared")
text = "\n".join(lines) + "\n"
with open(report, "w") as handle:
    handle.write(text)
print(text, end="")
if base_changed:
    fail(f"base layers differ: {', '.join(base_changed)}")
print("gds_xor: PASS, every base layer equal")
