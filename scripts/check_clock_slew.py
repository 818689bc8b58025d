#!/usr/bin/env python3
"""Clock tree slew"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, read_liberties, read_text, read_tree  # noqa: E402


def sdc_limits(path):
    """Slew limits of one SDC: on clock paths by clock, and on the design"""
    clock_paths = {}
    design = None
    text = read_text(path).replace('\\\n', ' ')
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split('#')[0].strip()
        if not line.startswith('set_max_transition'):
            continue
        match = re.fullmatch(r'set_max_transition((?:\s+-(?:clock_path|data_path|rise|fall))*)\s+([\d.]+)\s+'
                             r'(\[all_clocks\]|\[get_clocks\s+\{?([^}\]]*)\}?\]|\[current_design\])', line)
        if not match:
            raise CheckError(f"{path} line {number}: set_max_transition not understood: {line}")
        flags, value, target, names = match.groups()
        value = float(value)
        if '-data_path' in flags and '-clock_path' not in flags:
            continue
        if target == '[current_design]':
            design = value if design is None else min(design, value)
        elif target == '[all_clocks]':
            clock_paths['*'] = min(value, clock_paths.get('*', value))
        else:
            for name in names.split():
                clock_paths[name] = min(value, clock_paths.get(name, value))
    return clock_paths, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--trees', required=True, help='folder of LEVEL.MODE.CORNER.tsv tables')
    parser.add_argument('--level', required=True)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    name = f"{arguments.level} {arguments.mode} {arguments.corner}"

    def say(text):
        print(f"clock-slew: {name}: {text}", flush=True)

    try:
        clock_paths, design = sdc_limits(arguments.sdc)
        cells = read_liberties(arguments.libs)
        tree = read_tree(os.path.join(arguments.trees, f"{arguments.level}.{arguments.mode}.{arguments.corner}.tsv"))
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    if clock_paths or design is not None:
        say(f"SDC limits: clock paths {clock_paths or 'none'}, design {design}")
    else:
        say(f"{arguments.sdc} sets no set_max_transition, so every pin is held to its Liberty limit")

    # Hold every pin to the tightest of its Liberty and SDC limits
    rows = []
    misses = []
    unjudged = []
    worst = None
    for pin in tree['pins']:
        if pin['kind'] == 'source':
            say(f"source port {pin['name']} of {pin['clock']} is driven by the SDC's driving cell, not judged")
            continue
        if pin['slew'] is None:
            if pin['kind'] != 'diode':
                misses.append((pin, None, 'no slew'))
            continue
        limits = []
        if pin['cell'] != 'port':
            library = cells.get(pin['cell'])
            if library is None:
                misses.append((pin, None, f"cell {pin['cell']} is in no Liberty file given"))
                continue
            lib_pin = pin['name'].rsplit('/', 1)[-1]
            value = library.pin_limit(pin['cell'], lib_pin)
            if value is not None:
                limits.append((value, 'Liberty'))
        for key in (pin['clock'], '*'):
            if key in clock_paths:
                limits.append((clock_paths[key], 'SDC clock path'))
        if design is not None:
            limits.append((design, 'SDC design'))
        if not limits:
            unjudged.append(pin)
            continue
        limit, source = min(limits)
        ratio = pin['slew'] / limit
        rows.append(f"{pin['clock']}\t{pin['kind']}\t{pin['name']}\t{pin['cell']}\t{pin['slew']:.4f}\t{limit:.4f}\t{source}")
        if worst is None or ratio > worst[0]:
            worst = (ratio, pin, limit)
        if pin['slew'] > limit:
            misses.append((pin, limit, source))

    with open(arguments.report, 'w') as handle:
        handle.write("clock\tkind\tpin\tcell\tslew_ns\tlimit_ns\tlimit_from\n")
        handle.write('\n'.join(rows) + '\n')

    # Report the worst pin of each clock and kind
    for pin in unjudged:
        say(f"{pin['name']} ({pin['kind']}) has no limit, since neither Liberty nor the SDC gives one")
    groups = {}
    for pin in tree['pins']:
        if pin['slew'] is not None and pin['kind'] in ('register', 'latch', 'sram', 'bank', 'buffer', 'inverter',
                                                       'gate', 'mux'):
            key = 'sink' if pin['kind'] in ('register', 'latch', 'sram', 'bank') else 'tree cell'
            groups.setdefault((pin['clock'], key), []).append(pin['slew'])
    for (clock, key), values in sorted(groups.items()):
        say(f"{clock}: {len(values)} {key} pins, worst slew {max(values):.3f} ns")
    srams = [pin['slew'] for pin in tree['pins'] if pin['kind'] == 'sram' and pin['slew'] is not None]
    if srams:
        say(f"{len(srams)} SRAM clock pins, worst slew {max(srams):.3f} ns")
    for pin, limit, source in misses[:20]:
        if limit is None:
            say(f"FAIL {pin['name']}: {source}")
        else:
            say(f"FAIL {pin['name']} ({pin['cell']}) {pin['slew']:.3f} ns over {limit:.3f} ns from {source}")
    if not rows:
        say("FAIL no clock tree pin was judged")
        return 1
    ratio, pin, limit = worst
    summary = (f"{len(rows)} pins judged, worst {pin['name']} at {pin['slew']:.3f} ns against {limit:.3f} ns "
               f"({100 * ratio:.0f}%)")
    if misses or unjudged:
        say(f"FAIL {len(misses)} pins over or unread, {len(unjudged)} without a limit, {summary}")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
