#!/usr/bin/env python3
"""Planted layout faults"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, read_text, read_tree  # noqa: E402


def say(text):
    print(f"fault: {text}", flush=True)


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(text)


def nets_bounds(text, path):
    start = re.search(r'^NETS\s+\d+\s*;', text, re.M)
    end = re.search(r'^END NETS', text, re.M)
    if not start or not end:
        raise CheckError(f"{path}: no NETS section")
    return start.end(), end.start()


def swap_cell(arguments):
    """Give some instances a weaker master"""
    text = read_text(arguments.layout)
    for instance in arguments.instances:
        pattern = re.compile(rf'^(\s*-\s+{re.escape(instance)}\s+)(\S+)', re.M)
        match = pattern.search(text)
        if not match:
            raise CheckError(f"{arguments.layout}: no component {instance}")
        say(f"{instance}: {match.group(2)} becomes {arguments.cell}")
        text = text[:match.start(2)] + arguments.cell + text[match.end(2):]
    write(arguments.out, text)


def late_clock(arguments):
    """Hang a macro's clock pins on the net of the latest register"""
    tree = read_tree(arguments.tree)
    registers = [pin for pin in tree['pins'] if pin['clock'] == arguments.clock and pin['kind'] == 'register'
                 and pin['arrival'] is not None]
    if not registers:
        raise CheckError(f"{arguments.tree}: no register of {arguments.clock}")
    latest = max(registers, key=lambda pin: pin['arrival'])
    instance, pin = latest['name'].rsplit('/', 1)
    instance = re.sub(r'([\[\]])', r'\\\1', instance)
    say(f"latest register of {arguments.clock}: {latest['name']} at {latest['arrival']:.3f} ns")
    text = read_text(arguments.layout)
    start, end = nets_bounds(text, arguments.layout)
    body = text[start:end]
    statements = body.split(';')
    moved = [f"( {arguments.macro} {name} )" for name in arguments.pins]
    target = None
    for index, statement in enumerate(statements):
        for item in moved:
            statement = statement.replace(' ' + item, '')
        statements[index] = statement
        if f"( {instance} {pin} )" in statement:
            target = index
    if target is None:
        raise CheckError(f"{arguments.layout}: no net holds ( {instance} {pin} )")
    name = re.match(r'\s*-\s+(\S+)', statements[target])
    statements[target] = statements[target].replace(name.group(0), name.group(0) + ' ' + ' '.join(moved), 1)
    say(f"{' '.join(moved)} moved onto {name.group(1)}")
    write(arguments.out, text[:start] + ';'.join(statements) + text[end:])


def raise_segment(arguments):
    """Move the first routed segment of a signal net onto a higher layer"""
    text = read_text(arguments.layout)
    start, end = nets_bounds(text, arguments.layout)
    match = re.compile(r'(\+ ROUTED|NEW) (Metal\d)\b').search(text, start, end)
    if not match:
        raise CheckError(f"{arguments.layout}: no routed segment")
    say(f"segment at character {match.start()} moves from {match.group(2)} to {arguments.layer}")
    write(arguments.out, text[:match.start(2)] + arguments.layer + text[match.end(2):])


def resize_lef(arguments):
    """Grow a macro's outline by less than one track, leaving its pins"""
    text = read_text(arguments.lef)
    pattern = re.compile(rf'(^MACRO\s+{re.escape(arguments.macro)}\b.*?\bSIZE\s+)([\d.]+)\s+BY\s+([\d.]+)', re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"{arguments.lef}: no SIZE of {arguments.macro}")
    width = float(match.group(2)) + arguments.grow_x
    height = float(match.group(3)) + arguments.grow_y
    say(f"{arguments.macro}: {match.group(2)} x {match.group(3)} um becomes {width:.2f} x {height:.2f} um")
    write(arguments.out, text[:match.start(2)] + f"{width:.3f} BY {height:.3f}" + text[match.end(3):])


def tm2_line(arguments):
    """Copy a layout's TopMetal2 and put a wide line close beside one strap"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        raise CheckError(f"{arguments.gds}: no cell {arguments.cell}")
    layer, datatype = (int(value) for value in arguments.layer.split('/'))
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise CheckError(f"{arguments.gds}: no layer {arguments.layer}")
    lines = db.Region(cell.begin_shapes_rec(index)).merged()
    boxes = sorted((polygon.bbox() for polygon in lines.each() if polygon.is_box()),
                   key=lambda box: (box.bottom, box.left))
    if not boxes:
        raise CheckError(f"{arguments.gds}: no TopMetal2 rectangle in {arguments.cell}")
    strap = boxes[len(boxes) // 2]
    unit = layout.dbu
    gap, width, length = round(2.0 / unit), round(6.0 / unit), round(200.0 / unit)
    if strap.width() >= strap.height():
        extra = db.Box(strap.left, strap.top + gap, strap.left + length, strap.top + gap + width)
    else:
        extra = db.Box(strap.right + gap, strap.bottom, strap.right + gap + width, strap.bottom + length)
    copy = db.Layout()
    copy.dbu = unit
    top = copy.create_cell(arguments.cell)
    target = copy.layer(layer, datatype)
    top.shapes(target).insert(lines)
    top.shapes(target).insert(extra)
    copy.write(arguments.out)
    say(f"{lines.count()} TopMetal2 shapes copied, a 6 um line added 2 um from the strap at "
        f"{strap.left * unit:.2f} {strap.bottom * unit:.2f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('swap-cell')
    command.add_argument('--def', dest='layout', required=True)
    command.add_argument('--instances', nargs='+', required=True)
    command.add_argument('--cell', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=swap_cell)

    command = commands.add_parser('late-clock')
    command.add_argument('--def', dest='layout', required=True)
    command.add_argument('--tree', required=True, help='clock tree table of the same layout')
    command.add_argument('--clock', default='clk')
    command.add_argument('--macro', required=True)
    command.add_argument('--pins', nargs='+', default=['A_CLK', 'B_CLK'])
    command.add_argument('--out', required=True)
    command.set_defaults(run=late_clock)

    command = commands.add_parser('raise-segment')
    command.add_argument('--def', dest='layout', required=True)
    command.add_argument('--layer', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=raise_segment)

    command = commands.add_parser('resize-lef')
    command.add_argument('--lef', required=True)
    command.add_argument('--macro', required=True)
    command.add_argument('--grow-x', type=float, required=True)
    command.add_argument('--grow-y', type=float, required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=resize_lef)

    command = commands.add_parser('tm2-line')
    command.add_argument('--gds', required=True)
    command.add_argument('--cell', required=True)
    command.add_argument('--layer', default='134/0')
    command.add_argument('--out', required=True)
    command.set_defaults(run=tm2_line)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except CheckError as error:
        say(f"cannot plant the fault: {error}")
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
