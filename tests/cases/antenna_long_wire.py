# -----------------------------------------------------------------------------
# antenna_long_wire.py  One gate on 300 um of bare Metal1
# -----------------------------------------------------------------------------
# Usage: $PYTHON_EXE antenna_long_wire.py OUT.gds
import sys

import klayout.db as db

# Kit layer numbers: Activ, GatPoly, Cont, Metal1
ACTIV = 1
GATPOLY = 5
CONT = 6
METAL1 = 8

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cmc")


def box(layer, left, bottom, right, top_edge):
    shape = db.DBox(left, bottom, right, top_edge)
    top.shapes(layout.layer(layer, 0)).insert(shape)


# A 0.5 x 0.5 um gate with no diffusion on its net, and a 0.3 um wide wire
# of 90 um2, so a ratio of 360 against the limit of 200
box(ACTIV, 0.0, 0.0, 2.0, 0.5)
box(GATPOLY, 0.75, -0.5, 1.25, 1.5)
box(CONT, 0.92, 1.1, 1.08, 1.26)
box(METAL1, 0.8, 1.0, 300.8, 1.3)
layout.write(sys.argv[1])
