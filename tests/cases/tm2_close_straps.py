# -----------------------------------------------------------------------------
# tm2_close_straps.py  Two wide TopMetal2 straps 4 um apart
# -----------------------------------------------------------------------------
# Usage: $PYTHON_EXE tm2_close_straps.py LAYER_MAP OUT.gds
import sys

import klayout.db as db

layer_map, out = sys.argv[1:3]
with open(layer_map) as map_file:
    rows = [line.split() for line in map_file]
layer, datatype = next((int(row[2]), int(row[3])) for row in rows
                       if len(row) == 4 and row[0] == "TopMetal2" and "NET" in row[1].split(","))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(layer, datatype)

# Straps 10 um wide and 200 um long, 4 um apart
top.shapes(metal).insert(db.DBox(0, 0, 10, 200))
top.shapes(metal).insert(db.DBox(14, 0, 24, 200))
layout.write(out)
