# ==============================================================================
# kit_drc_bad.py : two Metal2 wires closer than M2.b
# ==============================================================================

import sys

import klayout.db as db

# Metal2 is drawn on GDS layer 10/0. M2.b asks for 0.21 um between wires of
# the minimum width (0.20 um), and this pair stands 0.14 um apart.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kit_drc_bad")
metal2 = layout.layer(10, 0)

top.shapes(metal2).insert(db.DBox(0.0, 0.0, 0.20, 4.0))
top.shapes(metal2).insert(db.DBox(0.34, 0.0, 0.54, 4.0))

layout.write(sys.argv[1])
