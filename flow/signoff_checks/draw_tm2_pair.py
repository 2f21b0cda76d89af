"""Two wide TopMetal2 lines 4 um apart over 60 um, which break TM2.bR."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_pair")
shapes = cell.shapes(layout.layer(134, 0))
shapes.insert(db.DBox(0, 0, 10, 60))
shapes.insert(db.DBox(14, 0, 24, 60))
layout.write(sys.argv[1])
