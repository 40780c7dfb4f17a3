# -----------------------------------------------------------------------------
# density.py  Layer densities beside the kit's density markers
# -----------------------------------------------------------------------------
import json
import os
import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(text):
    print(f"FAIL density {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail(f"usage: {sys.argv[0]} GDS LYRDB DECK")
gds, report, deck = sys.argv[1:]
for path in (gds, report, deck):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Rule values as the deck reads them
# The deck takes the kit's default values and lets the tech values of the
# cell library override them.
deck_dir = os.path.dirname(os.path.abspath(deck))
rules = {}
for path in (os.path.join(deck_dir, "sg13g2_tech_default.json"),
             os.path.join(deck_dir, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json")):
    if not os.path.isfile(path):
        fail(f"no rule values {path}")
    with open(path) as rule_file:
        rules.update(json.load(rule_file)["drc_rules"])

# Markers of the deck run
markers = {}
database = rdb.ReportDatabase("")
database.load(report)
for category in database.each_category():
    markers[category.name()] = category.num_items()

# Layers as the deck derives them
layout = db.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells in {gds}")
top = layout.top_cell()
store = db.DeepShapeStore()
store.threads = 4


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def metal(layer):
    return (shapes(layer, 0) + shapes(layer, 22)) - shapes(layer, 24)


# Chip area, from the prBoundary, the seal ring boundary or the extent
chip = shapes(189, 0)
if chip.is_empty():
    chip = shapes(39, 4)
if chip.is_empty():
    chip = db.Region(top.bbox())
chip_box = chip.bbox()
chip_area = chip.area()

LAYERS = [
    ("Activ",     shapes(1, 0) + shapes(1, 22) + shapes(1, 20)),
    ("GatPoly",   shapes(5, 0) + shapes(5, 22)),
    ("Metal1",    metal(8)),
    ("Metal2",    metal(10)),
    ("Metal3",    metal(30)),
    ("Metal4",    metal(50)),
    ("Metal5",    metal(67)),
    ("TopMetal1", metal(126)),
    ("TopMetal2", metal(134)),
    ("LBE",       shapes(157, 0)),
]

# Rules by layer: (rule, value key, min or max, global or window)
RULES = {
    "Activ":     [("AFil.g", "AFil_g", "min", "global"), ("AFil.g1", "AFil_g1", "max", "global"),
                  ("AFil.g2", "AFil_g2", "min", "window"), ("AFil.g3", "AFil_g3", "max", "window")],
    "GatPoly":   [("GFil.g", "GFil_g", "min", "global")],
    "Metal1":    [("M1.j", "M1_j", "min", "global"), ("M1.k", "M1_k", "max", "global")],
    "TopMetal1": [("TM1.c", "TM1_c", "min", "global"), ("TM1.d", "TM1_d", "max", "global")],
    "TopMetal2": [("TM2.c", "TM2_c", "min", "global"), ("TM2.d", "TM2_d", "max", "global")],
    "LBE":       [("LBE.i", "LBE_i", "max", "global")],
}
for number in range(2, 6):
    RULES[f"Metal{number}"] = [(f"M{number}.j", "Mn_j", "min", "global"),
                               (f"M{number}.k", "Mn_k", "max", "global")]
for number in range(1, 6):
    RULES[f"Metal{number}"] += [(f"M{number}Fil.h", "MFil_h", "min", "window"),
                                (f"M{number}Fil.k", "MFil_k", "max", "window")]


# Window origins along one axis
# Windows step by half their size from the lower-left corner, and a last
# one is set flush with the far edge, as the deck places them.
def origins(low, high, size, step):
    starts = []
    start = low
    while start + size <= high:
        starts.append(start)
        start += step
    if not starts or starts[-1] + size < high:
        starts.append(max(high - size, low))
    return starts


window_um = rules["AFil_g_w"]
if rules["MFil_h_w"] != window_um:
    fail(f"window sizes differ: AFil {window_um} um, MFil {rules['MFil_h_w']} um")
size = int(round(window_um / layout.dbu))
windows = [db.Box(x, y, min(x + size, chip_box.right), min(y + size, chip_box.top))
           for x in origins(chip_box.left, chip_box.right, size, size // 2)
           for y in origins(chip_box.bottom, chip_box.top, size, size // 2)]

# Figures against the rules
print(f"chip {chip_box.width() * layout.dbu:.2f} x {chip_box.height() * layout.dbu:.2f} um, "
      f"{chip_area * layout.dbu ** 2:.2f} um2, {len(windows)} windows of {window_um:.0f} um")
print(f"{'layer':10s} {'rule':9s} {'limit':>11s} {'figure':>16s} {'short um2':>12s} "
      f"{'markers':>7s}  result")
disagree = []
for name, region in LAYERS:
    density = region.area() / chip_area
    window_densities = []
    if any(scope == "window" for _, _, _, scope in RULES[name]):
        window_densities = [region.area(box) / box.area() for box in windows]
    for rule, key, bound, scope in RULES[name]:
        limit = rules[key]
        if scope == "global":
            figure = density
            area = chip_area
        elif bound == "min":
            figure = min(window_densities)
            area = windows[0].area()
        else:
            figure = max(window_densities)
            area = windows[0].area()
        short = max(limit - figure, 0.0) * area * layout.dbu ** 2 if bound == "min" else 0.0
        count = markers.get(rule, 0)
        result = "fail" if count else "pass"
        if (figure < limit if bound == "min" else figure > limit) != bool(count):
            disagree.append(rule)
        print(f"{name:10s} {rule:9s} {bound} {limit * 100:6.2f}% {scope:>6s} {figure * 100:7.2f}% "
              f"{short:12.0f} {count:7d}  {result}")

# Slit rules, which have markers and no figure
for metal_name in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2"):
    rule = f"Slt.i_{metal_name}"
    count = markers.get(rule, 0)
    print(f"{metal_name:10s} {'Slt.i':9s} {'':>11s} {'':>16s} {'':>12s} {count:7d}  "
          f"{'fail' if count else 'pass'}")

if disagree:
    fail(f"figures and the deck's markers disagree on {', '.join(disagree)}")
print(f"PASS density figures agree with the deck's markers in {len(markers)} categories")
