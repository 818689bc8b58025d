#!/usr/bin/env python3
"""Layout with one Metal1 pin box off the drawing grid"""

# Generated input of make gds-grid-fault: a cell with a Metal1 box on the
# 5 nm grid and a Metal1 pin box 1 nm off it, placed once in a top cell.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
leaf = layout.create_cell("leaf")
top = layout.create_cell("top")
metal = layout.layer(8, 0)
pin = layout.layer(8, 2)
leaf.shapes(metal).insert(db.Box(0, 0, 600, 600))
leaf.shapes(pin).insert(db.Box(1, 0, 601, 600))
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(10000, 10000))))
layout.write(sys.argv[1])
print(f"offgrid: wrote {sys.argv[1]}")
