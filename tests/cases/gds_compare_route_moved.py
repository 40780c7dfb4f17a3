# -----------------------------------------------------------------------------
# gds_compare_route_moved.py  One Metal3 wire of an untouched net moved
# -----------------------------------------------------------------------------
# Usage: $PYTHON_EXE gds_compare_route_moved.py IN.gds IN.def NETS OUT.gds OUT.def
import re
import sys

import klayout.db as db

gds_in, def_in, nets, gds_out, def_out = sys.argv[1:6]
STEP = 1000
with open(nets) as handle:
    touched = {line.strip().replace("\\", "") for line in handle if line.strip()}

# Metal3 segments of each net as the DEF draws them, horizontal ones only
with open(def_in) as handle:
    lines = handle.readlines()
segment = re.compile(r"^(\s*(?:NEW|\+ ROUTED) Metal3 \( )(\d+) (\d+)( \) \( )(\d+) \*( \)\s*)$")
owner = {}
name = None
in_nets = False
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if not in_nets:
        continue
    if line.lstrip().startswith("- "):
        name = line.split()[1].replace("\\", "")
    match = segment.match(line)
    if match and name not in touched:
        ends = tuple(sorted((int(match.group(2)), int(match.group(5)))))
        owner.setdefault((name, ends, int(match.group(3))), number)

# The first top-level Metal3 wire of an untouched net that the DEF holds
# as one segment, moved north in both files
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
metal = layout.find_layer(30, 0)
for shape in top.shapes(metal).each():
    if not shape.is_path() or not shape.prop_id:
        continue
    net = str(dict(layout.properties(shape.prop_id)).get(1, ""))
    points = list(shape.path.each_point())
    if len(points) != 2 or points[0].y != points[1].y:
        continue
    key = (net, tuple(sorted((points[0].x, points[1].x))), points[0].y)
    if key in owner:
        break
else:
    sys.exit(f"no Metal3 wire of an untouched net found in both {gds_in} and {def_in}")

before = str(shape)
shape.transform(db.Trans(db.Vector(0, STEP)))
layout.write(gds_out)
number = owner[key]
match = segment.match(lines[number])
lines[number] = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + STEP}{match.group(4)}{match.group(5)} *{match.group(6)}"
with open(def_out, "w") as handle:
    handle.writelines(lines)
print(f"case: Metal3 wire {before} of net {net} moved {STEP * layout.dbu:g} um north (DEF line {number + 1})")
print(f"NET {net}")
