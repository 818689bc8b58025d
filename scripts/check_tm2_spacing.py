#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (TM2.bR)"""

import argparse
import os
import re
import sys

import klayout.db as db

# The kit's TM2.bR: lines 5 um apart where one is wider than 5 um and they
# run side by side for more than 50 um (IHP SG13G2 layout rules, section
# 5.25). Inductor areas are exempt.
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def kit_layers(path, names):
    """GDS layer and datatype of each named layer in the kit's layer file"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, source in re.findall(r'<name>([^<]+)</name>\s*<source>(\d+/\d+)(?:@\d+)?</source>', text):
        if name in names:
            layer, datatype = source.split('/')
            found[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"tm2-spacing: FAIL {path} has no {' '.join(missing)}")
    return found


def region_of(layout, cell, layers):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec(index))
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--layers', required=True, help="the kit's KLayout layer properties file")
    parser.add_argument('--cell', help='top cell, by default the only top cell')
    parser.add_argument('--expect-lines', action='store_true',
                        help='fail when the layout has no TopMetal2, as at a level whose grid is on it')
    parser.add_argument('--markers', help='write the markers to this text file')
    parser.add_argument('--no-reference', action='store_true',
                        help='accept a layout without TopMetal1, as the small test cases are')
    arguments = parser.parse_args()

    def say(text):
        print(f"tm2-spacing: {text}", flush=True)

    if not os.path.isfile(arguments.gds):
        say(f"FAIL missing {arguments.gds}")
        return 1
    names = ['TopMetal2.drawing', 'TopMetal2.filler', 'IND.drawing', 'TopMetal1.drawing']
    layers = kit_layers(arguments.layers, names)
    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.cell:
        cell = layout.cell(arguments.cell)
        if cell is None:
            say(f"FAIL {arguments.gds} has no cell {arguments.cell}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            say(f"FAIL {arguments.gds} has {len(tops)} top cells, name one with --cell")
            return 1
        cell = tops[0]
    unit = layout.dbu
    say(f"{arguments.gds}: cell {cell.name}, {layout.cells()} cells, {unit * 1000:.0f} nm grid")

    # Check that the kit's layer numbers find metal in this stream at all,
    # since both levels carry their grid pins on TopMetal1
    below = region_of(layout, cell, [layers['TopMetal1.drawing']])
    if below.is_empty() and not arguments.no_reference:
        say("FAIL no TopMetal1 either, so the stream does not use the kit's layer numbers")
        return 1

    metal = region_of(layout, cell, [layers['TopMetal2.drawing'], layers['TopMetal2.filler']])
    inductor = region_of(layout, cell, [layers['IND.drawing']])
    lines = metal - inductor
    say(f"{metal.count()} merged TopMetal2 shapes, {inductor.count()} inductor areas")
    if metal.is_empty():
        if arguments.expect_lines:
            say("FAIL no TopMetal2 in a layout whose grid is on TopMetal2")
            return 1
        say(f"PASS no TopMetal2 shape beside {below.count()} TopMetal1 shapes, so no pair to space")
        return 0

    # Keep the parts wider than 5 um, then measure every TopMetal2 edge that
    # faces them across less than 5 um over a run of more than 50 um
    half = round(WIDTH / 2 / unit)
    wide = lines.sized(-half).sized(half) & lines
    widest = 0.0
    for polygon in lines.each():
        box = polygon.bbox()
        widest = max(widest, min(box.width(), box.height()) * unit if polygon.is_box() else 0.0)
    markers = lines.separation_check(wide, round(SPACE / unit), False, db.Region.Euclidian, None,
                                     round(RUN / unit) + 1, None)
    say(f"{wide.count()} parts wider than {WIDTH} um, widest rectangle {widest:.2f} um")
    if arguments.markers:
        with open(arguments.markers, 'w') as handle:
            for pair in markers.each():
                first, second = pair.first, pair.second
                handle.write(f"{first.p1.x * unit:.3f} {first.p1.y * unit:.3f} {first.p2.x * unit:.3f} "
                             f"{first.p2.y * unit:.3f} / {second.p1.x * unit:.3f} {second.p1.y * unit:.3f} "
                             f"{second.p2.x * unit:.3f} {second.p2.y * unit:.3f} distance {pair.distance() * unit:.3f}\n")
    count = markers.count()
    for pair in list(markers.each())[:10]:
        box = pair.bbox()
        say(f"marker at {box.left * unit:.2f} {box.bottom * unit:.2f} to {box.right * unit:.2f} "
            f"{box.top * unit:.2f}, {pair.distance() * unit:.3f} um apart")
    if count:
        say(f"FAIL {count} places closer than {SPACE} um beside a line wider than {WIDTH} um over more than {RUN} um")
        return 1
    say(f"PASS {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDTH} um, no pair closer than {SPACE} um")
    return 0


if __name__ == '__main__':
    sys.exit(main())
