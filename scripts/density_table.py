#!/usr/bin/env python3
"""Layer density of a GDS against the kit's density rules"""

# Usage: python3 scripts/density_table.py build/flow/fde_bank/6_fill.gds [--json FILE] [--check]

import argparse
import json
import math
import os
import sys
import time

import klayout.db as db

# Rule values of the kit's density deck (sg13g2_tech_default.json)
# Each layer is drawing plus filler, less slits, as the deck counts it.
LAYERS = [
    # name, shapes added, shapes removed, global range, window range
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly", [(5, 0), (5, 22)], [], (0.15, None), None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], (0.35, 0.60), (0.25, 0.75)),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], (0.25, 0.70), None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], (0.25, 0.70), None),
]
WINDOW = 800.0
STEP = 400.0


def say(text):
    print(f"density: {text}", flush=True)


def chip_box(layout, top):
    """Chip outline as the deck takes it: prBoundary, else seal ring, else extent"""
    for layer, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox(), f"{layer}/{datatype}"
    return top.bbox(), "extent"


def windows(box, dbu):
    """Windows of the deck's grid, with its extra row and column at the top and right edges"""
    size = int(round(WINDOW / dbu))
    step = int(round(STEP / dbu))
    width = box.width()
    height = box.height()
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    xs = [box.left + i * step for i in range(count_x)]
    ys = [box.bottom + j * step for j in range(count_y)]
    right = box.left + max(width - size, 0)
    upper = box.bottom + max(height - size, 0)
    result = set()
    for x in xs:
        for y in ys:
            result.add((x, y))
    if height > size + (count_y - 1) * step:
        for x in xs:
            result.add((x, upper))
    if width > size + (count_x - 1) * step:
        for y in ys:
            result.add((right, y))
    if width > size and height > size:
        result.add((right, upper))
    boxes = []
    for x, y in sorted(result):
        window = db.Box(x, y, x + size, y + size) & box
        if not window.empty():
            boxes.append(window)
    return boxes


def measure(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top cells")
        top = tops[0]
    dbu = layout.dbu
    box, source = chip_box(layout, top)
    chip_area = box.width() * dbu * box.height() * dbu
    grid = windows(box, dbu)
    say(f"{path}: cell {top.name}, chip {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um from {source}, {len(grid)} windows")
    rows = []
    for name, added, removed, global_range, window_range in LAYERS:
        started = time.time()
        region = db.Region()
        for layer, datatype in added:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        for layer, datatype in removed:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index))
        region.merge()
        whole = region.area(box) * dbu * dbu / chip_area
        ratios = []
        for window in grid:
            area = window.width() * dbu * window.height() * dbu
            ratios.append((region.area(window) * dbu * dbu / area, window))
        low = min(ratios, key=lambda item: item[0])
        high = max(ratios, key=lambda item: item[0])
        row = {
            "layer": name,
            "global": whole,
            "global_min": global_range[0],
            "global_max": global_range[1],
            "window_min": low[0],
            "window_min_at": [low[1].left * dbu, low[1].bottom * dbu, low[1].right * dbu, low[1].top * dbu],
            "window_max": high[0],
            "window_max_at": [high[1].left * dbu, high[1].bottom * dbu, high[1].right * dbu, high[1].top * dbu],
            "window_low_limit": window_range[0] if window_range else None,
            "window_high_limit": window_range[1] if window_range else None,
            "windows": [[ratio, window.left * dbu, window.bottom * dbu] for ratio, window in ratios],
        }
        row["misses"] = misses(row)
        rows.append(row)
        state = "ok" if not row["misses"] else "MISS " + ", ".join(row["misses"])
        say(f"{name:9s} die {100 * whole:6.2f}%  windows {100 * low[0]:6.2f}% to {100 * high[0]:6.2f}%  {state}  ({time.time() - started:.0f} s)")
    return {"gds": path, "cell": top.name, "chip_um": [box.width() * dbu, box.height() * dbu], "layers": rows}


def misses(row):
    found = []
    if row["global_min"] is not None and row["global"] < row["global_min"]:
        found.append("global below minimum")
    if row["global_max"] is not None and row["global"] > row["global_max"]:
        found.append("global above maximum")
    if row["window_low_limit"] is not None and row["window_min"] < row["window_low_limit"]:
        found.append("window below minimum")
    if row["window_high_limit"] is not None and row["window_max"] > row["window_high_limit"]:
        found.append("window above maximum")
    return found


def limit(low, high):
    if low is None and high is None:
        return "none"
    if high is None:
        return f"min {100 * low:.0f}"
    return f"{100 * low:.0f} to {100 * high:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell, if the file holds more than one")
    parser.add_argument("--json", help="write the table and every window here")
    parser.add_argument("--check", action="store_true", help="fail on any density outside its rule")
    arguments = parser.parse_args()

    # Measure every layer
    if not os.path.isfile(arguments.gds):
        say(f"FAIL {arguments.gds} is missing")
        return 1
    try:
        result = measure(arguments.gds, arguments.cell)
    except RuntimeError as error:
        say(f"FAIL {error}")
        return 1

    # Print the table
    print(f"{'layer':10s} {'die %':>7s} {'rule %':>10s} {'least %':>8s} {'most %':>8s} {'window rule %':>14s}")
    for row in result["layers"]:
        print(f"{row['layer']:10s} {100 * row['global']:7.2f} {limit(row['global_min'], row['global_max']):>10s} "
              f"{100 * row['window_min']:8.2f} {100 * row['window_max']:8.2f} "
              f"{limit(row['window_low_limit'], row['window_high_limit']):>14s}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
        say(f"wrote {arguments.json}")

    # Judge the rules
    failed = [row["layer"] for row in result["layers"] if row["misses"]]
    if arguments.check:
        if failed:
            say(f"FAIL {', '.join(failed)} outside the density rules")
            return 1
        say("PASS every layer within the density rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
