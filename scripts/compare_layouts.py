#!/usr/bin/env python3
"""Layouts equal below Metal1"""

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The routing stack that a metal-only ECO may change. Every datatype of these
# layer numbers is left out, and every other layer is compared, including
# layers that the kit's table does not name.
METAL_NAMES = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
               'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2']
REQUIRED_NAMES = ['Activ', 'GatPoly', 'Cont'] + METAL_NAMES
SHOWN = 10

started = time.monotonic()


def say(text):
    print(f"layout-compare: {text}", flush=True)


def elapsed():
    return f"{time.monotonic() - started:.1f} s"


class CompareError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.sections = 0

    def add(self, text='', show=True):
        self.lines.append(text)
        if show:
            say(text)

    def section(self, name, differences, total, noun, details, how=''):
        self.sections += 1
        if total == 1:
            noun = noun.replace('cells', 'cell', 1)
        if differences:
            self.failed.append(name)
            self.add(f"{name}: FAIL, {differences} of {total} {noun} differ{how}")
        else:
            self.add(f"{name}: PASS, {total} {noun} compared{how}, no difference")
        for line in details[:SHOWN]:
            self.add(f"  {line}")
        if len(details) > SHOWN:
            self.add(f"  ... {len(details) - SHOWN} more")


def stamp(path):
    status = os.stat(path)
    return status.st_size, status.st_mtime_ns


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


# Layer table

