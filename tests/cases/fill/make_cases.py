#!/usr/bin/env python3
"""Density check cases"""

# Writes two small layouts for scripts/density_table.py: even.gds, whose every
# layer lies inside the density rules, and sparse.gds, whose Metal2 covers a
# tenth of the die and must fail.
# Usage: python3 tests/cases/fill/make_cases.py OUTDIR

import os
import sys

import klayout.db as db

# Coverage of each layer in the even case
COVERAGE = {(1, 0): 0.45, (5, 0): 0.20, (8, 0): 0.45, (10, 0): 0.45, (30, 0): 0.45,
            (50, 0): 0.45, (67, 0): 0.45, (126, 0): 0.45, (134, 0): 0.45}
SIDE = 1000.0
PITCH = 10.0


def write(path, coverage):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, SIDE, SIDE))
    for (layer, datatype), share in coverage.items():
        shapes = top.shapes(layout.layer(layer, datatype))
        width = PITCH * share
        x = 0.0
        while x + PITCH <= SIDE:
            shapes.insert(db.DBox(x, 0, x + width, SIDE))
            x += PITCH
    layout.write(path)
    print(f"density-case: wrote {path}", flush=True)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "even.gds"), COVERAGE)
    sparse = dict(COVERAGE)
    sparse[(10, 0)] = 0.10
    write(os.path.join(folder, "sparse.gds"), sparse)
    return 0


if __name__ == "__main__":
    sys.exit(main())
