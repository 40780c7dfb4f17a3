# -----------------------------------------------------------------------------
# tm2.py  TopMetal2 shapes and their wide-line spacing
# -----------------------------------------------------------------------------
import os
import sys

import klayout.db as db

RESULTS = "build/flow/results/ihp-sg13g2/cmc/eco"
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"FAIL tm2 {text}")
    sys.exit(1)


gds = sys.argv[1] if len(sys.argv) > 1 else f"{RESULTS}/6_final.gds"
layer_map = sys.argv[2] if len(sys.argv) > 2 else \
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.map")
for path in (gds, layer_map):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# TopMetal2 numbers from the kit's map
# Rows read "TopMetal2  PURPOSES  LAYER  DATATYPE". The metal itself is the
# row for nets; pins, fill and obstructions are counted as shapes too.
metal = None
others = set()
with open(layer_map) as map_file:
    for line in map_file:
        words = line.split()
        if len(words) == 4 and words[0] == "TopMetal2":
            numbers = (int(words[2]), int(words[3]))
            if "NET" in words[1].split(","):
                metal = numbers
            else:
                others.add(numbers)
if metal is None:
    fail(f"no TopMetal2 net row in {layer_map}")

layout = db.Layout()
layout.read(gds)
if not layout.top_cells():
    fail(f"no cell in {gds}")
top = layout.top_cells()[0]


def shapes(numbers):
    index = layout.find_layer(*numbers)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


tm2 = shapes(metal)
count = tm2.count() + sum(shapes(numbers).count() for numbers in others)
label = f"{count} TopMetal2 shapes (layer {metal[0]}) in {top.name}"

# TM2.bR, as the kit's deck states it
# Lines wider than 5 um keep 5 um from any TopMetal2 where they run side by
# side for more than 50 um. Shielding is off because every wide line is also
# a TopMetal2 line and would otherwise hide its neighbours.
dbu = layout.dbu
half = int(round(WIDE_UM / 2 / dbu))
wide = tm2.sized(-half).sized(half)
violations = tm2.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                  None, int(round(RUN_UM / dbu)) + 1, None, False)
if violations.count():
    worst = min(pair.distance() for pair in violations.each()) * dbu
    fail(f"{label}, {violations.count()} TM2.bR violations, closest {worst:.2f} um of {SPACE_UM} um")
print(f"PASS tm2 {label}, {wide.count()} wider than {WIDE_UM} um, no TM2.bR violation")
