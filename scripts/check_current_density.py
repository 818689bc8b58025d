#!/usr/bin/env python3
"""DC current density of the power grid"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import (CheckError, def_components, def_section, def_units, read_lef_layers,  # noqa: E402
                          read_lef_macro, read_text)

BUCKET = 20.0
TOLERANCE = 0.01
VIA_REACH = 0.6


def transform(orient, width, height, x, y):
    """Macro coordinates to die coordinates, for the DEF orientations in use"""
    if orient == 'N':
        return x, y
    if orient == 'FS':
        return x, height - y
    if orient == 'FN':
        return width - x, y
    if orient == 'S':
        return width - x, height - y
    raise CheckError(f"orientation {orient} is not handled")


class Shapes:
    """Rectangles of one net by layer, with a coarse grid for look-up"""

    def __init__(self):
        self.rects = collections.defaultdict(list)
        self.grid = collections.defaultdict(list)

    def add(self, layer, x0, y0, x1, y1, kind):
        rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), kind)
        self.rects[layer].append(rect)
        for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.grid[(layer, column, row)].append(rect)

    def at(self, layer, x, y, reach=TOLERANCE):
        return [rect for rect in self.grid.get((layer, int(x // BUCKET), int(y // BUCKET)), [])
                if rect[0] - reach <= x <= rect[2] + reach and rect[1] - reach <= y <= rect[3] + reach]


def via_cuts(definition, layers, unit):
    """Cut layer, metals, cut count, cut area and half extents of a DEF via"""
    rule = re.search(r'\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', definition, re.S)
    if rule:
        rowcol = re.search(r'\+\s*ROWCOL\s+(\d+)\s+(\d+)', definition)
        spacing = re.search(r'\+\s*CUTSPACING\s+(\d+)\s+(\d+)', definition)
        enclosure = re.search(r'\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)', definition)
        if not spacing or not enclosure:
            raise CheckError(f"via definition without CUTSPACING or ENCLOSURE: {definition[:80]}")
        rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
        cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
        space_x, space_y = (int(value) for value in spacing.groups())
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
        half_x = (columns * cut_x + (columns - 1) * space_x + 2 * max(bottom_x, top_x)) / 2 / unit
        half_y = (rows * cut_y + (rows - 1) * space_y + 2 * max(bottom_y, top_y)) / 2 / unit
        return rule.group(4), (rule.group(3), rule.group(5)), rows * columns, cut_x * cut_y / unit / unit, half_x, half_y
    cuts = []
    metals = set()
    extent = [0, 0]
    for layer, numbers in re.findall(r'\+\s*RECT\s+(\S+)\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})', definition):
        x0, y0, x1, y1 = (int(value) for value in re.findall(r'-?\d+', numbers))
        extent = [max(extent[0], abs(x0), abs(x1)), max(extent[1], abs(y0), abs(y1))]
        if layers.get(layer, {}).get('type') == 'CUT':
            cuts.append((layer, abs(x1 - x0) * abs(y1 - y0) / unit / unit))
        else:
            metals.add(layer)
    if not cuts or len(metals) != 2:
        raise CheckError(f"via definition not understood: {definition[:80]}")
    pair = tuple(sorted(metals, key=lambda name: layers[name]['order']))
    return cuts[0][0], pair, len(cuts), min(area for layer, area in cuts), extent[0] / unit, extent[1] / unit


def lef_vias(path, layers):
    """Fixed vias of a technology LEF: cut layer, metals, cuts and cut area"""
    vias = {}
    text = read_text(path)
    # Take the keyword in either case, as the kit's LEF writes "Via"
    for match in re.finditer(r'^(?:VIA|Via)\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^END\s+\1\b', text, re.S | re.M):
        name, body = match.groups()
        current = None
        cuts = []
        metals = []
        extent = [0.0, 0.0]
        for statement in re.finditer(r'\bLAYER\s+(\S+)\s*;|\bRECT\s+([-\d.\s]+);', body):
            if statement.group(1):
                current = statement.group(1)
                if layers.get(current, {}).get('type') == 'ROUTING':
                    metals.append(current)
            elif current:
                x0, y0, x1, y1 = (float(value) for value in statement.group(2).split())
                extent = [max(extent[0], abs(x0), abs(x1)), max(extent[1], abs(y0), abs(y1))]
                if layers.get(current, {}).get('type') == 'CUT':
                    cuts.append((current, abs(x1 - x0) * abs(y1 - y0)))
        if cuts and len(metals) == 2:
            pair = tuple(sorted(metals, key=lambda metal: layers[metal]['order']))
            vias[name] = (cuts[0][0], pair, len(cuts), min(area for layer, area in cuts), extent[0], extent[1])
    return vias


def read_grid(path, lefs, layers, nets):
    """Supply shapes and vias of the named nets in a DEF, with the supply pins
    of the block and of its macros"""
    text = read_text(path)
    unit = def_units(text, path)
    vias = {}
    for lef in lefs:
        if re.search(r'^(?:VIA|Via)\s', read_text(lef), re.M):
            vias.update(lef_vias(lef, layers))
    if re.search(r'^VIAS\s', text, re.M):
        count, body = def_section(text, 'VIAS', path)
        for statement in body.split(';'):
            statement = statement.strip()
            if statement:
                name = statement.split()[1]
                vias[name] = via_cuts(statement, layers, unit)
    shapes = {net: Shapes() for net in nets}
    placed = {net: [] for net in nets}

    # Read the special wiring
    count, body = def_section(text, 'SPECIALNETS', path)
    found = set()
    supply_pins = {}
    for statement in body.split(';'):
        tokens = re.findall(r'\(|\)|[^\s()]+', statement)
        if len(tokens) < 2 or tokens[0] != '-' or tokens[1] not in nets:
            continue
        net = tokens[1]
        found.add(net)
        header = statement.split('+', 1)[0]
        for pin in re.findall(r'\(\s*\*\s+(\S+)\s*\)', header):
            supply_pins[pin] = net
        index = 2
        while index < len(tokens) and tokens[index] not in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
            index += 1
        layer = None
        width = 0
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ('ROUTED', 'FIXED', 'COVER', 'NEW'):
                layer, width = tokens[index + 1], int(tokens[index + 2])
                last = None
                index += 3
            elif token == '+':
                keyword = tokens[index + 1]
                if keyword in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                elif keyword in ('ROUTED', 'FIXED', 'COVER'):
                    index += 1
                elif keyword == 'USE':
                    index += 3
                else:
                    raise CheckError(f"{path}: special net {net}: '+ {keyword}' not understood")
            elif token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                if last is not None and layer is not None and width:
                    half = width / 2
                    x0, y0, x1, y1 = min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)
                    shapes[net].add(layer, (x0 - half) / unit, (y0 - half) / unit, (x1 + half) / unit,
                                    (y1 + half) / unit, 'strap')
                last = (x, y)
                index = close + 1
            elif token in vias:
                placed[net].append((token, last[0] / unit, last[1] / unit))
                index += 1
            elif token == 'DO':
                raise CheckError(f"{path}: special net {net}: via arrays (DO) are not handled")
            else:
                raise CheckError(f"{path}: special net {net}: '{token}' not understood")
    missing = [net for net in nets if net not in found]
    if missing:
        raise CheckError(f"{path}: no special net {' '.join(missing)}")

    # Add the block's supply pins
    count, body = def_section(text, 'PINS', path)
    for statement in body.split(';'):
        net = re.search(r'\+\s*NET\s+(\S+)', statement)
        if not net or net.group(1) not in nets or not re.search(r'USE\s+(POWER|GROUND)', statement):
            continue
        for port in re.split(r'\+\s*PORT\b', statement)[1:] or [statement]:
            origin = re.search(r'\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', port)
            if not origin or origin.group(3) != 'N':
                raise CheckError(f"{path}: supply pin of {net.group(1)} without a placement in orientation N")
            x, y = int(origin.group(1)), int(origin.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r'\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', port):
                shapes[net.group(1)].add(layer, (x + int(x0)) / unit, (y + int(y0)) / unit,
                                         (x + int(x1)) / unit, (y + int(y1)) / unit, 'pin')

    # Add the supply pins of the macros from their LEFs
    components = def_components(text, path)
    macros = {}
    for lef in lefs:
        for macro in re.findall(r'^MACRO\s+(\S+)', read_text(lef), re.M):
            macros[macro] = lef
    for name, (master, x, y, orient) in components.items():
        if master not in macros or master.startswith('sg13g2_'):
            continue
        width, height, pins = read_lef_macro(macros[master], master)
        for pin in pins:
            if pin['use'] not in ('POWER', 'GROUND'):
                continue
            net = supply_pins.get(pin['name'])
            if net is None:
                raise CheckError(f"{path}: supply pin {pin['name']} of {master} is on no special net given")
            for layer, x0, y0, x1, y1 in pin['shapes']:
                a = transform(orient, width, height, x0, y0)
                b = transform(orient, width, height, x1, y1)
                shapes[net].add(layer, x / unit + a[0], y / unit + a[1], x / unit + b[0], y / unit + b[1], 'macro pin')
    return shapes, placed, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True, help='the layout that sign-off measured')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--lefs', nargs='*', default=[], help='macro LEFs, for their supply pins')
    parser.add_argument('--currents', nargs='+', required=True, help='NET.current.csv files of sign-off')
    parser.add_argument('--report', required=True)
    parser.add_argument('--table', nargs=2, metavar=('FRACTION', 'FILE'),
                        help='list every segment above this fraction of its limit in a file')
    arguments = parser.parse_args()

    def say(text):
        print(f"current-density: {text}", flush=True)

    try:
        layers = read_lef_layers(arguments.tech_lef)
        limits = {name: layer['dc_current_density'] for name, layer in layers.items() if 'dc_current_density' in layer}
        nets = [os.path.basename(path).split('.')[0] for path in arguments.currents]
        say(f"limits from {arguments.tech_lef}: " + ', '.join(
            f"{name} {value} {'mA/um' if layers[name]['type'] == 'ROUTING' else 'mA/um2'}" for name, value in limits.items()))
        shapes, placed, vias = read_grid(arguments.layout, [arguments.tech_lef] + arguments.lefs, layers, nets)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    metals = sorted((name for name in layers if layers[name]['type'] == 'ROUTING'), key=lambda name: layers[name]['order'])
    cut_between = {}
    for name, layer in layers.items():
        if layer['type'] == 'CUT':
            below = [metal for metal in metals if layers[metal]['order'] < layer['order']]
            above = [metal for metal in metals if layers[metal]['order'] > layer['order']]
            if below and above:
                cut_between[(below[-1], above[0])] = name

    failures = 0
    rows = []
    listed = []
    table_fraction = float(arguments.table[0]) if arguments.table else None
    for path, net in zip(arguments.currents, nets):
        grid = shapes[net]
        via_grid = collections.defaultdict(list)
        for name, x, y in placed[net]:
            pair, half_x, half_y = vias[name][1], vias[name][4] + VIA_REACH, vias[name][5] + VIA_REACH
            for column in range(int((x - half_x) // BUCKET), int((x + half_x) // BUCKET) + 1):
                for row in range(int((y - half_y) // BUCKET), int((y + half_y) // BUCKET) + 1):
                    via_grid[(pair, column, row)].append((name, x, y))
        say(f"{net}: {sum(len(value) for value in grid.rects.values())} supply shapes, {len(placed[net])} vias")
        worst = {}
        counts = collections.Counter()
        unmatched = collections.Counter()
        try:
            with open(path) as handle:
                reader = csv.reader(handle)
                header = next(reader, None)
                if not header or len(header) != 7 or 'Current' not in header[6]:
                    raise CheckError(f"{path}: header not understood: {header}")
                for number, row in enumerate(reader, 2):
                    if len(row) != 7:
                        raise CheckError(f"{path} line {number} not understood: {row}")
                    layer0, layer1 = row[0], row[3]
                    try:
                        x0, y0, x1, y1, amperes = (float(row[i]) for i in (1, 2, 4, 5, 6))
                    except ValueError:
                        raise CheckError(f"{path} line {number} not understood: {row}")
                    milliamps = abs(amperes) * 1000.0
                    if layer0 == layer1:
                        if layer0 not in limits:
                            raise CheckError(f"{path} line {number}: layer {layer0} has no DC limit in the LEF")
                        both = [rect for rect in grid.at(layer0, x0, y0) if rect in grid.at(layer0, x1, y1)]
                        horizontal = abs(x1 - x0) >= abs(y1 - y0)

                        def across(rect):
                            return rect[3] - rect[1] if horizontal else rect[2] - rect[0]
                        if both:
                            width = max(across(rect) for rect in both)
                            kind = max(both, key=across)[4]
                        else:
                            ends = [grid.at(layer0, x0, y0), grid.at(layer0, x1, y1)]
                            if all(ends):
                                width = min(max(across(rect) for rect in end) for end in ends)
                                kind = 'joint'
                            else:
                                width = layers[layer0].get('width', 0.0)
                                kind = 'off the grid'
                                unmatched[layer0] += 1
                        if width <= 0:
                            raise CheckError(f"{path} line {number}: no width for a {layer0} segment")
                        density = milliamps / width
                        limit = limits[layer0]
                        key = (layer0, kind)
                        where = f"{layer0} {kind} {width:.2f} um wide at {x0:.2f} {y0:.2f}"
                        unit_name = 'mA/um'
                    else:
                        pair = (layer0, layer1) if layers[layer0]['order'] < layers[layer1]['order'] else (layer1, layer0)
                        cut_layer = cut_between.get(pair)
                        if cut_layer is None or cut_layer not in limits:
                            raise CheckError(f"{path} line {number}: no cut layer with a DC limit between {pair}")
                        nearby = []
                        for x, y in ((x0, y0), (x1, y1)):
                            for name, vx, vy in via_grid.get((pair, int(x // BUCKET), int(y // BUCKET)), []):
                                if abs(vx - x) <= vias[name][4] + VIA_REACH and abs(vy - y) <= vias[name][5] + VIA_REACH:
                                    nearby.append((abs(vx - x) + abs(vy - y), name))
                        if nearby:
                            name = min(nearby)[1]
                            cut_area, cuts = vias[name][3], vias[name][2]
                            kind = 'via array'
                        else:
                            width = layers[cut_layer].get('width', 0.0)
                            cut_area, cuts, name = width * width, 1, 'one cut'
                            kind = 'off the grid'
                            unmatched[cut_layer] += 1
                            if cut_area <= 0:
                                raise CheckError(f"{path} line {number}: no cut size for {cut_layer}")
                        density = milliamps / (cut_area * cuts)
                        limit = limits[cut_layer]
                        key = (cut_layer, kind)
                        where = f"{cut_layer} {name} ({cuts} cuts) at {x0:.2f} {y0:.2f}"
                        unit_name = 'mA/um2'
                    counts[key] += 1
                    ratio = density / limit
                    if key not in worst or ratio > worst[key][0]:
                        worst[key] = (ratio, density, limit, where, unit_name, milliamps)
                    if table_fraction is not None and ratio > table_fraction:
                        listed.append((ratio, net, where, milliamps, density, limit, unit_name))
                    if ratio > 1.0:
                        failures += 1
                        if failures <= 20:
                            say(f"FAIL {net} {where}: {milliamps:.4f} mA, {density:.3f} over {limit} {unit_name}")
        except CheckError as error:
            say(f"FAIL {error}")
            return 1
        if not counts:
            say(f"FAIL {path} holds no segment")
            return 1
        for key in sorted(worst):
            ratio, density, limit, where, unit_name, milliamps = worst[key]
            text = (f"{net} {key[0]} {key[1]}: {counts[key]} segments, worst {milliamps:.4f} mA, "
                    f"{density:.4f} {unit_name} of {limit} ({100 * ratio:.1f}%) at {where}")
            say(text)
            rows.append(text)
        for layer, count in sorted(unmatched.items()):
            say(f"{net}: {count} {layer} segments lie on no supply shape of the DEF (cell or macro pins), "
                "and are held to the layer's minimum width or one cut")
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(rows) + '\n')
    if arguments.table:
        with open(arguments.table[1], 'w') as handle:
            handle.write("net\tsegment\tmA\tdensity\tlimit\tunit\tpercent\n")
            for ratio, net, where, milliamps, density, limit, unit_name in sorted(listed, reverse=True):
                handle.write(f"{net}\t{where}\t{milliamps:.4f}\t{density:.4f}\t{limit}\t{unit_name}\t{100 * ratio:.1f}\n")
        say(f"{len(listed)} segments above {100 * table_fraction:.0f}% of their limit listed in {arguments.table[1]}")
    if failures:
        say(f"FAIL {failures} segments over the LEF's DC current density")
        return 1
    overall = max((value for value in rows), key=lambda text: float(re.search(r'\(([\d.]+)%\)', text).group(1)))
    say(f"PASS every strap and via within the LEF's DC limits, highest {overall}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
