#!/usr/bin/env python3
# Power by unit, kind and register group

# Every cell takes its power from the sign-off instance table. Registers and
# SRAMs carry their unit in their names. Any other cell, clock-tree cells
# included, is shared among the units of the distinct registers and SRAMs
# that it reaches walking forward through other such cells. A cell that
# reaches only ports or partition pins is shared among the units of the
# registers and SRAMs that drive it, walking backward, and a cell that
# reaches neither is counted on the row of ports and partition pins.

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import LIBERTY_TOKEN, CheckError, read_netlist, read_text  # noqa: E402

# Units of each level below its top module
UNITS = {
    "fde_bank": ["u_fft64", "u_ifft64", "u_median", "u_history", "u_binstore", "u_logpow", "u_detect",
                 "u_schedule", "u_ring"],
    "fde_top": ["u_adc_if", "u_analysis", "u_radix4_fwd", "u_radix4_inv", "u_crossbar", "u_mask",
                "u_synthesis", "u_ring"],
}
RESETS = {
    "fde_bank": ["u_core_reset", "u_ring_reset"],
    "fde_top": ["u_rst_sync", "u_ring_rst_sync"],
}
RESET_ROW = "resets"
PORT_ROW = "ports and partition pins"
KINDS = ["clock tree", "register internal", "combinational", "SRAM", "leakage"]
METHOD = [
    "Power is sign-off's own instance table, at its workload activity, mode and corner.",
    "Registers and SRAMs belong to the unit that their names give. Every other cell is shared among "
    "the units of the distinct registers and SRAMs that it reaches forward through other such cells, "
    "so a clock-tree cell goes by its sinks and a repeater by the registers that it feeds. Where a cell "
    "reaches only ports or partition pins, it is shared backward among the units of the registers and "
    "SRAMs that drive it, and a cell that reaches neither is counted under ports and partition pins.",
    "Clock tree is the internal and switching power of the buffers, inverters, clock gates and muxes "
    "on the nets traced from the clock ports. Register internal is the internal power of flip-flops and "
    "latches, and their output nets' switching is counted as combinational. Leakage is that of every cell.",
    "A hardened partition counts with the kinds of its own table, once for each copy.",
]


class PowerError(CheckError):
    pass


def say(text):
    print(f"power-table: {text}", flush=True)


# Read inputs

def read_cells(paths):
    """Pin directions, clock pins, functions and kinds of the Liberty cells"""
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', ' ', read_text(path), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('open'):
                group = match.group('group')
                name = match.group('name').strip().strip('"')
                stack.append((group, name))
                if group == 'cell' and len(stack) == 2:
                    cells[name] = {'pins': {}, 'sequential': False, 'gate': False, 'macro': False}
                elif group in ('pin', 'bus') and len(stack) >= 3 and stack[1][0] == 'cell':
                    base = re.sub(r'\[.*\]$', '', name)
                    cell = cells[stack[1][1]]
                    inherited = dict(cell['pins'].get(stack[2][1], {})) if len(stack) == 4 else {}
                    cell['pins'].setdefault(base, inherited)
                elif group in ('ff', 'latch', 'ff_bank', 'latch_bank') and len(stack) == 3:
                    cells[stack[1][1]]['sequential'] = True
                elif group == 'memory' and len(stack) == 3:
                    cells[stack[1][1]]['macro'] = True
            elif match.group('close'):
                if not stack:
                    raise PowerError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group('simple') and len(stack) >= 2 and stack[1][0] == 'cell':
                key = match.group('key')
                value = match.group('value').strip().strip('"').strip()
                cell = cells[stack[1][1]]
                if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                    cell['gate'] = True
                elif len(stack) == 2 and key == 'is_macro_cell' and value == 'true':
                    cell['macro'] = True
                elif len(stack) >= 3 and stack[2][0] in ('pin', 'bus'):
                    name = stack[-1][1] if stack[-1][0] in ('pin', 'bus') else stack[2][1]
                    pin = cell['pins'][re.sub(r'\[.*\]$', '', name)]
                    if key in ('direction', 'function', 'clock', 'clock_gate_clock_pin', 'clock_gate_out_pin'):
                        pin[key] = value
        if stack:
            raise PowerError(f"{path}: file ends inside group {stack[-1][0]}")
    if not cells:
        raise PowerError("no Liberty cell was read")
    for cell in cells.values():
        if cell['gate']:
            cell['sequential'] = False
    return cells


