#!/usr/bin/env python3
"""Static drop of the top with the banks' own grids in place of their abstracts"""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, def_components, def_units, read_text  # noqa: E402

NODE = re.compile(r'^(Node|ITermNode|BPinNode)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$')
STRAP_REACH = 2000
ALIAS_REACH = 1
BRIDGE_OHMS = 1.0e-3


def say(text):
    print(f"ir-flat: {text}", flush=True)


def parse_node(name):
    match = NODE.match(name)
    if not match:
        raise CheckError(f"node name not understood: {name}")
    kind, layer, x, y = match.groups()
    return kind, layer, int(x), int(y)


def read_deck(path):
    """Resistors of a network that the solver wrote, as (node, node, ohms)"""
    resistors = []
    sinks = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('R'):
                fields = line.split()
                if len(fields) != 4 or not fields[3].startswith('R='):
                    raise CheckError(f"{path} line {number} not understood: {line.strip()}")
                ohms = float(fields[3][2:])
                if ohms <= 0:
                    raise CheckError(f"{path} line {number}: resistance {ohms}")
                resistors.append((fields[1], fields[2], ohms))
            elif line.startswith('* Sinks'):
                sinks = True
    if not resistors or not sinks:
        raise CheckError(f"{path}: no complete resistive network")
    return resistors


def read_terminals(path):
    """Supply terminal nodes of each instance"""
    terminals = collections.defaultdict(list)
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:5] != ['Instance', 'Terminal', 'Layer', 'X location', 'Y location']:
            raise CheckError(f"{path}: header not understood: {header}")
        for row in reader:
            if len(row) != 6:
                raise CheckError(f"{path}: row not understood: {row}")
            name = row[0].replace('\\', '')
            x = round(float(row[3]) * 1000)
            y = round(float(row[4]) * 1000)
            terminals[name].append(f"ITermNode_{row[2]}_{x}_{y}")
    if not terminals:
        raise CheckError(f"{path}: no terminal")
    return terminals


def read_power(path):
    """Total power of each instance in watts, from the sign-off power report"""
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header is None or header[0] != 'instance' or header[-1] != 'total_w':
            raise CheckError(f"{path}: header not understood: {header}")
        for row in reader:
            power[row[0].replace('\\', '')] = (row[1], max(0.0, float(row[-1])))
    if not power:
        raise CheckError(f"{path}: no instance")
    return power


def unbridge(resistors, terminals, keep_bridges):
    """Join each standard cell's terminal to the rail at one node only

    The solver joins a terminal to every rail node under its pin at 1 mOhm,
    which shorts the rail under every cell. Macro terminals keep their
    joins, since their own grids are not in the network."""
    kept = [resistor for resistor in resistors
            if not (resistor[0].startswith('ITermNode') or resistor[1].startswith('ITermNode'))]
    joins = collections.defaultdict(list)
    for a, b, ohms in resistors:
        if a.startswith('ITermNode') and not b.startswith('ITermNode'):
            joins[a].append(b)
        elif b.startswith('ITermNode') and not a.startswith('ITermNode'):
            joins[b].append(a)
        elif a.startswith('ITermNode'):
            raise CheckError(f"two terminals joined: {a} {b}")
    dropped = 0
    for terminal, nodes in joins.items():
        if terminal in keep_bridges:
            kept.extend((terminal, node, BRIDGE_OHMS) for node in sorted(set(nodes)))
            continue
        _, _, x, y = parse_node(terminal)
        nearest = min(set(nodes), key=lambda node: (abs(parse_node(node)[2] - x) + abs(parse_node(node)[3] - y), node))
        kept.append((terminal, nearest, BRIDGE_OHMS))
        dropped += len(nodes) - 1
    return kept, dropped


def transform(orient, width, height, x, y):
    if orient == 'N':
        return x, y
    if orient == 'FS':
        return x, height - y
    if orient == 'FN':
        return width - x, y
    if orient == 'S':
        return width - x, height - y
    raise CheckError(f"orientation {orient} is not handled")


