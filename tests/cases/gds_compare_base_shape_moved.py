# -----------------------------------------------------------------------------
# gds_compare_base_shape_moved.py  One GatPoly shape moved by 1 um
# -----------------------------------------------------------------------------
# Usage: $PYTHON_EXE gds_compare_base_shape_moved.py IN.gds OUT.gds
import sys
from collections import Counter

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
poly = layout.find_layer(5, 0)
if poly is None:
    sys.exit(f"no GatPoly in {source}")

# The cell placed least often that draws GatPoly itself, so that the move
# shows at few places
placements = Counter(instance.cell.name for instance in top.each_inst())
cells = [layout.cell(name) for name in placements if not layout.cell(name).shapes(poly).is_empty()]
if not cells:
    sys.exit(f"no placed cell with GatPoly shapes in {source}")
cell = min(cells, key=lambda cell: (placements[cell.name], cell.name))

shape = next(iter(cell.shapes(poly).each()))
before = str(shape)
shape.transform(db.Trans(db.Vector(int(round(1.0 / layout.dbu)), 0)))
layout.write(target)
print(f"case: GatPoly shape {before} of {cell.name} ({placements[cell.name]} placed) moved 1 um east")