def read_layer_table(path):
    """(layer, datatype) to name for every entry of the kit's layer properties file"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"the layer table {path} can't be read: {error}")
    table = {}
    for entry in root.iter('properties'):
        name = (entry.findtext('name') or '').strip()
        source = (entry.findtext('source') or '').strip()
        match = re.fullmatch(r'(\d+)/(\d+)(@\d+)?', source)
        if not name or not match:
            raise CompareError(f"the layer table {path} has an entry it can't parse (name '{name}', source '{source}')")
        table[(int(match.group(1)), int(match.group(2)))] = name
    if not table:
        raise CompareError(f"the layer table {path} holds no layers")
    bases = {name.split('.')[0] for name in table.values()}
    missing = [name for name in REQUIRED_NAMES if name not in bases]
    if missing:
        raise CompareError(f"the layer table {path} has no {' '.join(missing)}")
    metal_numbers = {layer for (layer, _), name in table.items() if name.split('.')[0] in METAL_NAMES}
    mixed = sorted({table[key] for key in table if key[0] in metal_numbers and table[key].split('.')[0] not in METAL_NAMES})
    if mixed:
        raise CompareError(f"the layer table {path} gives metal layer numbers to {' '.join(mixed)}")
    return table, metal_numbers


def layer_name(table, key):
    return table.get(key, 'not in the layer table')


# DEF

DEF_SECTIONS = {'VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES', 'SPECIALNETS',
                'NETS', 'REGIONS', 'GROUPS', 'FILLS', 'SCANCHAINS', 'STYLES', 'SLOTS', 'PROPERTYDEFINITIONS',
                'BEGINEXT'}
PLACEMENTS = {'PLACED', 'FIXED', 'COVER', 'UNPLACED'}
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}


def parse_component(tokens, path):
    """Name, master, placement status, location and orientation of one component statement"""
    if len(tokens) < 3 or tokens[0] != '-':
        raise CompareError(f"{path}: component statement it can't parse: {' '.join(tokens[:12])}")
    name, master = tokens[1], tokens[2]
    placement = None
    index = 3
    while index < len(tokens):
        if tokens[index] != '+':
            index += 1
            continue
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ''
        if keyword in PLACEMENTS:
            if placement is not None:
                raise CompareError(f"{path}: component {name} has two placements")
            if keyword == 'UNPLACED':
                placement = (keyword, None, None, None)
                index += 2
                continue
            fields = tokens[index + 2:index + 7]
            if len(fields) != 5 or fields[0] != '(' or fields[3] != ')' or fields[4] not in ORIENTATIONS:
                raise CompareError(f"{path}: component {name} has a placement it can't parse: {' '.join(tokens[index:index + 7])}")
            try:
                placement = (keyword, int(fields[1]), int(fields[2]), fields[4])
            except ValueError:
                raise CompareError(f"{path}: component {name} has a location it can't parse: {' '.join(fields)}")
            index += 7
            continue
        index += 2
    if placement is None:
        raise CompareError(f"{path}: component {name} has no placement status")
    return name, (master,) + placement


def read_def(path):
    """Header, rows and components of a DEF, read to its END DESIGN"""
    header = {}
    rows = {}
    components = {}
    declared = None
    section = None
    statement = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            words = text.split()
            if section and section != 'COMPONENTS':
                if words[0] == 'END' and len(words) > 1 and words[1] == section:
                    section = None
                continue
            if section == 'COMPONENTS' and not statement and words[0] == 'END':
                if words[1:] != ['COMPONENTS']:
                    raise CompareError(f"{path} line {number}: unexpected '{text}' in COMPONENTS")
                section = None
                continue
            if not statement and words[0] == 'END' and words[1:] == ['DESIGN']:
                ended = True
                break
            if not statement and words[0] in DEF_SECTIONS:
                if words[0] == 'COMPONENTS':
                    if len(words) != 3 or words[2] != ';' or not words[1].isdigit():
                        raise CompareError(f"{path} line {number}: COMPONENTS header it can't parse: '{text}'")
                    if declared is not None:
                        raise CompareError(f"{path} line {number}: a second COMPONENTS section")
                    declared = int(words[1])
                section = words[0]
                continue
            statement.extend(words)
            if statement[-1] != ';':
                continue
            tokens = statement[:-1]
            statement = []
            if section == 'COMPONENTS':
                name, value = parse_component(tokens, path)
                if name in components:
                    raise CompareError(f"{path} line {number}: component {name} appears twice")
                components[name] = value
            elif tokens[0] == 'ROW':
                if len(tokens) < 2 or tokens[1] in rows:
                    raise CompareError(f"{path} line {number}: row without a name or named twice: '{text}'")
                rows[tokens[1]] = ' '.join(tokens)
            elif tokens[0] in ('DESIGN', 'UNITS', 'DIEAREA'):
                header[tokens[0]] = ' '.join(tokens)
    if statement:
        raise CompareError(f"{path}: a statement has no closing ';' ({' '.join(statement[:8])})")
    if not ended:
        raise CompareError(f"{path} ends before END DESIGN")
    for keyword in ('DESIGN', 'UNITS', 'DIEAREA'):
        if keyword not in header:
            raise CompareError(f"{path} has no {keyword}")
    if declared is None:
        raise CompareError(f"{path} has no COMPONENTS section")
    if declared != len(components):
        raise CompareError(f"{path} declares {declared} components and lists {len(components)}")
    if not rows:
        raise CompareError(f"{path} has no ROW")
    return header, rows, components, declared


def placement_text(value):
    master, status, x, y, orientation = value
    if status == 'UNPLACED':
        return f"{master} UNPLACED"
    return f"{master} {status} ( {x} {y} ) {orientation}"


def compare_defs(report, before_path, after_path):
    say(f"reading DEF {before_path}")
    before = read_def(before_path)
    say(f"reading DEF {after_path} ({elapsed()})")
    after = read_def(after_path)

    # Compare the header
    details = []
    for keyword in ('DESIGN', 'UNITS', 'DIEAREA'):
        if before[0][keyword] != after[0][keyword]:
            details.append(f"def: {keyword} differs: '{before[0][keyword]}' before, '{after[0][keyword]}' after")
    report.section('def header', len(details), 3, 'statements (DESIGN, UNITS, DIEAREA)', details)

    # Compare the rows by name
    details = []
    for name in sorted(set(before[1]) | set(after[1])):
        old, new = before[1].get(name), after[1].get(name)
        if old == new:
            continue
        if old is None:
            details.append(f"def: row {name} only after: {new}")
        elif new is None:
            details.append(f"def: row {name} only before: {old}")
        else:
            details.append(f"def: row {name} differs: '{old}' before, '{new}' after")
    report.section('def rows', len(details), len(set(before[1]) | set(after[1])), 'rows', details)

    # Compare the components by name
    details = []
    old_components, new_components = before[2], after[2]
    if before[3] != after[3]:
        details.append(f"def: COMPONENTS count {before[3]} before, {after[3]} after")
    for name in sorted(set(old_components) - set(new_components)):
        details.append(f"def: component {name} only before: {placement_text(old_components[name])}")
    for name in sorted(set(new_components) - set(old_components)):
        details.append(f"def: component {name} only after: {placement_text(new_components[name])}")
    for name in sorted(set(old_components) & set(new_components)):
        if old_components[name] != new_components[name]:
            details.append(f"def: component {name} differs: {placement_text(old_components[name])} before, "
                           f"{placement_text(new_components[name])} after")
    total = len(set(old_components) | set(new_components))
    report.section('def components', len(details) - (before[3] != after[3]), total, 'components', details)


# GDS

def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} can't be read: {error}")
    if layout.cells() == 0:
        raise CompareError(f"{path} holds no cell")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise CompareError(f"{path} places cells that it does not define: {' '.join(sorted(ghosts)[:SHOWN])}")
    return layout


def compared_layers(layout, metal_numbers):
    """Index of each compared (layer, datatype) in one layout"""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CompareError(f"the layout has a layer without a GDS number ({info})")
        key = (info.layer, info.datatype)
        if key[0] not in metal_numbers:
            found[key] = index
    return found


def shape_key(shape):
    if shape.is_text():
        return ('text', shape.text_string, str(shape.text_trans))
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return ('polygon', str(shape.polygon))
    return None


class Side:
    """One layout reduced to the cells, shapes and instances that the compared layers see"""

    def __init__(self, layout, layers, label):
        self.layout = layout
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.layers = layers
        self.label = label

        # Collect each cell's own shapes on the compared layers
        self.shapes = {}
        self.counts = collections.Counter()
        for cell in layout.each_cell():
            own = {}
            for key, index in layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                keys = []
                for shape in shapes.each():
                    value = shape_key(shape)
                    if value is None:
                        raise CompareError(f"{label}: cell {cell.name} holds a shape it can't compare on "
                                           f"{key[0]}/{key[1]}: {shape}")
                    keys.append(value)
                keys.sort()
                own[key] = keys
                self.counts[key] += len(keys)
            if own:
                self.shapes[cell.name] = own

        # Mark the cells that hold a compared layer themselves or below
        self.holding = set()
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            if cell.name in self.shapes or any(self.names[child] in self.holding for child in cell.each_child_cell()):
                self.holding.add(cell.name)

    def instances(self, name, holding):
        """Placements in one cell of the cells that hold a compared layer on either side"""
        cell = self.layout.cell(name)
        found = collections.Counter()
        skipped = 0
        for instance in cell.each_inst():
            child = self.names[instance.cell_index]
            if child not in holding:
                skipped += 1
                continue
            trans = instance.cplx_trans
            array = None
            if instance.is_regular_array():
                array = (instance.na, instance.nb, instance.a.x, instance.a.y, instance.b.x, instance.b.y)
            found[(child, trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y, array)] += 1
        return found, skipped


def instance_text(key):
    child, angle, mirror, magnification, x, y, array = key
    text = f"{child} {db.ICplxTrans(magnification, angle, mirror, x, y)}"
    if array:
        text += f" array {array[0]}x{array[1]} by {array[2]},{array[3]} and {array[4]},{array[5]}"
    return text


def region_of(layout, cell_name, index):
    region = db.Region()
    for shape in layout.cell(cell_name).shapes(index).each():
        if not shape.is_text():
            region.insert(shape.polygon)
    return region


def compare_gds(report, table, metal_numbers, before_path, after_path):
    say(f"reading GDS {before_path} ({elapsed()})")
    old_layout = read_gds(before_path)
    say(f"reading GDS {after_path} ({elapsed()})")
    new_layout = read_gds(after_path)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CompareError(f"the database units differ: {old_layout.dbu} um before, {new_layout.dbu} um after")

    # List the layers
    old_layers = compared_layers(old_layout, metal_numbers)
    new_layers = compared_layers(new_layout, metal_numbers)
    present = sorted(set(old_layers) | set(new_layers))
    left_out = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())
                       if info.layer in metal_numbers})
    say(f"collecting shapes on {len(present)} compared layers ({elapsed()})")
    old = Side(old_layout, old_layers, 'before')
    new = Side(new_layout, new_layers, 'after')
    report.add('gds layers compared (every layer outside the routing stack, in either layout):')
    for key in present:
        report.add(f"  {key[0]}/{key[1]} {layer_name(table, key)}: {old.counts[key]} shapes in cells before, "
                   f"{new.counts[key]} after")
    report.add('gds layers left out as metal (in either layout):')
    report.add('  ' + ' '.join(f"{key[0]}/{key[1]} {layer_name(table, key)}" for key in left_out))
    table_compared = sorted(key for key in table if key[0] not in metal_numbers)
    report.add(f"gds: the layer table names {len(table_compared)} compared layers, "
               f"listed at the end of this report")
    for name in ('Activ', 'GatPoly', 'Cont'):
        keys = [key for key in present if layer_name(table, key).split('.')[0] == name]
        if not any(old.counts[key] for key in keys) or not any(new.counts[key] for key in keys):
            raise CompareError(f"a layout has no {name} shapes, so the comparison would prove nothing")

    # Compare the top cells
    details = []
    old_tops = sorted(cell.name for cell in old_layout.top_cells())
    new_tops = sorted(cell.name for cell in new_layout.top_cells())
    if old_tops != new_tops:
        details.append(f"gds: top cells {' '.join(old_tops)} before, {' '.join(new_tops)} after")
    report.section('gds top cells', len(details), len(set(old_tops) | set(new_tops)), 'top cells', details, ' by name')

    # Compare the cells that hold a compared layer
    holding = old.holding | new.holding
    details = []
    old_names = set(old.names.values())
    new_names = set(new.names.values())
    redrawn = 0
    for name in sorted(holding):
        if name not in new_names:
            details.append(f"gds: cell {name} holds compared layers and is only before")
            continue
        if name not in old_names:
            details.append(f"gds: cell {name} holds compared layers and is only after")
            continue
        old_shapes = old.shapes.get(name, {})
        new_shapes = new.shapes.get(name, {})
        for key in sorted(set(old_shapes) | set(new_shapes)):
            old_keys = old_shapes.get(key, [])
            new_keys = new_shapes.get(key, [])
            if old_keys == new_keys:
                continue

            # Accept a shape drawn another way only where its mask is equal
            old_texts = [value for value in old_keys if value[0] == 'text']
            new_texts = [value for value in new_keys if value[0] == 'text']
            old_region = region_of(old_layout, name, old_layers[key]) if key in old_layers else db.Region()
            new_region = region_of(new_layout, name, new_layers[key]) if key in new_layers else db.Region()
            difference = old_region ^ new_region
            if old_texts == new_texts and difference.is_empty():
                redrawn += 1
                continue
            where = ''
            if not difference.is_empty():
                box = difference.bbox()
                where = (f", {difference.area() * old_layout.dbu ** 2:.4f} um2 differ within "
                         f"({box.left},{box.bottom};{box.right},{box.top})")
            if old_texts != new_texts:
                where += f", labels {len(old_texts)} before and {len(new_texts)} after"
            details.append(f"gds: cell {name} layer {key[0]}/{key[1]} {layer_name(table, key)}: "
                           f"{len(old_keys)} shapes before, {len(new_keys)} after{where}")
    report.section('gds shapes', len(details), len(holding), 'cells with compared layers', details, ' by their own shapes')
    if redrawn:
        report.add(f"gds: note {redrawn} cell layers are drawn with other shapes of an equal mask")

    # Compare the placements of those cells in every cell on both sides
    say(f"comparing placements ({elapsed()})")
    details = []
    differing = 0
    skipped = 0
    compared = 0
    for name in sorted(old_names & new_names):
        if name not in holding:
            continue
        old_instances, old_skipped = old.instances(name, holding)
        new_instances, _ = new.instances(name, holding)
        skipped += old_skipped
        compared += sum(old_instances.values())
        if old_instances == new_instances:
            continue
        differing += 1
        for key, count in sorted((old_instances - new_instances).items()):
            details.append(f"gds: cell {name}: instance {instance_text(key)} only before" + (f" ({count} times)" if count > 1 else ''))
        for key, count in sorted((new_instances - old_instances).items()):
            details.append(f"gds: cell {name}: instance {instance_text(key)} only after" + (f" ({count} times)" if count > 1 else ''))
    report.section('gds instances', differing, len(holding), 'cells with compared layers', details, ' by their placements')
    if details:
        report.add(f"gds instances: {len(details)} placements differ")
    report.add(f"gds: {compared} placements of cells with compared layers were checked, and {skipped} placements of "
               f"metal-only cells were left out, counted before")
    metal_only = sorted((old_names ^ new_names) - holding)
    report.add(f"gds: {len(metal_only)} metal-only cells are in one layout alone"
               + (f" (first {' '.join(metal_only[:SHOWN])})" if metal_only else ''))
    return table_compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before-def', required=True)
    parser.add_argument('--after-def', required=True)
    parser.add_argument('--before-gds', required=True)
    parser.add_argument('--after-gds', required=True)
    parser.add_argument('--before-bank-gds', required=True)
    parser.add_argument('--after-bank-gds', required=True)
    parser.add_argument('--layers', help="the kit's KLayout layer properties file, by default the one under $PDK_ROOT")
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    report = Report()
    layers = arguments.layers
    if not layers and os.environ.get('PDK_ROOT'):
        layers = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp')
    inputs = [('before DEF', arguments.before_def), ('after DEF', arguments.after_def),
              ('before GDS', arguments.before_gds), ('after GDS', arguments.after_gds),
              ('before bank GDS', arguments.before_bank_gds), ('after bank GDS', arguments.after_bank_gds),
              ('layer table', layers)]
    status = 1
    table_compared = []
    try:
        # Check the inputs
        for label, path in inputs:
            if not path:
                raise CompareError(f"no {label} given, and PDK_ROOT is not set")
            if not os.path.isfile(path):
                raise CompareError(f"the {label} {path} is missing")
            if not os.access(path, os.R_OK):
                raise CompareError(f"the {label} {path} can't be read")
        for label, first, second in (('DEF', arguments.before_def, arguments.after_def),
                                     ('GDS', arguments.before_gds, arguments.after_gds),
                                     ('bank GDS', arguments.before_bank_gds, arguments.after_bank_gds)):
            if os.path.samefile(first, second):
                raise CompareError(f"the before and after {label} are one file ({first}), which proves nothing")
        stamps = {path: stamp(path) for _, path in inputs}
        say(f"hashing the inputs ({elapsed()})")
        for label, path in inputs:
            report.add(f"input {label}: {path} ({stamps[path][0]} bytes, sha256 {sha256(path)})")

        table, metal_numbers = read_layer_table(layers)
        say(f"layer table: {len(table)} entries, routing stack on layer numbers "
            f"{' '.join(str(number) for number in sorted(metal_numbers))}")

        # Compare the DEF placements, the GDS below Metal1 and the bank
        compare_defs(report, arguments.before_def, arguments.after_def)
        table_compared = compare_gds(report, table, metal_numbers, arguments.before_gds, arguments.after_gds)
        old_hash = sha256(arguments.before_bank_gds)
        new_hash = sha256(arguments.after_bank_gds)
        details = [] if old_hash == new_hash else [f"bank: sha256 {old_hash} before, {new_hash} after"]
        report.section('bank gds', len(details), 1, 'file', details, ' byte for byte')

        # Refuse inputs that another run replaced while they were read
        for label, path in inputs:
            if stamp(path) != stamps[path]:
                raise CompareError(f"the {label} {path} changed while it was read")
        status = 1 if report.failed else 0
        verdict = (f"FAIL {len(report.failed)} of {report.sections} comparisons differ ({', '.join(report.failed)})" if report.failed
                   else "PASS the placements, rows, die area and every layer outside the routing stack are equal, "
                        "and the bank GDS is equal byte for byte")
    except CompareError as error:
        verdict = f"FAIL {error}"
    except (OSError, UnicodeDecodeError, RuntimeError) as error:
        verdict = f"FAIL the comparison stopped: {error}"

    report.add(f"time: {elapsed()}")
    if table_compared:
        report.add('layer table entries compared:', show=False)
        for key in table_compared:
            report.add(f"  {key[0]}/{key[1]} {table[key]}", show=False)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, 'w') as handle:
            handle.write('\n'.join(report.lines + [verdict]) + '\n')
    except OSError as error:
        say(f"FAIL the report {arguments.report} can't be written: {error}")
        return 1
    say(verdict)
    return status


if __name__ == '__main__':
    sys.exit(main())