def read_instances(path):
    """Sign-off's power of every leaf instance, in watts"""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n')
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise PowerError(f"{path}: header not understood: {header[:80]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise PowerError(f"{path} line {number}: not understood: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise PowerError(f"{path} line {number}: parts do not add up to the total")
            if fields[0] in rows:
                raise PowerError(f"{path} line {number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise PowerError(f"{path} holds no instance")
    return rows


def tcl_name(text):
    return re.sub(r'\\(.)', r'\1', text)


def read_activity(path):
    """Toggle rate (per second) and duty of every annotated pin and port"""
    activity = {}
    applied = False
    line_pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith('foreach {objects setter}'):
            block = "\n".join(lines[number - 1:])
            if '$setter $object {*}$::so::activity($name)' not in block:
                raise PowerError(f"{path} line {number}: the block that applies the activity is not understood")
            applied = True
            break
        match = line_pattern.match(line)
        if not match:
            raise PowerError(f"{path} line {number}: not understood: {line[:80]}")
        try:
            activity[tcl_name(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise PowerError(f"{path} line {number}: not a number: {line[:80]}")
    if not applied:
        raise PowerError(f"{path} has no section that applies the activity to pins and ports")
    if not activity:
        raise PowerError(f"{path} holds no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: not JSON: {error}")
    figures = report.get('figures')
    if not isinstance(figures, dict) or 'power_mw' not in figures:
        raise PowerError(f"{path} has no figure power_mw")
    return report, figures


def read_csv(path, columns):
    try:
        with open(path, newline='') as handle:
            reader = csv.DictReader(handle)
            missing = [column for column in columns if column not in (reader.fieldnames or [])]
            if missing:
                raise PowerError(f"{path} has no column {', '.join(missing)}")
            return list(reader)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")


# Netlist graph

def is_constant(net):
    return net is None or re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+", net) is not None


class Design:
    def __init__(self, netlist, cells, blocks):
        ports, instances, assigns = read_netlist(netlist)
        self.ports = ports
        self.instances = {}
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net
        for left, right in assigns:
            alias[find(left)] = find(right)
        self.drivers = {}
        self.loads = {}
        for port, direction in ports.items():
            net = find(port)
            if direction == 'input':
                self.drivers.setdefault(net, []).append((None, port))
            else:
                self.loads.setdefault(net, []).append((None, port))
        for name, (cell, pins) in instances.items():
            if cell not in cells:
                raise PowerError(f"{netlist}: cell {cell} of {name} is in no Liberty file")
            library = cells[cell]
            outputs = {}
            inputs = {}
            for pin, nets in pins.items():
                if pin not in library['pins'] or 'direction' not in library['pins'][pin]:
                    raise PowerError(f"{netlist}: pin {pin} of {cell} ({name}) has no direction")
                direction = library['pins'][pin]['direction']
                bits = [find(net) for net in (nets if isinstance(nets, list) else [nets]) if not is_constant(net)]
                (outputs if direction == 'output' else inputs)[pin] = bits
                for net in bits:
                    if direction == 'output':
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            if cell in blocks:
                kind = 'block'
            elif library['macro']:
                kind = 'macro'
            elif library['sequential']:
                kind = 'register'
            else:
                kind = 'cell'
            self.instances[name] = {'cell': cell, 'kind': kind, 'inputs': inputs, 'outputs': outputs}
        self.cells = cells

    def clock_pins(self, name):
        pins = self.cells[self.instances[name]['cell']]['pins']
        return [pin for pin in self.instances[name]['inputs'] if pins.get(pin, {}).get('clock') == 'true']

    def passes_clock(self, name, pin):
        """Output pins that a clock on this input reaches through the cell"""
        instance = self.instances[name]
        if instance['kind'] != 'cell':
            return []
        library = self.cells[instance['cell']]
        if library['gate']:
            if library['pins'][pin].get('clock_gate_clock_pin') == 'true':
                return [out for out in instance['outputs'] if library['pins'][out].get('clock_gate_out_pin') == 'true']
            return []
        if 'mux' in instance['cell'] and pin != 'S':
            return list(instance['outputs'])
        if len(instance['inputs']) == 1 and len(instance['outputs']) == 1:
            out = next(iter(instance['outputs']))
            function = library['pins'][out].get('function', '').replace(' ', '').strip('()')
            if function in (pin, '!' + pin, pin + "'"):
                return [out]
        return []

    def trace_clocks(self, roots):
        """Clock-tree cells, and the root port of every sink pin's instance"""
        tree = set()
        domain = {}
        data_pins = set()
        for root in roots:
            if root not in self.ports:
                raise PowerError(f"clock port {root} is not a port of the netlist")
            queue = [root]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in self.loads.get(net, []):
                    if name is None:
                        continue
                    instance = self.instances[name]
                    if instance['kind'] in ('register', 'macro', 'block'):
                        if pin in self.clock_pins(name):
                            domain.setdefault(name, root)
                        else:
                            data_pins.add(f"{name}/{pin}")
                        continue
                    outputs = self.passes_clock(name, pin)
                    if not outputs:
                        data_pins.add(f"{name}/{pin}")
                        continue
                    tree.add(name)
                    for out in outputs:
                        queue.extend(instance['outputs'][out])
        return tree, domain, data_pins

    def reach(self, anchors, forward):
        """Bit set of the anchors that every other cell reaches, forward or backward"""
        memo = {}
        for start in self.instances:
            if start in anchors or start in memo:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if name in memo:
                    continue
                neighbours = self.neighbours(name, forward)
                if not expanded:
                    active.add(name)
                    stack.append((name, True))
                    for other in neighbours:
                        if other in anchors or other in memo or self.instances[other]['kind'] == 'block':
                            continue
                        if other in active:
                            raise PowerError(f"combinational loop through {other}")
                        stack.append((other, False))
                    continue
                bits = 0
                for other in neighbours:
                    if other in anchors:
                        bits |= 1 << anchors[other]
                    elif self.instances[other]['kind'] != 'block':
                        bits |= memo[other]
                memo[name] = bits
                active.discard(name)
        return memo

    def neighbours(self, name, forward):
        instance = self.instances[name]
        found = []
        if forward:
            for nets in instance['outputs'].values():
                for net in nets:
                    found.extend(other for other, _ in self.loads.get(net, []) if other is not None)
        else:
            for nets in instance['inputs'].values():
                for net in nets:
                    found.extend(other for other, _ in self.drivers.get(net, []) if other is not None)
        return found


# Grouping

def group_name(name):
    """Register group: the name without the cell suffix and the last component's indices"""
    base = re.sub(r'\$_[A-Za-z0-9_]+$', '', name)
    return re.sub(r'(\[\d+\])+$', '', base)


def unit_of(level, name):
    head = name.split('.')[0]
    if '.' not in name:
        return f"{level} registers"
    if head in UNITS[level]:
        return head
    if head in RESETS[level]:
        return RESET_ROW
    raise PowerError(f"register or SRAM {name} is in no unit of {level} (unit {head} unknown)")


# Tables

def grid_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(str(cell).ljust(width) for cell, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for row in rows:
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule)
    return "\n".join(lines)


def mw(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def share(value):
    return "n/a" if value is None else f"{value:.3f}"


def write_csv(path, header, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=sorted(UNITS))
    parser.add_argument('--signoff', required=True, help="sign-off folder of the level")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--clocks', nargs='+', required=True, help="clock ports, functional clocks first")
    parser.add_argument('--block', action='append', default=[], metavar='CELL=KINDS_CSV',
                        help="a hardened partition and the kinds table of its own run")
    parser.add_argument('--registers', required=True, help="cycle-level register activity of the level")
    parser.add_argument('--srams', required=True, help="cycle-level SRAM accesses of the level")
    parser.add_argument('--inserted', default=r'^scan_lockup_\d+$',
                        help="registers that the flow inserts and the RTL does not hold")
    parser.add_argument('--tolerance', type=float, default=2.0, help="allowed miss of sign-off's figure, percent")
    parser.add_argument('--agreement', type=float, default=0.01,
                        help="allowed shortfall of a group's new-data share below its busiest bit's toggle share")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    level = args.level

    try:
        for path in [args.netlist, args.registers, args.srams] + args.liberty:
            if not os.path.isfile(path):
                raise PowerError(f"missing file {path}")
        signoff = {name: os.path.join(args.signoff, name)
                   for name in ('power/instances.tsv', 'activity/activity.tcl', 'report.json')}
        for path in signoff.values():
            if not os.path.isfile(path):
                raise PowerError(f"missing file {path}")
        blocks = {}
        for entry in args.block:
            cell, _, path = entry.partition('=')
            rows = read_csv(path, ['kind', 'power_w'])
            blocks[cell] = {row['kind']: float(row['power_w']) for row in rows}
            if sorted(blocks[cell]) != sorted(KINDS + ['total']):
                raise PowerError(f"{path} does not give every kind and the total")

        say(f"{level}: method")
        for sentence in METHOD:
            say(f"  {sentence}")
        say(f"{level}: reading {args.netlist}")
        cells = read_cells(args.liberty)
        design = Design(args.netlist, cells, blocks)
        say(f"{level}: reading {signoff['power/instances.tsv']}")
        power = read_instances(signoff['power/instances.tsv'])
        missing = sorted(set(design.instances) - set(power))
        extra = sorted(set(power) - set(design.instances))
        if missing or extra:
            raise PowerError(f"the netlist and the instance table differ: {len(missing)} instances not in the "
                             f"table (first {missing[:3]}), {len(extra)} not in the netlist (first {extra[:3]})")
        for name, instance in design.instances.items():
            if power[name][0] != instance['cell']:
                raise PowerError(f"{name} is {instance['cell']} in the netlist and {power[name][0]} in the table")
        say(f"{level}: reading {signoff['activity/activity.tcl']}")
        activity = read_activity(signoff['activity/activity.tcl'])
        _, figures = read_report(signoff['report.json'])
        periods = {}
        for clock in args.clocks:
            key = f"period_{clock}_ns"
            if key in figures:
                periods[clock] = float(figures[key])

        # Trace the clock trees
        tree, domain, data_pins = design.trace_clocks(args.clocks)
        say(f"{level}: {len(tree)} clock-tree cells, {len(domain)} clocked sinks, "
            f"{len(data_pins)} pins where a clock net meets data")
        if data_pins:
            more = " and more" if len(data_pins) > 4 else ""
            say(f"{level}: clock nets meet {', '.join(sorted(data_pins)[:4])}{more}")

        # Place registers and SRAMs in units
        anchors = {}
        anchor_unit = {}
        for name, instance in design.instances.items():
            if instance['kind'] in ('register', 'macro'):
                anchors[name] = len(anchors)
                anchor_unit[name] = unit_of(level, name)
        copies = [name for name, instance in design.instances.items() if instance['kind'] == 'block']
        rows_order = UNITS[level] + [RESET_ROW, f"{level} registers"]
        block_rows = {}
        for name in copies:
            cell = design.instances[name]['cell']
            count = sum(design.instances[other]['cell'] == cell for other in copies)
            block_rows[name] = f"{cell}, {count} partitions"
        rows_order += sorted(set(block_rows.values()))
        rows_order.append(PORT_ROW)
        masks = {row: 0 for row in rows_order}
        for name, index in anchors.items():
            masks[anchor_unit[name]] |= 1 << index
        say(f"{level}: walking forward from {len(design.instances) - len(anchors)} cells")
        forward = design.reach(anchors, True)
        say(f"{level}: walking backward")
        backward = design.reach(anchors, False)

        def weights(name):
            if name in anchors:
                return {anchor_unit[name]: 1.0}
            for bits in (forward[name], backward[name]):
                if bits:
                    counts = {row: (bits & mask).bit_count() for row, mask in masks.items() if mask}
                    total = sum(counts.values())
                    return {row: count / total for row, count in counts.items() if count}
            return {PORT_ROW: 1.0}

        # Sum power by unit and kind
        table = {row: dict.fromkeys(KINDS, 0.0) for row in rows_order}
        by_cell_kind = dict.fromkeys(KINDS, 0.0)
        walked = {'forward': 0, 'backward': 0, 'neither': 0}
        for name, instance in design.instances.items():
            _, internal, switching, leakage = power[name]
            if instance['kind'] == 'block':
                if internal or switching or leakage:
                    raise PowerError(f"partition {name} carries power in the instance table, which would count twice")
                continue
            if instance['kind'] == 'macro':
                parts = {'SRAM': internal + switching}
            elif name in tree:
                parts = {'clock tree': internal + switching}
            elif instance['kind'] == 'register':
                parts = {'register internal': internal, 'combinational': switching}
            else:
                parts = {'combinational': internal + switching}
            parts['leakage'] = leakage
            if name not in anchors:
                walked['forward' if forward[name] else 'backward' if backward[name] else 'neither'] += 1
            for row, weight in weights(name).items():
                for kind, value in parts.items():
                    table[row][kind] += weight * value
            for kind, value in parts.items():
                by_cell_kind[kind] += value
        for name in copies:
            kinds = blocks[design.instances[name]['cell']]
            for kind in KINDS:
                table[block_rows[name]][kind] += kinds[kind]
        say(f"{level}: cells placed forward {walked['forward']}, backward {walked['backward']}, "
            f"on neither {walked['neither']}")

        total = sum(sum(row.values()) for row in table.values())
        figure = float(figures['power_mw']) * 1e-3
        difference = total - figure
        percent = 100.0 * difference / figure if figure else float('inf')

        os.makedirs(args.out, exist_ok=True)
        unit_rows = []
        for row in rows_order:
            values = table[row]
            unit_rows.append([row] + [mw(values[kind]) for kind in KINDS] + [mw(sum(values.values()))])
        kind_totals = {kind: sum(table[row][kind] for row in rows_order) for kind in KINDS}
        unit_rows.append(["sum"] + [mw(kind_totals[kind]) for kind in KINDS] + [mw(total)])
        header = ["unit"] + [f"{kind} (mW)" for kind in KINDS] + ["total (mW)"]
        write_csv(os.path.join(args.out, 'units.csv'), header, unit_rows)
        write_csv(os.path.join(args.out, 'kinds.csv'), ['kind', 'power_w'],
                  [[kind, repr(kind_totals[kind])] for kind in KINDS] + [['total', repr(total)]])

        # Register groups
        register_rows = read_csv(args.registers, ['group', 'clock', 'cycles', 'changed_cycles'])
        simulated = {}
        for row in register_rows:
            simulated.setdefault(row['group'], {})[row['clock']] = (int(row['cycles']), int(row['changed_cycles']))
        inserted = re.compile(args.inserted)
        clock_share = {}
        for name in tree:
            bits = forward[name]
            if not bits:
                continue
            value = sum(power[name][1:])
            count = bits.bit_count()
            clock_share[name] = (bits, value / count)
        groups = {}
        for name, instance in design.instances.items():
            if instance['kind'] != 'register':
                continue
            group = name if inserted.search(name) else group_name(name)
            groups.setdefault(group, []).append(name)
        group_rows = []
        unplaced = []
        disagree = []
        for group, members in groups.items():
            mask = 0
            for name in members:
                mask |= 1 << anchors[name]
            roots = {domain.get(name) for name in members}
            if None in roots or len(roots) != 1:
                unplaced.append(f"{group} (clock {sorted(str(root) for root in roots)})")
                continue
            root = roots.pop()
            if root not in periods:
                unplaced.append(f"{group} (clock {root} has no period in {signoff['report.json']})")
                continue
            frequency = 1e9 / periods[root]
            clocked = []
            toggles = []
            for name in members:
                clock_pins = design.clock_pins(name)
                outputs = [pin for pin in design.instances[name]['outputs'] if pin.startswith('Q')]
                if len(clock_pins) != 1 or not outputs:
                    raise PowerError(f"register {name} has no single clock pin or no Q output")
                for pin, store in ((clock_pins[0], clocked), (outputs[0], toggles)):
                    key = f"{name}.{pin}"
                    if key not in activity:
                        raise PowerError(f"pin {key} has no activity in {signoff['activity/activity.tcl']}")
                    store.append(activity[key][0])
            clocked_share = sum(clocked) / len(clocked) / (2 * frequency)
            toggle_shares = [rate / frequency for rate in toggles]
            if inserted.search(group):
                new_share = None
            elif group not in simulated or root not in simulated[group]:
                unplaced.append(f"{group} (not in the simulation {args.registers})")
                continue
            else:
                cycles, changed = simulated[group][root]
                new_share = changed / cycles if cycles else None
                if new_share is None:
                    unplaced.append(f"{group} (no cycles of {root} in the simulation)")
                    continue
                # A bit changes only in a cycle in which its group takes new data, so a union
                # below the busiest bit means that the two runs are not the same workload.
                if new_share + args.agreement < max(toggle_shares):
                    disagree.append(f"{group} ({new_share:.3f} against {max(toggle_shares):.3f})")
            internal = sum(power[name][1] for name in members)
            own = sum(sum(power[name][1:]) for name in members)
            tree_part = 0.0
            for bits, each in clock_share.values():
                overlap = (bits & mask).bit_count()
                if overlap:
                    tree_part += overlap * each
            idle = None
            if new_share is not None and clocked_share > 0:
                idle = (internal + tree_part) * max(0.0, 1.0 - new_share / clocked_share)
            group_rows.append({
                'group': group, 'unit': anchor_unit[members[0]], 'bits': len(members), 'clock': root,
                'clocked': clocked_share, 'new': new_share,
                'toggle_mean': sum(toggle_shares) / len(toggle_shares), 'toggle_max': max(toggle_shares),
                'register': own, 'tree': tree_part, 'idle': idle})
        if unplaced:
            raise PowerError(f"{len(unplaced)} register groups cannot be placed: " + "; ".join(unplaced[:8]))
        if disagree:
            raise PowerError(f"{len(disagree)} register groups take new data in fewer cycles than their busiest "
                             f"bit toggles in the gate-level activity: " + "; ".join(disagree[:8]))
        say(f"{level}: {len(group_rows)} register groups, each taking new data in at least as many cycles "
            f"as its busiest bit toggles")
        group_rows.sort(key=lambda row: -(row['register'] + row['tree']))
        register_header = ["group", "unit", "bits", "clock", "clocked share", "new-data share",
                           "Q toggle mean", "Q toggle max", "registers (mW)", "clock tree (mW)",
                           "clocked without new data (mW, estimate)"]
        register_table = [[row['group'], row['unit'], row['bits'], row['clock'], share(row['clocked']),
                           share(row['new']), share(row['toggle_mean']), share(row['toggle_max']),
                           mw(row['register']), mw(row['tree']), "n/a" if row['idle'] is None else mw(row['idle'])]
                          for row in group_rows]
        write_csv(os.path.join(args.out, 'registers.csv'), register_header, register_table)

        # SRAM accesses
        sram_rows = read_csv(args.srams, ['instance', 'port', 'cycles', 'reads', 'writes'])
        accesses = {}
        for row in sram_rows:
            accesses.setdefault(row['instance'], {})[row['port']] = row
        sram_table = []
        for name, instance in sorted(design.instances.items()):
            if instance['kind'] != 'macro':
                continue
            if name not in accesses:
                raise PowerError(f"SRAM {name} is not in the simulation {args.srams}")
            cells_of_row = []
            for port in sorted(accesses[name]):
                entry = accesses[name][port]
                cycles = int(entry['cycles'])
                if not cycles:
                    raise PowerError(f"SRAM {name} port {port} has no cycles in {args.srams}")
                cells_of_row.append((port, int(entry['reads']) / cycles, int(entry['writes']) / cycles))
            for port, reads, writes in cells_of_row:
                sram_table.append([name, port, f"{reads:.3f}", f"{writes:.3f}", mw(sum(power[name][1:]))])
        sram_header = ["SRAM", "port", "reads per cycle", "writes per cycle", "macro power (mW)"]
        write_csv(os.path.join(args.out, 'srams.csv'), sram_header, sram_table)

        # Write the record tables
        lines = [f"{level}", "", "Power by unit and kind", "", grid_table(header, unit_rows), "",
                 f"Sum of the rows {total * 1e3:.3f} mW, sign-off's power_mw {figure * 1e3:.3f} mW, "
                 f"difference {difference * 1e3:+.3f} mW ({percent:+.3f}%).", "",
                 "Register groups by power", "", grid_table(register_header, register_table), "",
                 "SRAM accesses", "", grid_table(sram_header, sram_table), "", "Method", ""]
        lines += METHOD
        with open(os.path.join(args.out, 'power.rst'), 'w') as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"{level}: power by unit and kind")
        print(grid_table(header, unit_rows))
        say(f"{level}: register groups, the 20 of highest power (all in {args.out}/registers.csv)")
        print(grid_table(register_header, register_table[:20]))
        say(f"{level}: SRAM accesses")
        print(grid_table(sram_header, sram_table))
        say(f"{level}: sum {total * 1e3:.3f} mW, sign-off power_mw {figure * 1e3:.3f} mW, "
            f"difference {difference * 1e3:+.3f} mW ({percent:+.3f}%)")
        if abs(percent) > args.tolerance:
            say(f"{level}: FAIL the rows miss sign-off's figure by {abs(percent):.2f}%, over {args.tolerance}%")
            return 1
        if abs(percent) > 1.0:
            say(f"{level}: the rows miss sign-off's figure by {abs(percent):.2f}%, which the record must explain")
        say(f"{level}: PASS tables in {args.out}")
        return 0
    except (PowerError, CheckError) as error:
        say(f"{level}: FAIL {error}")
        return 1
    except (ValueError, KeyError) as error:
        say(f"{level}: FAIL an input holds a value that is not understood: {error!r}")
        return 1


if __name__ == '__main__':
    sys.exit(main())
