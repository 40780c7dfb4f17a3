# -----------------------------------------------------------------------------
# antenna_strict.py  Gates over the antenna ratio, by the strict deck
# -----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# A metal ratio up to 1.1 times the limit is listed and stands. Vias and
# every other rule are held to the limit itself.
METAL_STAND = 1.1

# Cumulative ratio that each category of the deck judges
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(text):
    print(f"FAIL antenna_strict {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail(f"usage: {sys.argv[0]} GDS LYRDB")
gds, report = sys.argv[1:]
for path in (gds, report):
    if not os.path.isfile(path):
        fail(f"no file {path}")

database = rdb.ReportDatabase("")
database.load(report)
categories = {category.name(): category for category in database.each_category()}
for layer in list(METAL_RATIO) + list(VIA_RATIO):
    kind = "b" if layer in METAL_RATIO else "d"
    if f"Ant.{kind}_{layer}" not in categories:
        fail(f"no category Ant.{kind}_{layer} in {report}")

# Worst ratio of each gate
# A gate over the limit on one layer is listed again on every layer above,
# so each gate keeps its largest ratio and the first layer that reached it.
gates = {}
others = []
for name, category in categories.items():
    match = re.fullmatch(r"Ant\.([bd])_(\w+)", name)
    if not match:
        if category.num_items():
            others.append(f"{name} {category.num_items()}")
        continue
    kind, layer = match.groups()
    ratio_name = (METAL_RATIO if kind == "b" else VIA_RATIO).get(layer)
    limit = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", category.description)
    if ratio_name is None or limit is None:
        fail(f"category {name} not understood: {category.description}")
    limit = float(limit.group(1))
    for item in database.each_item_per_category(category.rdb_id()):
        polygon = None
        ratio = None
        for value in item.each_value():
            if value.is_polygon():
                polygon = value.polygon()
            elif database.tag_name(value.tag_id) == ratio_name:
                ratio = value.float()
        if polygon is None or ratio is None:
            fail(f"item of {name} without a gate or a {ratio_name} value")
        key = (kind, str(polygon))
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, layer, limit, polygon.bbox().center())

# Cell that holds each listed gate
layout = db.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {gds}")
top = layout.top_cell()
boxes = [(instance.dbbox(), instance.cell.name) for instance in top.each_inst()]


def holder(point):
    for box, name in boxes:
        if box.contains(point):
            return f"{name} at ({box.left:.2f}, {box.bottom:.2f})"
    return top.name


failed = []
standing = []
for (kind, _), (ratio, layer, limit, center) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    text = f"{ratio:.0f} on {layer} against {limit:.0f}, gate at ({center.x:.2f}, {center.y:.2f}) in {holder(center)}"
    bar = limit * METAL_STAND if kind == "b" else limit
    (failed if ratio > bar else standing).append(text)

for text in standing:
    print(f"stands: {text}")
for text in failed:
    print(f"over: {text}")
if others:
    fail(f"markers of other antenna rules: {', '.join(others)}")
if failed:
    fail(f"{len(failed)} gates over the limit, worst {failed[0]}")
print(f"PASS antenna_strict {len(gates)} gates at or over the limit, "
      f"{len(standing)} within {METAL_STAND} times the metal limit, none above")
