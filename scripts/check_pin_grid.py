#!/usr/bin/env python3
"""Bank pins on the top's tracks in every orientation"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, def_components, def_tracks, def_units, read_lef_layers, read_lef_macro, read_text  # noqa: E402

# The outline is a whole number of 0.48 um columns and 3.78 um rows, which
# keeps a mirrored bank on the top's tracks (the floorplan document, section
# Outline derivation).
COLUMN = 0.48
ROW = 3.78
ORIENTS = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}


def place(orient, width, height, x, y):
    if orient == 'N':
        return x, y
    if orient == 'FS':
        return x, height - y
    if orient == 'FN':
        return width - x, y
    if orient == 'S':
        return width - x, height - y
    raise CheckError(f"orientation {orient} is not one that the top may use")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True, help="the bank's abstract")
    parser.add_argument('--macro', default='fde_bank')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--top-def', required=True, help="the top's layout, for its tracks and bank placements")
    parser.add_argument('--orients', nargs='+', default=list(ORIENTS))
    arguments = parser.parse_args()

    def say(text):
        print(f"pin-grid: {text}", flush=True)

    try:
        layers = read_lef_layers(arguments.tech_lef)
        width, height, pins = read_lef_macro(arguments.lef, arguments.macro)
        text = read_text(arguments.top_def)
        unit = def_units(text, arguments.top_def)
        tracks = def_tracks(text, arguments.top_def)
        components = def_components(text, arguments.top_def)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 20:
            say(f"FAIL {message}")

    # Check the outline against the column and row grid
    columns, rows = width / COLUMN, height / ROW
    say(f"{arguments.macro} is {width:.2f} x {height:.2f} um, {columns:.2f} columns and {rows:.2f} rows")
    if abs(columns - round(columns)) > 1e-6 or abs(rows - round(rows)) > 1e-6:
        fail(f"outline {width:.2f} x {height:.2f} um is not a whole number of {COLUMN} um columns and {ROW} um rows")

    # Collect the top's tracks by layer and axis
    lines = {}
    for axis, start, count, step, names in tracks:
        for name in names:
            lines[(name, axis)] = (start, count, step)

    def on_track(layer, x, y):
        direction = layers.get(layer, {}).get('direction')
        if direction not in ('VERTICAL', 'HORIZONTAL'):
            return False, f"layer {layer} has no routing direction"
        axis, value = ('X', x) if direction == 'VERTICAL' else ('Y', y)
        if (layer, axis) not in lines:
            return False, f"the top has no {axis} tracks on {layer}"
        start, count, step = lines[(layer, axis)]
        offset = value - start
        index = round(offset / step)
        if abs(offset - index * step) > 0 or not 0 <= index < count:
            return False, f"{value / unit:.3f} um is {(offset - index * step) / unit:+.3f} um off the {layer} tracks"
        return True, ""

    # Test every placed bank, and the first one in each orientation
    banks = {name: entry for name, entry in components.items() if entry[0] == arguments.macro}
    if not banks:
        say(f"FAIL {arguments.top_def} places no {arguments.macro}")
        return 1
    cases = []
    for name, (master, x, y, orient) in sorted(banks.items()):
        if x is None:
            fail(f"{name} is not placed")
            continue
        if abs(x / unit / COLUMN - round(x / unit / COLUMN)) > 1e-6 or abs(y / unit / ROW - round(y / unit / ROW)) > 1e-6:
            fail(f"{name} origin {x / unit:.2f} {y / unit:.2f} um is off the {COLUMN} x {ROW} um placement grid")
        cases.append((f"{name} {orient}", x, y, orient))
    first = sorted(banks.items())[0][1]
    for orient in arguments.orients:
        if orient not in ORIENTS:
            say(f"FAIL unknown orientation {orient}")
            return 1
        cases.append((f"{orient} at the origin of {sorted(banks)[0]}", first[1], first[2], ORIENTS[orient]))

    signal = [pin for pin in pins if pin['use'] not in ('POWER', 'GROUND')]
    supply = len(pins) - len(signal)
    say(f"{len(signal)} signal pins and {supply} supply pins; supply pins are joined from above, not on tracks")
    if not signal:
        fail(f"{arguments.lef} has no signal pin")
    width_units, height_units = round(width * unit), round(height * unit)
    for label, x, y, orient in cases:
        off = 0
        for pin in signal:
            if not pin['shapes']:
                fail(f"{pin['name']} has no shape")
                continue
            for layer, x0, y0, x1, y1 in pin['shapes']:
                centre_x = round((x0 + x1) / 2 * unit)
                centre_y = round((y0 + y1) / 2 * unit)
                px, py = place(orient, width_units, height_units, centre_x, centre_y)
                good, reason = on_track(layer, x + px, y + py)
                if not good:
                    off += 1
                    fail(f"{label}: {pin['name']} on {layer}: {reason}")
        say(f"{label}: {len(signal) - off if off <= len(signal) else 0} of {len(signal)} pins on the tracks")

    if failures:
        say(f"FAIL {len(failures)} misses over {len(cases)} placements")
        return 1
    say(f"PASS {len(signal)} pins on the top's tracks in {len(cases)} placements ({', '.join(arguments.orients)})")
    return 0


if __name__ == '__main__':
    sys.exit(main())
