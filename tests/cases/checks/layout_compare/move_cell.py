#!/usr/bin/env python3
"""One standard cell moved by one site"""

import argparse
import re
import sys

import klayout.db as db

# DEF orientation as a KLayout rotation and mirror
ORIENTATIONS = {'N': (0, False), 'W': (1, False), 'S': (2, False), 'E': (3, False),
                'FS': (0, True), 'FE': (1, True), 'FN': (2, True), 'FW': (3, True)}
PLACEMENT = re.compile(r'^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\S+)(.*)$')
BOUNDARY = (189, 4)


def say(text):
    print(f"move-cell: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--master', default='sg13g2_nand2_1')
    parser.add_argument('--out-def', required=True)
    parser.add_argument('--out-gds', required=True)
    parser.add_argument('--record', required=True, help='file that receives the moved name, master and places')
    arguments = parser.parse_args()

    # Read the site width from the rows
    with open(arguments.layout) as handle:
        lines = handle.readlines()
    steps = {int(match.group(1)) for match in (re.match(r'\s*ROW\s.*\bSTEP\s+(\d+)\s+0\s*;', line) for line in lines) if match}
    if len(steps) != 1:
        say(f"FAIL {arguments.layout} has rows with {len(steps)} site widths")
        return 1
    site = steps.pop()

    # Read the layout and the master's outline
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    master = layout.cell(arguments.master)
    boundary = layout.find_layer(*BOUNDARY)
    if master is None or boundary is None or master.bbox(boundary).empty():
        say(f"FAIL {arguments.gds} has no {arguments.master} with a cell boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
        return 1
    outline = master.bbox(boundary)
    placements = {}
    for instance in top.each_inst():
        if instance.cell_index == master.cell_index() and not instance.is_regular_array():
            placements.setdefault(str(instance.trans), []).append(instance)

    # Take the first placed component whose GDS instance is found once
    chosen = None
    inside = False
    for number, line in enumerate(lines):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        match = PLACEMENT.match(line) if inside else None
        if not match or match.group(3) != arguments.master or match.group(8) not in ORIENTATIONS:
            continue
        x, y = int(match.group(4)), int(match.group(6))
        rotation, mirror = ORIENTATIONS[match.group(8)]
        turned = db.Trans(rotation, mirror, 0, 0) * outline
        trans = db.Trans(rotation, mirror, x - turned.left, y - turned.bottom)
        found = placements.get(str(trans), [])
        if len(found) == 1:
            chosen = (number, match, trans, found[0])
            break
    if chosen is None:
        say(f"FAIL no placed {arguments.master} in {arguments.layout} matches one instance in {arguments.gds}")
        return 1
    number, match, trans, instance = chosen
    name, x, y = match.group(2), int(match.group(4)), int(match.group(6))

    # Move the component and its instance one site east
    lines[number] = (match.group(1) + str(x + site) + match.group(5) + match.group(6) + match.group(7)
                     + match.group(8) + match.group(9) + '\n')
    moved = db.Trans(db.Vector(site, 0)) * trans
    instance.trans = moved
    with open(arguments.out_def, 'w') as handle:
        handle.write(f"# Made by move_cell.py from {arguments.layout}: {name} moved by one site\n")
        handle.writelines(lines)
    layout.write(arguments.out_gds)
    with open(arguments.record, 'w') as handle:
        handle.write(f"{name} {arguments.master} {trans.disp.x},{trans.disp.y} {moved.disp.x},{moved.disp.y}\n")
    say(f"moved {name} ({arguments.master}) from ( {x} {y} ) to ( {x + site} {y} ), "
        f"GDS instance {trans} to {moved}")
    say(f"wrote {arguments.out_def} and {arguments.out_gds}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
