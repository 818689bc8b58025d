#!/usr/bin/env python3
"""GDS shapes on the drawing grid"""

# Usage: python3 scripts/gds_grid.py build/flow/fde_top/6_final.gds [--cell fde_top] [--grid 0.005]

import argparse
import os
import sys

import klayout.db as db


def say(text):
    print(f"gds-grid: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--cell', help='top cell, if the file holds more than one')
    parser.add_argument('--grid', type=float, default=0.005, help='drawing grid in um')
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.gds):
        say(f"FAIL {arguments.gds} is missing")
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        say(f"FAIL {arguments.gds} can't be read: {error}")
        return 1
    if arguments.cell:
        top = layout.cell(arguments.cell)
        if top is None:
            say(f"FAIL {arguments.gds} has no cell {arguments.cell}")
            return 1
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            say(f"FAIL {arguments.gds} has {len(tops)} top cells; name one with --cell")
            return 1
        top = tops[0]
    grid = round(arguments.grid / layout.dbu)
    if grid < 1 or abs(grid * layout.dbu - arguments.grid) > 1e-9:
        say(f"FAIL the {arguments.grid} um grid is not a whole number of {layout.dbu} um database units")
        return 1
    cells = [top.cell_index()] + list(top.called_cells())
    say(f"read {arguments.gds}: top {top.name}, {len(cells)} cells, dbu {layout.dbu} um, grid {arguments.grid} um")

    def on_grid(point):
        return point.x % grid == 0 and point.y % grid == 0

    # Check every cell's own shapes and placements
    shapes = {}
    placements = {}
    first = {}
    labels = 0
    checked = 0
    for index in cells:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                if shape.is_text():
                    labels += not on_grid(shape.text.trans.disp)
                    continue
                checked += 1
                if all(on_grid(edge.p1) for edge in shape.polygon.each_edge()):
                    continue
                shapes[index] = shapes.get(index, 0) + 1
                first.setdefault(index, f"{layout.get_info(layer)} {shape}")
        for instance in cell.each_inst():
            trans = instance.cplx_trans
            vectors = [instance.a, instance.b] if instance.is_regular_array() else []
            if trans.mag == 1 and trans.angle % 90 == 0 and on_grid(trans.disp) and all(on_grid(vector) for vector in vectors):
                continue
            placements[index] = placements.get(index, 0) + 1
            first.setdefault(index, f"{instance.cell.name} placed at {trans}")

    # Count each problem as often as it is placed under the top
    memo = {}

    def beneath(index):
        if index not in memo:
            cell = layout.cell(index)
            total = shapes.get(index, 0) + placements.get(index, 0)
            for instance in cell.each_inst():
                total += beneath(instance.cell_index) * instance.size()
            memo[index] = total
        return memo[index]

    uses = {index: 0 for index in cells}
    uses[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if index not in uses:
            continue
        cell = layout.cell(index)
        for instance in cell.each_inst():
            uses[instance.cell_index] += uses[index] * instance.size()

    for index in sorted(set(shapes) | set(placements), key=lambda index: layout.cell(index).name):
        name = layout.cell(index).name
        say(f"{name} holds {shapes.get(index, 0)} off-grid shapes and {placements.get(index, 0)} off-grid placements "
            f"and is placed {uses[index]} times (first {first[index]})")

    # Report the top's own instances that hold a problem
    held = {}
    for instance in top.each_inst():
        count = beneath(instance.cell_index) * instance.size()
        if count:
            held.setdefault(instance.cell.name, []).append((instance, count))
    for name, found in sorted(held.items()):
        if len(found) > 8:
            say(f"{len(found)} instances of {name} hold {sum(count for _, count in found)} off-grid shapes and placements")
            continue
        for instance, count in found:
            say(f"{name} at {instance.dcplx_trans} holds {count} off-grid shapes and placements")

    flat_shapes = sum(count * uses[index] for index, count in shapes.items())
    flat_placements = sum(count * uses[index] for index, count in placements.items())
    if labels:
        say(f"note: {labels} labels are off the grid and are not counted, since a label draws no mask shape")
    if flat_shapes or flat_placements:
        say(f"FAIL {flat_shapes} shapes and {flat_placements} placements of {top.name} are off the {arguments.grid} um grid, "
            f"from {sum(shapes.values())} shapes and {sum(placements.values())} placements in "
            f"{len(set(shapes) | set(placements))} cells")
        return 1
    say(f"PASS all {checked} shapes and every placement of {top.name} are on the {arguments.grid} um grid")
    return 0


if __name__ == '__main__':
    sys.exit(main())