def die_size(path):
    text = read_text(path)
    match = re.search(r'^DIEAREA\s+\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)\s*;', text, re.M)
    if not match:
        raise CheckError(f"{path}: no DIEAREA from the origin")
    return int(match.group(1)), int(match.group(2)), def_units(text, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--net', required=True)
    parser.add_argument('--volts', type=float, default=1.2)
    parser.add_argument('--top-deck', required=True)
    parser.add_argument('--top-terminals', required=True)
    parser.add_argument('--top-power', required=True)
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--bank-deck', required=True)
    parser.add_argument('--bank-terminals', required=True)
    parser.add_argument('--bank-power', required=True)
    parser.add_argument('--bank-def', required=True)
    parser.add_argument('--bank-master', default='fde_bank')
    parser.add_argument('--work', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--limit-pct', type=float, required=True, help='drop limit of the whole hierarchy')
    parser.add_argument('--top-limit-pct', type=float, required=True, help="the top's share of the limit")
    arguments = parser.parse_args()
    net = arguments.net

    try:
        os.makedirs(arguments.work, exist_ok=True)

        # Read both levels
        say(f"{net}: read the networks")
        top = read_deck(arguments.top_deck)
        bank = read_deck(arguments.bank_deck)
        top_terminals = read_terminals(arguments.top_terminals)
        bank_terminals = read_terminals(arguments.bank_terminals)
        top_power = read_power(arguments.top_power)
        bank_power = read_power(arguments.bank_power)
        top_text = read_text(arguments.top_def)
        components = def_components(top_text, arguments.top_def)
        banks = {name: place for name, place in components.items() if place[0] == arguments.bank_master}
        if not banks:
            raise CheckError(f"{arguments.top_def}: no instance of {arguments.bank_master}")
        width, height, unit = die_size(arguments.bank_def)
        if unit != 1000 or def_units(top_text, arguments.top_def) != 1000:
            raise CheckError("the networks' node names are in nm, so both DEFs must have 1000 units a micron")
        say(f"{net}: top {len(top)} resistors, bank {len(bank)} resistors, {len(banks)} banks")

        # Find the terminals of each kind
        def macro_terminals(terminals, power):
            keep = set()
            for name, nodes in terminals.items():
                cell = power.get(name, ('', 0.0))[0]
                if cell.startswith('RM_IHPSG13'):
                    keep.update(nodes)
            return keep
        bank_terminal_nodes = {node for name in banks for node in top_terminals.get(name, [])}
        if len(bank_terminal_nodes) != len(banks):
            raise CheckError(f"{len(bank_terminal_nodes)} terminal nodes for {len(banks)} banks")

        # Take out the banks' abstracts
        outlines = {}
        for name, (master, x, y, orient) in banks.items():
            outlines[name] = (x, y, x + width, y + height, orient)

        def inside(x, y):
            for name, (x0, y0, x1, y1, orient) in outlines.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return name
            return None
        kept = []
        pin_nodes = collections.defaultdict(set)
        removed = 0
        for a, b, ohms in top:
            if a in bank_terminal_nodes or b in bank_terminal_nodes:
                removed += 1
                continue
            kind_a, layer_a, xa, ya = parse_node(a)
            kind_b, layer_b, xb, yb = parse_node(b)
            if layer_a == 'TopMetal1' and layer_b == 'TopMetal1' and inside(xa, ya) and inside(xa, ya) == inside(xb, yb):
                removed += 1
                continue
            for node, layer, x, y in ((a, layer_a, xa, ya), (b, layer_b, xb, yb)):
                if layer == 'TopMetal1' and inside(x, y):
                    pin_nodes[inside(x, y)].add(node)
            kept.append((a, b, ohms))
        say(f"{net}: {removed} resistors of the banks' abstracts taken out")
        top, bridges = unbridge(kept, top_terminals, macro_terminals(top_terminals, top_power))
        say(f"{net}: top: {bridges} rail joins of standard cells taken out")
        bank, bank_bridges = unbridge(bank, bank_terminals, macro_terminals(bank_terminals, bank_power))
        say(f"{net}: bank: {bank_bridges} rail joins of standard cells taken out")

        # Place each bank's network and join it to the top's at the pins
        network = [(a, b, ohms, 'top') for a, b, ohms in top]
        for name, (master, x0, y0, orient) in sorted(banks.items()):
            def placed(node):
                kind, layer, x, y = parse_node(node)
                px, py = transform(orient, width, height, x, y)
                return f"{name}/{kind}_{layer}_{x0 + px}_{y0 + py}"
            straps = collections.defaultdict(list)
            for a, b, ohms in bank:
                if a.startswith('BPinNode') or b.startswith('BPinNode'):
                    continue
                ka, la, xa, ya = parse_node(a)
                kb, lb, xb, yb = parse_node(b)
                if la == 'TopMetal1' and lb == 'TopMetal1' and xa == xb and ka == kb == 'Node':
                    straps[x0 + transform(orient, width, height, xa, ya)[0]].append((placed(a), placed(b), ohms, a, b))
                    continue
                network.append((placed(a), placed(b), ohms, f"{name}:{a}:{b}"))
            joined = 0
            targets = collections.defaultdict(list)
            for node in pin_nodes[name]:
                _, _, x, y = parse_node(node)
                candidates = [strap for strap in straps if abs(strap - x) <= STRAP_REACH]
                if len(candidates) != 1:
                    raise CheckError(f"{node} of {name} lies on {len(candidates)} of the bank's TopMetal1 straps")
                targets[candidates[0]].append((y, node))
            for strap, segments in straps.items():
                spans = []
                for a, b, ohms, local_a, local_b in segments:
                    ya, yb = parse_node(a.split('/', 1)[1])[3], parse_node(b.split('/', 1)[1])[3]
                    spans.append((min(ya, yb), max(ya, yb), a if ya <= yb else b, b if ya <= yb else a,
                                  ohms, local_a, local_b))
                spans.sort()
                owned = collections.defaultdict(list)
                for y, node in sorted(targets.get(strap, [])):
                    owner = next((number for number, span in enumerate(spans) if span[0] <= y <= span[1]), None)
                    if owner is None:
                        raise CheckError(f"{node} of {name} lies beyond the ends of the bank's strap")
                    owned[owner].append((y, node))
                for number, (low, high, first, last, ohms, local_a, local_b) in enumerate(spans):
                    inner = owned.get(number, [])
                    chain = [(low, first)]
                    for y, node in inner:
                        if y - chain[-1][0] <= ALIAS_REACH:
                            network.append((chain[-1][1], node, BRIDGE_OHMS, 'join'))
                            chain[-1] = (chain[-1][0], node)
                        else:
                            chain.append((y, node))
                    if high - chain[-1][0] <= ALIAS_REACH and len(chain) > 1:
                        network.append((chain[-1][1], last, BRIDGE_OHMS, 'join'))
                        chain[-1] = (high, last)
                    else:
                        chain.append((high, last))
                    span = high - low
                    for (y_a, node_a), (y_b, node_b) in zip(chain, chain[1:]):
                        share = (y_b - y_a) / span if span else 1.0
                        network.append((node_a, node_b, max(ohms * share, BRIDGE_OHMS), f"{name}:{local_a}:{local_b}"))
                    joined += len(inner)
            if joined != len(pin_nodes[name]):
                raise CheckError(f"{name}: {joined} of {len(pin_nodes[name])} pin nodes joined to the bank's straps")
            say(f"{net}: {name} ({orient}) joined at {joined} pin nodes")

        # Collect the sinks
        sinks = collections.Counter()
        top_watts = 0.0
        for name, nodes in top_terminals.items():
            cell, watts = top_power.get(name, ('', 0.0))
            if name in banks:
                continue
            for node in nodes:
                sinks[node] += watts / arguments.volts / len(nodes)
            top_watts += watts
        bank_watts = 0.0
        for name, nodes in bank_terminals.items():
            cell, watts = bank_power.get(name, ('', 0.0))
            for bank_name, (master, x0, y0, orient) in banks.items():
                for node in nodes:
                    kind, layer, x, y = parse_node(node)
                    px, py = transform(orient, width, height, x, y)
                    sinks[f"{bank_name}/{kind}_{layer}_{x0 + px}_{y0 + py}"] += watts / arguments.volts / len(nodes)
            bank_watts += watts
        missing_power = [name for name in top_power if name not in top_terminals and top_power[name][1] > 0 and name not in banks]
        if missing_power:
            raise CheckError(f"{len(missing_power)} top instances with power have no terminal, for example {missing_power[0]}")
        say(f"{net}: sinks of {top_watts * 1000:.2f} mW at the top and {bank_watts * 1000:.2f} mW in each bank")

        # Check that every node reaches a source
        sources = sorted({node for a, b, ohms, origin in network for node in (a, b) if node.startswith('BPinNode')})
        if not sources:
            raise CheckError("no feed point in the top's network")
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for a, b, ohms, origin in network:
            root_a, root_b = find(a), find(b)
            if root_a != root_b:
                parent[root_a] = root_b
        fed = {find(node) for node in sources}
        floating = [node for node in parent if find(node) not in fed]
        loaded = [node for node in sinks if sinks[node] > 0 and (node not in parent or find(node) not in fed)]
        if loaded:
            raise CheckError(f"{len(loaded)} loaded nodes reach no feed point, for example {loaded[0]}")
        if floating:
            say(f"{net}: {len(floating)} unloaded nodes reach no feed point and are left out")
            floating = set(floating)
            network = [resistor for resistor in network if resistor[0] not in floating]

        # Write and solve the deck
        # Sources sit at 0 V and the sinks drive current into the grid, so
        # every node's voltage is its drop for either net.
        index = {}
        for a, b, ohms, origin in network:
            for node in (a, b):
                if node not in index:
                    index[node] = f"n{len(index) + 1}"
        deck = os.path.join(arguments.work, f"{net}.cir")
        raw = os.path.join(arguments.work, f"{net}.raw")
        with open(deck, 'w') as handle:
            handle.write(f"* {net} with the banks' grids\n")
            for number, (a, b, ohms, origin) in enumerate(network):
                handle.write(f"R{number} {index[a]} {index[b]} {ohms:.6e}\n")
            for number, node in enumerate(sources):
                handle.write(f"V{number} {index[node]} 0 0\n")
            for number, (node, amperes) in enumerate(sorted(sinks.items())):
                if amperes > 0:
                    handle.write(f"I{number} 0 {index[node]} {amperes:.6e}\n")
            handle.write(f".options klu\n.control\nop\nset filetype=ascii\nwrite {raw}\n.endc\n.end\n")
        say(f"{net}: solve {len(network)} resistors, {len(index)} nodes, {len(sources)} feed points")
        if os.path.exists(raw):
            os.remove(raw)
        result = subprocess.run(['ngspice', '-b', deck], capture_output=True, text=True)
        with open(os.path.join(arguments.work, f"{net}.log"), 'w') as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(raw):
            raise CheckError(f"the circuit simulator stopped (exit {result.returncode}), see {net}.log")

        # Read the node voltages
        names = []
        values = []
        with open(raw) as handle:
            section = None
            for line in handle:
                if line.startswith('Variables:'):
                    section = 'variables'
                    continue
                if line.startswith('Values:'):
                    section = 'values'
                    continue
                fields = line.split()
                if section == 'variables' and len(fields) >= 3:
                    names.append(fields[1])
                elif section == 'values' and fields:
                    values.append(float(fields[-1]))
        if not names or len(names) != len(values):
            raise CheckError(f"{raw}: {len(names)} names and {len(values)} values")
        voltage = {}
        branch = {}
        for name, value in zip(names, values):
            match = re.fullmatch(r'v\((n\d+)\)', name) or re.fullmatch(r'(n\d+)', name)
            if match:
                voltage[match.group(1)] = value
            elif re.fullmatch(r'i\(v\d+\)', name):
                branch[name] = value
        if any(index[node] not in voltage for node in sources[:1]):
            raise CheckError(f"{raw}: node voltages not found")

        def volts(node):
            return voltage.get(index[node], 0.0)

        # Balance the currents
        drawn = sum(sinks.values())
        fed_amperes = abs(sum(branch.values()))
        say(f"{net}: sinks draw {drawn * 1000:.3f} mA, the feed points carry {fed_amperes * 1000:.3f} mA")
        if abs(abs(fed_amperes) - drawn) > 1e-3 * drawn:
            raise CheckError(f"the feed points carry {fed_amperes * 1000:.3f} mA against {drawn * 1000:.3f} mA drawn")

        # Write each feed point's current
        feeds = []
        for number, node in enumerate(sources):
            key = f"i(v{number})"
            if key not in branch:
                raise CheckError(f"{raw}: no current for the feed point {node}")
            _, layer, x, y = parse_node(node)
            feeds.append((x, y, abs(branch[key])))
        with open(os.path.join(arguments.work, f"{net}.feeds.csv"), 'w') as handle:
            handle.write("x_um,y_um,mA\n")
            for x, y, amperes in sorted(feeds, key=lambda feed: (feed[1], feed[0])):
                handle.write(f"{x / 1000:.3f},{y / 1000:.3f},{amperes * 1000:.4f}\n")
        heaviest = max(feeds, key=lambda feed: feed[2])
        say(f"{net}: {len(feeds)} feed points carry {min(feed[2] for feed in feeds) * 1000:.3f} to "
            f"{heaviest[2] * 1000:.3f} mA, the most at ({heaviest[0] / 1000:.2f}, {heaviest[1] / 1000:.2f}) um")

        # Write the segments' currents, each level in its own coordinates
        files = {}
        writers = {}

        def writer(level):
            if level not in writers:
                path = os.path.join(arguments.work, f"{net}.{level}.current.csv")
                files[level] = open(path, 'w', newline='')
                writers[level] = csv.writer(files[level])
                writers[level].writerow(['Node0 Layer', 'Node0 X location', 'Node0 Y location',
                                         'Node1 Layer', 'Node1 X location', 'Node1 Y location', 'Current'])
            return writers[level]
        for a, b, ohms, origin in network:
            if origin == 'join' or a.startswith(('ITermNode', 'BPinNode')) or b.startswith(('ITermNode', 'BPinNode')):
                continue
            amperes = abs(volts(a) - volts(b)) / ohms
            if origin == 'top':
                ka, la, xa, ya = parse_node(a)
                kb, lb, xb, yb = parse_node(b)
                level = 'top'
            else:
                level, local_a, local_b = origin.split(':')
                ka, la, xa, ya = parse_node(local_a)
                kb, lb, xb, yb = parse_node(local_b)
                if is_terminal(local_a) or is_terminal(local_b):
                    continue
            writer(level).writerow([la, f"{xa / 1000:.4f}", f"{ya / 1000:.4f}", lb, f"{xb / 1000:.4f}",
                                    f"{yb / 1000:.4f}", f"{amperes:.4e}"])
        for handle in files.values():
            handle.close()

        # Report the drops
        lines = []
        worst_top = max(((volts(node), node) for name, nodes in top_terminals.items() if name not in banks
                         for node in nodes if node in index), default=(0.0, ''))
        worst_pins = max(((volts(node), node) for nodes in pin_nodes.values() for node in nodes), default=(0.0, ''))
        lines.append(f"{net} top cells: worst {worst_top[0] * 1000:.2f} mV "
                     f"({100 * worst_top[0] / arguments.volts:.3f}%) at {worst_top[1]}")
        lines.append(f"{net} bank pins: worst {worst_pins[0] * 1000:.2f} mV "
                     f"({100 * worst_pins[0] / arguments.volts:.3f}%) at {worst_pins[1]}")
        status = 0
        for name in sorted(banks):
            worst = max(((volts(node), node) for node in index if node.startswith(f"{name}/ITermNode")),
                        default=(0.0, ''))
            lines.append(f"{net} {name} cells: worst {worst[0] * 1000:.2f} mV "
                         f"({100 * worst[0] / arguments.volts:.3f}%) at {worst[1]}")
            if 100 * worst[0] / arguments.volts > arguments.limit_pct:
                status = 1
        if 100 * max(worst_top[0], worst_pins[0]) / arguments.volts > arguments.top_limit_pct:
            status = 1
        with open(arguments.summary, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        for line in lines:
            say(line)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    if status:
        say(f"FAIL {net}: a drop over {arguments.top_limit_pct}% at the top or {arguments.limit_pct}% in a bank")
        return 1
    say(f"PASS {net}: within {arguments.top_limit_pct}% at the top and its banks' pins, "
        f"and {arguments.limit_pct}% at every bank cell")
    return 0


def is_terminal(node):
    return node.startswith(('ITermNode', 'BPinNode'))


if __name__ == '__main__':
    sys.exit(main())
