"""Liberty views for the crosstalk check"""

import math
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!&|^\'*/]+(?:\[[0-9:]*\])*|[(){};,:]')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces near {' '.join(tokens[max(0, position - 40):position + 3])}")
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            # Simple attribute, whose closing semicolon some views leave out
            if position + 2 >= len(tokens):
                raise LibertyError(f'{path}: attribute {name} has no value')
            stack[-1].attributes[name] = unquote(tokens[position + 2])
            position += 3
            continue
        if following != '(':
            raise LibertyError(f'{path}: unexpected token {name!r} before {following!r}')
        end = position + 2
        args = []
        while end < len(tokens) and tokens[end] != ')':
            if tokens[end] != ',':
                args.append(unquote(tokens[end]))
            end += 1
        if end >= len(tokens):
            raise LibertyError(f'{path}: unclosed parenthesis after {name}')
        after = tokens[end + 1] if end + 1 < len(tokens) else ';'
        if after == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].complex.setdefault(name, []).append(args)
            position = end + 1
    if len(stack) != 1:
        raise LibertyError(f'{path}: unbalanced braces at end of file')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise LibertyError(f'{path}: holds {len(libraries)} libraries')
    return libraries[0]


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(item) for item in arg.replace(' ', '').split(',') if item)
    return values


def table(group, templates):
    """Axes and rows of a lookup table, with the load axis named"""
    template = templates.get(group.args[0] if group.args else '', {})
    variables = [template.get('variable_1'), template.get('variable_2')]
    axes = []
    for index, key in enumerate(('index_1', 'index_2')):
        if key in group.complex:
            axes.append(numbers(group.complex[key][0]))
        elif key in template:
            axes.append(template[key])
    values = [numbers([row]) for row in group.complex.get('values', [[]])[0]]
    return variables, axes, values


def load_slope(group, templates):
    """Change of delay with load at the sharpest input slew, in time per capacitance"""
    variables, axes, rows = table(group, templates)
    if 'total_output_net_capacitance' not in variables:
        return None
    load_axis = variables.index('total_output_net_capacitance')
    if load_axis >= len(axes) or len(axes[load_axis]) < 2:
        return None
    loads = axes[load_axis]
    if load_axis == 0 and len(axes) == 1:
        line = [row[0] for row in rows] if len(rows) > 1 else rows[0]
    elif load_axis == 0:
        line = [row[0] for row in rows]
    else:
        line = rows[0]
    if len(line) != len(loads):
        raise LibertyError(f'table {group.kind} has {len(line)} values on a load axis of {len(loads)}')
    return (line[-1] - line[0]) / (loads[-1] - loads[0])


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False
        self.buses = set()

    def input_capacitance(self, pin):
        value = self.inputs.get(pin)
        if value is None:
            value = self.inputs.get(re.sub(r'\[\d+\]$', '', pin))
        return value

    def holding(self, pin):
        value = self.outputs.get(pin)
        if value is None:
            value = self.outputs.get(re.sub(r'\[\d+\]$', '', pin))
        return value


def read_cells(paths, time_unit_ns=1.0):
    """Cells with input capacitance in pF and holding resistance in kOhm

    The holding resistance of an output is the weakest over its arcs of the
    slope of rise_transition (held high) or fall_transition (held low)
    against load, divided by ln((1 - lower) / (1 - upper)) for the library's
    slew thresholds, since that is the slew of an RC node over RC (ln 4 for
    20% to 80%).
    """
    cells = {}
    for path in paths:
        library = parse(path)
        capacitance_unit = library.complex.get('capacitive_load_unit', [['1', 'pf']])[0]
        if capacitance_unit[1].lower() != 'pf':
            raise LibertyError(f'{path}: capacitance unit {capacitance_unit}')
        capacitance_scale = float(capacitance_unit[0])
        time_unit = library.attributes.get('time_unit', '1ns').replace('"', '')
        if time_unit.lower() != '1ns':
            raise LibertyError(f'{path}: time unit {time_unit}')
        lower = float(library.attributes.get('slew_lower_threshold_pct_rise', '20')) / 100
        upper = float(library.attributes.get('slew_upper_threshold_pct_rise', '80')) / 100
        span = math.log((1 - lower) / (1 - upper))
        templates = {}
        for kind in ('lu_table_template',):
            for group in library.children(kind):
                entry = dict(group.attributes)
                for key in ('index_1', 'index_2'):
                    if key in group.complex:
                        entry[key] = numbers(group.complex[key][0])
                templates[group.args[0]] = entry
        for group in library.children('cell'):
            cell = Cell(group.args[0])
            cell.sequential = bool(group.children('ff') or group.children('latch') or group.children('memory')
                                   or group.children('statetable'))
            cell.clock_gate = 'clock_gating_integrated_cell' in group.attributes
            cell.macro = bool(group.children('memory')) or group.attributes.get('is_macro_cell') == 'true'
            pins = [(pin, None) for pin in group.children('pin')]
            for bus in group.children('bus'):
                cell.buses.add(bus.args[0])
                pins.append((bus, bus.args[0]))
                pins.extend((pin, bus.args[0]) for pin in bus.children('pin'))
            for pin, bus in pins:
                direction = pin.attributes.get('direction')
                name = bus if bus else pin.args[0]
                if bus and pin.kind == 'pin' and direction is None:
                    direction = next(b for b in group.children('bus') if b.args[0] == bus).attributes.get('direction')
                if direction == 'input':
                    value = pin.attributes.get('capacitance')
                    if value is not None:
                        cell.inputs[name] = max(cell.inputs.get(name, 0.0), float(value) * capacitance_scale)
                    else:
                        cell.inputs.setdefault(name, 0.0)
                elif direction in ('output', 'inout'):
                    high, low = cell.outputs.get(name, (None, None))
                    for timing in pin.children('timing'):
                        if timing.attributes.get('timing_type', 'combinational') in (
                                'setup_rising', 'hold_rising', 'setup_falling', 'hold_falling',
                                'recovery_rising', 'removal_rising', 'min_pulse_width'):
                            continue
                        for kind, slot in (('rise_transition', 0), ('fall_transition', 1)):
                            for entry in timing.children(kind):
                                slope = load_slope(entry, templates)
                                if slope is None:
                                    continue
                                resistance = slope * time_unit_ns / capacitance_scale / span
                                if slot == 0:
                                    high = resistance if high is None else max(high, resistance)
                                else:
                                    low = resistance if low is None else max(low, resistance)
                    cell.outputs[name] = (high, low)
            cells[cell.name] = cell
    return cells
