#!/usr/bin/env python3
"""Bank latency in register stages"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, read_liberties, read_netlist  # noqa: E402

# At most four cycles each way, equal for every bank (Latchkey-FDE
# requirements, section Targets)
LIMIT = 4
DEPTH = 12

# Bank port groups, where the top's side starts or ends, and the top unit
# whose first register ends an outbound path
INBOUND = {'fwd': ('fwd_valid', 'fwd_start', 'fwd_re', 'fwd_im'), 'mask': ('mask_valid', 'mask')}
OUTBOUND = {'bwd': (('bwd_valid', 'bwd_start', 'bwd_re', 'bwd_im'), 'u_radix4_inv.'),
            'flag': (('flag_valid', 'flag'), 'u_mask.')}
CROSSBAR = 'u_crossbar.'


class Netlist:
    """Drivers and loads of every net of one flat netlist"""

    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        alias = {}
        for left, right in assigns:
            alias[left] = right
        self.alias = alias
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[self.net(name)] = ('port', name)
            else:
                self.loads[self.net(name)].append(('port', name))
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            if library is None:
                raise CheckError(f"{path}: cell {cell} of {name} is in no Liberty file given")
            for pin, nets in pins.items():
                bits = [(pin, nets)] if not isinstance(nets, list) else \
                    [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                for bit, net in bits:
                    if net is None:
                        continue
                    direction = library.direction(cell, bit)
                    if direction is None:
                        raise CheckError(f"{path}: pin {bit} of {cell} has no direction in its Liberty")
                    if direction == 'output':
                        self.driver[self.net(net)] = (name, bit)
                    else:
                        self.loads[self.net(net)].append((name, bit))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def cell(self, instance):
        return self.instances[instance][0]

    def kind(self, instance):
        cell = self.cell(instance)
        sequential = self.cells[cell].cells[cell]['sequential']
        if sequential:
            return sequential
        if cell.startswith('sg13g2_tie'):
            return 'tie'
        if cell.startswith('RM_IHPSG13') or cell == 'fde_bank':
            return 'macro'
        return 'logic'

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1]
        bus = re.match(r'(\w+)\[(\d+)\]$', pin)
        if bus and isinstance(nets.get(bus.group(1)), list):
            values = nets[bus.group(1)]
            return values[len(values) - 1 - int(bus.group(2))]
        return nets.get(pin)

    def inputs(self, instance):
        cell, pins = self.instances[instance]
        library = self.cells[cell]
        return [self.net(net) for pin, net in pins.items()
                if not isinstance(net, list) and net and library.direction(cell, pin) == 'input']

    def outputs(self, instance):
        cell, pins = self.instances[instance]
        library = self.cells[cell]
        return [self.net(net) for pin, net in pins.items()
                if not isinstance(net, list) and net and library.direction(cell, pin) == 'output']

    def registers_before(self, net):
        """Registers whose output reaches a net through logic alone"""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise CheckError(f"{self.path}: net {net} has no driver")
            instance, pin = driver
            if instance == 'port':
                found.add(('port', pin))
                continue
            kind = self.kind(instance)
            if kind in ('ff', 'latch'):
                found.add(instance)
            elif kind == 'logic':
                pending.extend(self.inputs(instance))
            else:
                found.add((kind, instance))
        return found

    def registers_after(self, net):
        """Registers whose functional data input a net reaches through logic alone"""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == 'port':
                    found.add(('port', pin))
                    continue
                kind = self.kind(instance)
                if kind in ('ff', 'latch'):
                    if pin == 'D':
                        found.add(instance)
                elif kind == 'logic':
                    pending.extend(self.outputs(instance))
                elif kind == 'macro' and pin.startswith('scan_in'):
                    # A scan chain entering a bank is no functional path
                    continue
                else:
                    found.add((kind, f"{instance}/{pin}"))
        return found


def inbound_top(top, net):
    """Register stages on the top's side from the crossbar's output register
    to a bank input pin"""
    stages = 0
    frontier = {net}
    for stages in range(DEPTH):
        registers = set()
        for item in frontier:
            registers |= top.registers_before(item)
        others = [item for item in registers if isinstance(item, tuple)]
        if others:
            return None, f"reaches {others[0][0]} {others[0][1]}"
        if not registers:
            return None, "reaches no register"
        if all(name.startswith(CROSSBAR) for name in registers):
            return stages, None
        if any(name.startswith(CROSSBAR) for name in registers):
            return None, "reaches the crossbar and other registers at once"
        frontier = {top.net(top.pin_net(name, 'D')) for name in registers}
    return None, f"no crossbar register within {DEPTH} stages"


def outbound_top(top, net, target):
    """Register stages on the top's side from a bank output pin to the first
    register of the target unit"""
    frontier = {net}
    for stages in range(1, DEPTH + 1):
        registers = set()
        for item in frontier:
            registers |= top.registers_after(item)
        registers = {item for item in registers if not (isinstance(item, tuple) and item[0] == 'port')}
        if not registers:
            return None, "reaches no register"
        others = [item for item in registers if isinstance(item, tuple)]
        if others:
            return None, f"reaches {others[0][0]} {others[0][1]}"
        if any(name.startswith(target) for name in registers):
            return stages, None
        frontier = {top.net(net) for name in registers for net in [top.pin_net(name, 'Q')] if net}
    return None, f"no {target.rstrip('.')} register within {DEPTH} stages"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True, help="the top's final netlist")
    parser.add_argument('--bank', required=True, help="the bank's final netlist")
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    lines = []
    failures = []

    def say(text):
        print(f"bank-latency: {text}", flush=True)
        lines.append(text)

    def fail(text):
        say(f"FAIL {text}")
        failures.append(text)

    try:
        cells = read_liberties(arguments.libs)
        say(f"reading {arguments.top}")
        top = Netlist(arguments.top, cells)
        say(f"reading {arguments.bank}")
        bank = Netlist(arguments.bank, cells)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    banks = sorted(name for name, (cell, pins) in top.instances.items() if cell == 'fde_bank')
    say(f"{len(top.instances)} top instances, {len(bank.instances)} bank instances, banks {' '.join(banks)}")
    if len(banks) != 4:
        fail(f"the top holds {len(banks)} banks, not 4")

    # Trace each bank port to its own register inside the bank
    inside = {}
    for port, direction in sorted(bank.ports.items()):
        group = next((key for key, names in INBOUND.items() if re.sub(r'\[\d+\]$', '', port) in names), None)
        outbound = next((key for key, (names, target) in OUTBOUND.items()
                         if re.sub(r'\[\d+\]$', '', port) in names), None)
        if group and direction == 'input':
            registers = bank.registers_after(bank.net(port))
            if not registers or any(isinstance(item, tuple) for item in registers):
                fail(f"bank input {port} reaches {sorted(map(str, registers))[:2] or 'no register'}")
            inside[port] = 1
        elif outbound and direction == 'output':
            registers = bank.registers_before(bank.net(port))
            if not registers or any(isinstance(item, tuple) for item in registers):
                fail(f"bank output {port} comes from {sorted(map(str, registers))[:2] or 'no register'}")
            inside[port] = 0
    say(f"bank side: {sum(1 for value in inside.values() if value)} inputs registered, "
        f"{sum(1 for value in inside.values() if not value)} outputs from registers")

    # Count the top's stages at each bank pin
    cycles = collections.defaultdict(dict)
    for name in banks:
        for port in sorted(inside):
            base = re.sub(r'\[\d+\]$', '', port)
            net = top.pin_net(name, port)
            if net is None:
                say(f"{name}/{port} is not connected at the top")
                continue
            net = top.net(net)
            if port in inside and inside[port]:
                group = next(key for key, names in INBOUND.items() if base in names)
                stages, problem = inbound_top(top, net)
                count = None if stages is None else stages + 1
            else:
                group = next(key for key, (names, target) in OUTBOUND.items() if base in names)
                if not top.loads.get(net):
                    say(f"{name}/{port} is read by nothing at the top")
                    continue
                count, problem = outbound_top(top, net, OUTBOUND[group][1])
            if problem:
                fail(f"{name}/{port}: {problem}")
                continue
            cycles[group][(name, port)] = count

    # Compare the banks and apply the limit
    for group in list(INBOUND) + list(OUTBOUND):
        values = cycles.get(group, {})
        if not values:
            fail(f"{group}: no path traced")
            continue
        for name in banks:
            mine = sorted({count for (bank_name, port), count in values.items() if bank_name == name})
            if not mine:
                fail(f"{group} {name}: no path traced, so the banks cannot be compared")
                continue
            say(f"{group} {name}: {'/'.join(map(str, mine))} cycles over "
                f"{sum(1 for key in values if key[0] == name)} pins")
        by_port = collections.defaultdict(dict)
        for (bank_name, port), count in values.items():
            by_port[port][bank_name] = count
        unequal = [port for port, counts in by_port.items() if len(set(counts.values())) > 1]
        for port in unequal[:5]:
            fail(f"{group} {port}: cycles differ between banks {by_port[port]}")
        worst = max(values.values())
        if worst > LIMIT:
            fail(f"{group}: {worst} cycles, over the limit of {LIMIT}")
        spread = sorted(set(values.values()))
        say(f"{group}: {'/'.join(map(str, spread))} cycles, {len(unequal)} pins unequal between banks")

    summary = ", ".join(f"{group} {max(cycles[group].values())}" for group in cycles if cycles[group])
    verdict = "FAIL" if failures else "PASS"
    say(f"{verdict}: {len(failures)} misses, most cycles {summary}, limit {LIMIT}")
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
        for group, values in sorted(cycles.items()):
            for (name, port), count in sorted(values.items()):
                handle.write(f"{group}\t{name}\t{port}\t{count}\n")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
