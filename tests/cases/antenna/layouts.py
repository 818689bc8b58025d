#!/usr/bin/env python3
"""Small layouts for the antenna check, each with one gate and its wire"""

# Generated inputs of make antenna-case. Each cell holds one gate of
# 0.13 um x 1 um on its own diffusion, joined by a poly contact to Metal1.
# The cases, with what the check must find (expected.tsv):
#   bare      a Metal1 wire of 200 um x 0.2 um and no diode: ratio 308
#   short     a Metal1 wire of 50 um x 0.2 um and no diode: ratio 77
#   diode_m1  the bare case with a diode that Metal1 joins to the gate
#   diode_m3  a Metal2 wire of 200 um x 0.2 um, with a diode that joins the
#             wire only through Metal3, so the Metal2 ratio counts in full
#   bank      the bare case drawn in a cell placed twice, mirrored, so that
#             the check reads the gates inside a placed block
# Usage: layouts.py OUT_DIR

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def um(value):
    return int(round(value * 1000))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


def gate(cell, layout):
    """A transistor gate with a poly contact and its Metal1 pad"""
    box(cell, layout, ACTIV, 0, 0, 1, 1)
    box(cell, layout, GATPOLY, 0.435, -0.3, 0.565, 1.5)
    box(cell, layout, GATPOLY, 0.3, 1.5, 0.7, 1.9)
    box(cell, layout, CONT, 0.42, 1.62, 0.58, 1.78)
    box(cell, layout, METAL1, 0.3, 1.55, 0.7, 1.85)


def diode(cell, layout, x):
    """An n diffusion of 1 um2 with a contact and its Metal1 pad at x"""
    box(cell, layout, ACTIV, x, 1.2, x + 1, 2.2)
    box(cell, layout, CONT, x + 0.42, 1.62, x + 0.58, 1.78)
    box(cell, layout, METAL1, x + 0.3, 1.55, x + 0.7, 1.85)


def metal1_wire(cell, layout, length):
    box(cell, layout, METAL1, 0.7, 1.6, 0.7 + length, 1.8)


def write(layout, cell, out_dir, name):
    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path)
    print(f"antenna-layouts: wrote {path} (top cell {cell.name})")


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)

    for name, length, with_diode in (("bare", 200, False), ("short", 50, False), ("diode_m1", 200, True)):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        gate(cell, layout)
        metal1_wire(cell, layout, length)
        if with_diode:
            diode(cell, layout, 203)
            box(cell, layout, METAL1, 200, 1.6, 203.7, 1.8)
        write(layout, cell, out_dir, name)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("diode_m3")
    gate(cell, layout)
    box(cell, layout, VIA1, 0.405, 1.605, 0.595, 1.795)
    box(cell, layout, METAL2, 0.3, 1.6, 200.7, 1.8)
    # The diode's own Metal2 pad, apart from the long wire, and a Metal3
    # bridge from it to the wire's far end
    diode(cell, layout, 203)
    box(cell, layout, VIA1, 203.405, 1.605, 203.595, 1.795)
    box(cell, layout, METAL2, 203.3, 1.6, 203.7, 1.8)
    box(cell, layout, VIA2, 203.405, 1.605, 203.595, 1.795)
    box(cell, layout, VIA2, 200.405, 1.605, 200.595, 1.795)
    box(cell, layout, METAL3, 200.3, 1.6, 203.7, 1.8)
    write(layout, cell, out_dir, "diode_m3")

    layout = db.Layout()
    layout.dbu = 0.001
    leaf = layout.create_cell("block")
    gate(leaf, layout)
    metal1_wire(leaf, layout, 200)
    top = layout.create_cell("bank")
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(um(10), um(10)))))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Trans.M0, db.Point(um(10), um(40)))))
    write(layout, top, out_dir, "bank")


if __name__ == "__main__":
    main()
