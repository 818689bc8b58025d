"""Layout check file readers"""

import re


class CheckError(Exception):
    """A file that a check needs is missing, incomplete or not understood."""


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Read Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)'
    r'|(?P<complex>\w+\s*\([^)]*\)\s*;)',
    re.S)


class Liberty:
    """Pin limits, directions and sequential cells of one Liberty file"""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.default_max_transition = None
        self.cells = {}
        text = re.sub(r'/\*.*?\*/', ' ', read_text(path), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('open'):
                group = match.group('group')
                name = match.group('name').strip().strip('"')
                stack.append((group, name))
                if group == 'library':
                    self.name = name
                elif group == 'cell' and len(stack) == 2:
                    self.cells[name] = {'pins': {}, 'sequential': None}
                elif group in ('pin', 'bus') and len(stack) == 3 and stack[1][0] == 'cell':
                    self.cells[stack[1][1]]['pins'][name] = {}
                elif group in ('ff', 'latch') and len(stack) == 3 and stack[1][0] == 'cell':
                    self.cells[stack[1][1]]['sequential'] = group
            elif match.group('close'):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                stack.pop()
            elif match.group('simple'):
                key = match.group('key')
                value = match.group('value').strip('"').strip()
                if len(stack) == 1 and key == 'default_max_transition':
                    self.default_max_transition = float(value)
                elif len(stack) >= 3 and stack[1][0] == 'cell' and stack[2][0] in ('pin', 'bus'):
                    pin = self.cells[stack[1][1]]['pins'][stack[2][1]]
                    if len(stack) == 3 and key in ('max_transition', 'direction', 'clock'):
                        pin[key] = value
                    elif len(stack) == 4 and stack[3][0] == 'pin' and key == 'max_transition':
                        pin.setdefault('bits', {})[stack[3][1]] = float(value)
        if stack:
            raise CheckError(f"{path}: file ends inside group {stack[-1][0]}")
        if self.name is None or not self.cells:
            raise CheckError(f"{path}: no library or no cells")

    def pin_limit(self, cell, pin):
        """Max transition of a cell pin, or the library default"""
        entry = self.cells.get(cell, {}).get('pins', {})
        bus = re.sub(r'\[\d+\]$', '', pin)
        for name in (pin, bus):
            if name in entry:
                if 'max_transition' in entry[name]:
                    return float(entry[name]['max_transition'])
                if pin in entry[name].get('bits', {}):
                    return entry[name]['bits'][pin]
                break
        return self.default_max_transition

    def direction(self, cell, pin):
        entry = self.cells.get(cell, {}).get('pins', {})
        bus = re.sub(r'\[\d+\]$', '', pin)
        for name in (pin, bus):
            if name in entry and 'direction' in entry[name]:
                return entry[name]['direction']
        return None


def read_liberties(paths):
    """Merge several Liberty files into one cell lookup"""
    cells = {}
    for path in paths:
        library = Liberty(path)
        for name in library.cells:
            cells[name] = library
    return cells


# Read LEF

def read_lef_layers(path):
    """Routing and cut layers of a technology LEF with direction, pitch,
    offset and DC current density"""
    layers = {}
    text = read_text(path)
    for match in re.finditer(r'^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        body = re.sub(r'#[^\n]*', '', body)
        kind = re.search(r'\bTYPE\s+(\w+)\s*;', body)
        if not kind or kind.group(1) not in ('ROUTING', 'CUT'):
            continue
        layer = {'type': kind.group(1), 'order': len(layers)}
        for key in ('DIRECTION',):
            found = re.search(rf'\b{key}\s+(\w+)\s*;', body)
            if found:
                layer[key.lower()] = found.group(1)
        for key in ('PITCH', 'OFFSET', 'WIDTH'):
            found = re.search(rf'^\s*{key}\s+([\d.]+)(?:\s+[\d.]+)?\s*;', body, re.M)
            if found:
                layer[key.lower()] = float(found.group(1))
        density = re.findall(r'\bDCCURRENTDENSITY\s+AVERAGE\s+(.*?);', body, re.S)
        if len(density) > 1:
            raise CheckError(f"{path}: layer {name} has more than one DCCURRENTDENSITY")
        if density:
            value = density[0].strip()
            if not re.fullmatch(r'[\d.]+', value):
                raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY table not understood: {value}")
            layer['dc_current_density'] = float(value)
        layers[name] = layer
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return layers


def read_lef_macro(path, macro):
    """Size and pin shapes of one macro in a LEF"""
    text = read_text(path)
    match = re.search(rf'^MACRO\s+{re.escape(macro)}\s*\n(.*?)^END\s+{re.escape(macro)}\b', text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    pins = []
    for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r'\bUSE\s+(\w+)\s*;', pin_body)
        shapes = []
        layer = None
        for statement in re.finditer(r'\b(LAYER\s+(\S+)|RECT\s+([-\d.\s]+?))\s*;', pin_body):
            if statement.group(2):
                layer = statement.group(2)
            else:
                numbers = [float(value) for value in statement.group(3).split()]
                if len(numbers) != 4 or layer is None:
                    raise CheckError(f"{path}: pin {name}: RECT not understood")
                shapes.append((layer, *numbers))
        if re.search(r'\b(POLYGON|PATH)\b', pin_body):
            raise CheckError(f"{path}: pin {name} has a POLYGON or PATH shape, which this reader does not take")
        pins.append({'name': name, 'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes})
    return float(size.group(1)), float(size.group(2)), pins


# Read DEF

def def_section(text, name, path):
    start = re.search(rf'^{name}\s+(\d+)\s*;', text, re.M)
    end = re.search(rf'^END\s+{name}\b', text, re.M)
    if not start or not end or end.start() < start.end():
        raise CheckError(f"{path}: no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def def_units(text, path):
    units = re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    return int(units.group(1))


def def_tracks(text, path):
    """TRACKS lines as (axis, start, count, step, layers), in DEF units"""
    tracks = []
    for match in re.finditer(r'^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);', text, re.M):
        tracks.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)),
                       match.group(5).split()))
    if not tracks:
        raise CheckError(f"{path}: no TRACKS lines")
    return tracks


def def_components(text, path):
    """Placed components as name -> (master, x, y, orient)"""
    count, body = def_section(text, 'COMPONENTS', path)
    components = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'-\s+(\S+)\s+(\S+)(.*)$', statement, re.S)
        if not match:
            raise CheckError(f"{path}: component not understood: {statement[:80]}")
        place = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            components[match.group(1)] = (match.group(2), None, None, None)
    if len(components) != count:
        raise CheckError(f"{path}: COMPONENTS says {count} but holds {len(components)}")
    return components


