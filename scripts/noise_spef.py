"""Coupled parasitics of one level for the crosstalk check"""

import heapq
import re


class SpefError(Exception):
    pass


class Net:
    __slots__ = ('name', 'total', 'pins', 'couplings', 'ground', 'wire')

    def __init__(self, name, total):
        self.name = name
        self.total = total
        # (instance or None for a port, pin, direction, cell)
        self.pins = []
        # (own node, other node, capacitance in pF)
        self.couplings = []
        self.ground = 0.0
        # resistance from the driver to each node, filled in at *END
        self.wire = {}


def read(path):
    """Nets of a SPEF keyed by name, the ports, and the header figures

    Every line of the file must be understood. Capacitance is returned in pF
    and resistance in kOhm.
    """
    names = {}
    nets = {}
    ports = {}
    header = {}
    section = 'header'
    net = None
    resistors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            fields = text.split()
            key = fields[0]
            if section == 'header':
                if key == '*NAME_MAP':
                    section = 'names'
                    continue
                if key == '*C_UNIT':
                    if fields[2].upper() != 'PF':
                        raise SpefError(f'{path}:{number}: capacitance unit {fields[2]}')
                    header['c_unit'] = float(fields[1])
                elif key == '*R_UNIT':
                    scale = {'OHM': 1e-3, 'KOHM': 1.0}.get(fields[2].upper())
                    if scale is None:
                        raise SpefError(f'{path}:{number}: resistance unit {fields[2]}')
                    header['r_unit'] = float(fields[1]) * scale
                elif key == '*DESIGN':
                    header['design'] = fields[1].strip('"')
                elif key == '*PORTS':
                    section = 'ports'
                elif key == '*D_NET':
                    raise SpefError(f'{path}:{number}: nets before the header ends')
                elif not key.startswith('*'):
                    raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
                continue
            if section == 'names':
                if key == '*PORTS':
                    section = 'ports'
                    continue
                if key == '*D_NET':
                    section = 'nets'
                elif len(fields) == 2 and key.startswith('*'):
                    names[key] = fields[1].replace('\\', '')
                    continue
                else:
                    raise SpefError(f'{path}:{number}: cannot read name map line {text[:60]!r}')
            if section == 'ports':
                if key == '*D_NET':
                    section = 'nets'
                elif len(fields) >= 2 and fields[1] in ('I', 'O', 'B'):
                    ports[names.get(key, key.replace('\\', ''))] = fields[1]
                    continue
                else:
                    raise SpefError(f'{path}:{number}: cannot read port line {text[:60]!r}')
            # Nets
            if key == '*D_NET':
                if net is not None:
                    raise SpefError(f'{path}:{number}: *D_NET inside net {net.name}')
                if len(fields) != 3:
                    raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
                net = Net(names.get(fields[1], fields[1].replace('\\', '')), float(fields[2]) * header['c_unit'])
                net_key = fields[1]
                part = None
                resistors = []
                continue
            if net is None:
                raise SpefError(f'{path}:{number}: line outside a net {text[:60]!r}')
            if key in ('*CONN', '*CAP', '*RES'):
                part = key
                continue
            if key == '*END':
                net.wire = path_resistance(net, resistors, names)
                nets[net.name] = net
                net = None
                continue
            if part == '*CONN' and key in ('*I', '*P'):
                node = fields[1]
                if key == '*P':
                    if len(fields) < 3:
                        raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
                    net.pins.append((None, names.get(node, node.replace('\\', '')), fields[2], None))
                    continue
                if len(fields) < 5 or fields[3] != '*D' or ':' not in node:
                    raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
                instance, pin = node.rsplit(':', 1)
                net.pins.append((names.get(instance, instance.replace('\\', '')), pin.replace('\\', ''), fields[2], fields[4]))
                continue
            if part == '*CAP':
                if len(fields) == 3:
                    net.ground += float(fields[2]) * header['c_unit']
                    continue
                if len(fields) == 4:
                    net.couplings.append((fields[1], fields[2], float(fields[3]) * header['c_unit']))
                    continue
                raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
            if part == '*RES':
                if len(fields) != 4:
                    raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
                resistors.append((fields[1], fields[2], float(fields[3]) * header['r_unit']))
                continue
            raise SpefError(f'{path}:{number}: cannot read {text[:60]!r}')
    if net is not None:
        raise SpefError(f'{path}: file ends inside net {net.name}')
    for item in ('c_unit', 'r_unit', 'design'):
        if item not in header:
            raise SpefError(f'{path}: header has no {item}')
    if not nets:
        raise SpefError(f'{path}: no nets')
    return names, nets, ports, header


def path_resistance(net, resistors, names):
    """Least resistance from the driver node to every node of the net"""
    graph = {}
    for first, second, value in resistors:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    source = None
    for instance, pin, direction, cell in net.pins:
        if (instance is None and direction == 'I') or (instance is not None and direction == 'O'):
            source = (instance, pin)
            break
    if source is None or not graph:
        return {}
    start = None
    for node in graph:
        if ':' in node:
            instance, pin = node.rsplit(':', 1)
            if source[0] is not None and names.get(instance, instance) == source[0] and pin.replace('\\', '') == source[1]:
                start = node
                break
        elif source[0] is None and names.get(node, node.replace('\\', '')) == source[1]:
            start = node
            break
    if start is None:
        return {}
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        value, node = heapq.heappop(queue)
        if value > distance.get(node, float('inf')):
            continue
        for other, step in graph[node]:
            total = value + step
            if total < distance.get(other, float('inf')):
                distance[other] = total
                heapq.heappush(queue, (total, other))
    return distance


NUMERIC = re.compile(r'^\d+$')


def owner(node, names, pin_nets):
    """Net that a coupling node belongs to, or None"""
    if ':' in node:
        prefix, suffix = node.rsplit(':', 1)
        if NUMERIC.match(suffix):
            return names.get(prefix, prefix.replace('\\', ''))
        return pin_nets.get((names.get(prefix, prefix.replace('\\', '')), suffix.replace('\\', '')))
    return pin_nets.get((None, names.get(node, node.replace('\\', ''))))