# Read gate-level Verilog

def verilog_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:]
    return token


def split_connections(text):
    """The .PIN(net) pairs of one instance, with buses as lists, MSB first"""
    pins = {}
    for match in re.finditer(r'\.(\w+)\s*\((.*?)\)(?=\s*[,)]|\s*$)', text, re.S):
        pin, value = match.group(1), match.group(2).strip()
        if value.startswith('{'):
            if not value.endswith('}'):
                raise CheckError(f"bus connection of {pin} not understood")
            nets = [verilog_name(part) for part in re.split(r',(?![^\[]*\])', value[1:-1])]
            pins[pin] = [net if net else None for net in nets]
        else:
            pins[pin] = verilog_name(value) if value else None
    return pins


def read_netlist(path):
    """One flat module: ports, and instances as name -> (cell, pins)"""
    text = re.sub(r'//[^\n]*', '', read_text(path))
    modules = re.findall(r'^module\s+(\S+)', text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module, found {len(modules)}")
    body = text[text.index('module'):]
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);', body, re.M):
        for name in names.split(','):
            name = verilog_name(name)
            if width:
                high, low = (int(value) for value in re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$', re.S | re.M)
    declarations = ('module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule')
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if not statement or statement.split()[0] in declarations:
            continue
        match = pattern.match(statement + ';')
        if not match:
            raise CheckError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, connections = match.groups()
        instances[verilog_name(name)] = (cell, split_connections(connections))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)
    return ports, instances, [(verilog_name(left), verilog_name(right)) for left, right in assigns]


# Read the clock tree tables

def read_tree(path):
    """Pins, SRAM leads and unclocked pins of one level, mode and corner"""
    tree = {'pins': [], 'srams': [], 'unclocked': [], 'end': None}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith('#'):
            continue
        fields = line.split('\t')
        kind = fields[0]
        if kind == 'pin' and len(fields) == 9:
            clock, role_kind, role, name, cell, arrival, slew, branch = fields[1:]
            tree['pins'].append({'clock': clock, 'kind': role_kind, 'role': role, 'name': name, 'cell': cell,
                                 'arrival': None if arrival == 'none' else float(arrival),
                                 'slew': None if slew == 'none' else float(slew), 'branch': branch})
        elif kind == 'sram' and len(fields) == 13:
            values = [None if value == 'none' else float(value) for value in fields[2:]]
            tree['srams'].append({'name': fields[1], 'arrival': values[0],
                                  'read': dict(zip(('pins', 'timed', 'min', 'mean', 'max'), values[1:6])),
                                  'input': dict(zip(('pins', 'timed', 'min', 'mean', 'max'), values[6:11]))})
        elif kind == 'unclocked' and len(fields) == 2:
            tree['unclocked'].append(fields[1])
        elif kind == 'end' and len(fields) == 5:
            tree['end'] = [int(value) for value in fields[1:]]
        else:
            raise CheckError(f"{path} line {number} not understood: {line[:80]}")
    if tree['end'] is None:
        raise CheckError(f"{path} has no end line, so it is incomplete")
    if tree['end'][0] != len(tree['pins']) or tree['end'][2] != len(tree['srams']):
        raise CheckError(f"{path}: end line counts {tree['end'][0]} pins and {tree['end'][2]} SRAMs, "
                         f"the table holds {len(tree['pins'])} and {len(tree['srams'])}")
    return tree
