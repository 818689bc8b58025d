# Metal fill of a level's stream

import argparse
import fnmatch
import sys
import time
import tomllib

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640, "TopMetal2": 2000}
# DEF orientations as a rotation in quarter turns after an optional mirror about the x axis
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def say(text):
    print(f"fill: {text}", flush=True)


def statements(lines):
    """DEF statements of one section, each a list of tokens up to its semicolon"""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        raise RuntimeError("DEF section ends inside a statement")


def section(path, name):
    """Lines of a named DEF section"""
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(name + " "):
                inside = True
                found = True
                continue
            if inside and line.startswith("END " + name):
                return
            if inside:
                yield line
    if not found:
        raise RuntimeError(f"{path} has no {name} section")


def route_boxes(tokens, special):
    """Boxes of the wires, vias and patches of one net, by layer name"""
    boxes = []
    index = 0
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            width = WIDTHS.get(layer, 0)
            if special:
                width = int(tokens[index])
                index += 1
            previous = None
            continue
        if layer is None or layer not in LAYERS:
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            half = max(width // 2, 100)
            if previous is not None:
                box = db.Box(min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
                boxes.append((layer, box.enlarged(half, half)))
            else:
                boxes.append((layer, db.Box(x - half, y - half, x + half, y + half)))
            previous = (x, y)
            index = close + 1
            continue
        if token == "RECT" and previous is not None:
            values = [int(value) for value in tokens[index + 2:index + 6]]
            boxes.append((layer, db.Box(previous[0] + values[0], previous[1] + values[1],
                                        previous[0] + values[2], previous[1] + values[3])))
            index += 7
            continue
        if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
            continue
        if token in ("TAPER", "+", ";", "-"):
            index += 1
            continue
        if previous is not None and (token.lower().startswith("via") or token.startswith("TopVia")):
            # Put a via's pads on the layers on both sides of its cut.
            position = ORDER.index(layer)
            pad = db.Box(previous[0] - 300, previous[1] - 300, previous[0] + 300, previous[1] + 300)
            for neighbour in ORDER[max(position - 1, 0):position + 2]:
                boxes.append((neighbour, pad))
        index += 1
    return boxes


def net_routes(def_path, critical):
    """Wires of every clock net and of every named critical net"""
    clocks = {name: [] for name in LAYERS}
    listed = {name: [] for name in LAYERS}
    counts = [0, 0]
    for tokens in statements(section(def_path, "NETS")):
        use = [i for i, token in enumerate(tokens) if token == "USE"]
        if any(tokens[i + 1] == "CLOCK" for i in use):
            target = clocks
            counts[0] += 1
        elif tokens[1].replace("\\", "") in critical:
            target = listed
            counts[1] += 1
        else:
            continue
        for layer, box in route_boxes(tokens, False):
            target[layer].append(box)
    return clocks, listed, counts


def critical_nets(report_path):
    """Net names of a timing report's paths"""
    names = set()
    with open(report_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[-1] == "(net)":
                names.add(fields[-2].replace("\\", ""))
    return names


def parent_supply(def_path, cell_name, cell_box):
    """Supply wires of the parent level over each instance of this level, in this level's frame"""
    placements = []
    for tokens in statements(section(def_path, "COMPONENTS")):
        if len(tokens) > 2 and tokens[0] == "-" and tokens[2] == cell_name:
            at = tokens.index("(")
            x, y = int(tokens[at + 1]), int(tokens[at + 2])
            rotation, mirror = ORIENTATIONS[tokens[at + 4]]
            turned = db.Trans(rotation, mirror, 0, 0)
            placed = turned * cell_box
            placements.append(db.Trans(x - placed.left, y - placed.bottom) * turned)
    if not placements:
        raise RuntimeError(f"{def_path} places no {cell_name}")
    wires = {name: db.Region() for name in LAYERS}
    for tokens in statements(section(def_path, "SPECIALNETS")):
        for layer, box in route_boxes(tokens, True):
            for placement in placements:
                local = placement.inverted() * box
                if local.overlaps(cell_box):
                    wires[layer].insert(local & cell_box)
    return wires, len(placements)


def macro_cells(layout, top, patterns):
    """Macros placed in the top cell"""
    placed = {instance.cell_index for instance in top.each_inst()}
    return [layout.cell(index) for index in sorted(placed)
            if any(fnmatch.fnmatch(layout.cell(index).name, pattern) for pattern in patterns)]


def layer_shapes(layout, top, number, skip_datatype, macros):
    """Every shape of one layer number outside the macros"""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == skip_datatype:
            continue
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells([cell.cell_index() for cell in macros])
        region += db.Region(iterator)
    return region


def slots(area, piece, slot, origin, across):
    """Lines of a slot grid, upright or across, that cut the fill into pieces"""
    pitch = piece + slot
    lines = db.Region()
    if across:
        y = origin.y + ((area.bottom - origin.y) // pitch) * pitch + piece
        while y < area.top:
            lines.insert(db.Box(area.left, y, area.right, y + slot))
            y += pitch
    else:
        x = origin.x + ((area.left - origin.x) // pitch) * pitch + piece
        while x < area.right:
            lines.insert(db.Box(x, area.bottom, x + slot, area.top))
            x += pitch
    return lines


def rectangles(pieces, min_width):
    """The largest upright rectangle of each piece that meets the minimum width"""
    result = db.Region()
    turn = db.Trans(1, False, 0, 0)
    for polygon in pieces.each():
        if polygon.is_box():
            candidates = [polygon.bbox()]
        else:
            candidates = [part.bbox() for part in polygon.decompose_trapezoids()]
            turned = polygon.transformed(turn)
            candidates += [turn.inverted() * part.bbox() for part in turned.decompose_trapezoids()]
        candidates = [box for box in candidates if min(box.width(), box.height()) >= min_width]
        if candidates:
            result.insert(max(candidates, key=lambda box: box.area()))
    return result


def spaced(fill, space):
    """Keep the larger rectangle of every group closer than the fill spacing"""
    # Rectangles that touch at a corner merge into one shape with a neck of
    # no width, which no space check reports, so each rectangle is grown by
    # just under half the spacing and every group that then meets is thinned.
    grow = space // 2 - 1
    single = fill.dup()
    single.merged_semantics = False
    groups = single.sized(grow).merged()
    crowded = single.interacting(groups.interacting(single, 2))
    if crowded.is_empty():
        return fill
    kept = []
    for polygon in sorted(crowded.each(), key=lambda item: -item.area()):
        box = polygon.bbox()
        near = box.enlarged(2 * grow, 2 * grow)
        if not any(near.overlaps(other) or near.touches(other) for other in kept):
            kept.append(box)
    result = single - crowded
    for box in kept:
        result.insert(box)
    return result.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF, for its clock nets")
    parser.add_argument("--parent-def", help="the parent level's DEF, whose supply wires cross this level")
    parser.add_argument("--critical", help="a timing report whose nets get the critical keep-out")
    parser.add_argument("--boxes", help="also write every fill rectangle here, for extraction")
    arguments = parser.parse_args()
    started = time.time()

    # Read the settings and the stream
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    layout = db.Layout()
    layout.read(arguments.input)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise RuntimeError(f"{arguments.input} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    units = lambda value: int(round(value / dbu))
    chip = top.bbox()
    say(f"read {arguments.input}, cell {top.name}, {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um")
    datatype = config["fill"]["datatype"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == datatype and not top.shapes(index).is_empty():
            raise RuntimeError(f"{arguments.input} already holds fill on {info} in {top.name}")

    # Find the macros and the layers that each one draws on
    macros = macro_cells(layout, top, config["fill"]["macros"])
    macro_area = {name: db.Region() for name in LAYERS}
    for cell in macros:
        drawn = [name for name, number in LAYERS.items()
                 if any(layout.get_info(index).layer == number and not cell.bbox_per_layer(index).empty()
                        for index in layout.layer_indexes())]
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                for name in drawn:
                    macro_area[name].insert(instance.bbox())
        say(f"macro {cell.name} draws on {' '.join(drawn)}")

    # Outline the standard cells with pins, whose coupling to the fill on the
    # lowest layer no extraction sees
    cell_area = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in config["fill"]["cells"]) \
                and not any(fnmatch.fnmatch(name, pattern) for pattern in config["fill"]["pinless_cells"]):
            cell_area.insert(instance.bbox())
    cell_area.merge()
    say(f"standard cells with pins cover {cell_area.area() / chip.area() * 100:.1f}% of the die")

    # Read the clock wires of this level and the supply wires of its parent
    critical = critical_nets(arguments.critical) if arguments.critical else set()
    clocks, listed, counts = net_routes(arguments.def_file, critical)
    say(f"{counts[0]} clock nets and {counts[1]} of {len(critical)} critical nets in {arguments.def_file}")
    if counts[1] < len(critical):
        raise RuntimeError(f"{len(critical) - counts[1]} critical nets are missing from {arguments.def_file}")
    parent = {name: db.Region() for name in LAYERS}
    if arguments.parent_def:
        parent, placed = parent_supply(arguments.parent_def, top.name, chip)
        say(f"supply wires of {arguments.parent_def} over {placed} instances of {top.name}")

    # Fill each layer in turn
    boxes = open(arguments.boxes, "w") if arguments.boxes else None
    keepout = config["keepout"]
    inner = chip.enlarged(-units(config["fill"]["edge_margin"]), -units(config["fill"]["edge_margin"]))
    origin = inner.p1
    for entry in config["layer"]:
        name = entry["name"]
        number = LAYERS[name]
        layer_started = time.time()
        thick = name.startswith("TopMetal")
        distance = entry.get("signal", keepout["top_metal"] if thick else keepout["signal"])
        clock_distance = max(distance, entry.get("clock", keepout["clock"]))

        # Build what the fill must keep away from
        drawn = layer_shapes(layout, top, number, datatype, macros)
        blocked = drawn.sized(units(distance))
        blocked += db.Region(clocks[name]).sized(units(clock_distance))
        blocked += db.Region(listed[name]).sized(units(max(distance, entry.get("critical", keepout["critical"]))))
        position = ORDER.index(name)
        for neighbour in ORDER[max(position - 1, 0):position + 2]:
            if neighbour != name:
                blocked += db.Region(clocks[neighbour]).sized(units(keepout["clock_adjacent"]))
                blocked += db.Region(listed[neighbour]).sized(units(keepout["critical_adjacent"]))
        if "adjacent" in entry:
            for neighbour in ORDER[max(position - 1, 0):position + 2]:
                if neighbour != name:
                    wires = layer_shapes(layout, top, LAYERS[neighbour], datatype, macros)
                    blocked += wires.sized(units(entry["adjacent"]))
        # A block's own top-metal wires can end at its outline, so the thick
        # layers keep their own distance from the outline too
        blocked += macro_area[name].sized(units(keepout["top_metal"] if thick else keepout["signal"]))
        if entry.get("off_cells", False):
            blocked += cell_area.sized(units(keepout["signal"]))
        blocked += parent[name].sized(units(max(distance, keepout["top_metal"])))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer == number and info.datatype == 23) or (info.layer == 160 and info.datatype == 0):
                blocked += db.Region(top.begin_shapes_rec(index))
        free = db.Region(inner) - blocked

        # Cut the free area into pieces
        half = units(entry["min_width"]) // 2
        usable = free.sized(-half).sized(half)
        piece = units(entry["piece"])
        slot = units(entry["slot"])
        pieces = usable - slots(usable.bbox(), piece, slot, origin, False)
        tall = pieces.with_bbox_height(piece + 1, None, False)
        if not tall.is_empty():
            pieces = (pieces - tall) + (tall - slots(tall.bbox(), piece, slot, origin, True))

        # Draw the largest rectangle of each piece
        # Opening the free area can leave two pieces closer than a slot, or
        # a neck narrower than the minimum width, so every piece becomes one
        # rectangle and the rectangles are checked against both rules.
        # Where a piece is not a rectangle, what is left of it takes further
        # rectangles a slot away.
        fill = db.Region()
        for _ in range(3):
            fill += rectangles(pieces, units(entry["min_width"]))
            pieces = (pieces - fill.sized(slot)).sized(-half).sized(half)
        fill = spaced(fill, slot)

        # Hold the fill to its own width and spacing
        narrow = fill.width_check(units(entry["min_width"])).count()
        close = fill.space_check(slot).count()
        if narrow or close:
            raise RuntimeError(f"{name} fill has {narrow} places under its width and {close} under its spacing")
        target = layout.layer(number, datatype)
        if boxes:
            for polygon in fill.each():
                for part in polygon.decompose_trapezoids():
                    box = part.bbox()
                    boxes.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
        top.shapes(target).insert(fill)
        say(f"{name:9s} {fill.count():8d} pieces, {fill.area() * dbu * dbu / (chip.area() * dbu * dbu) * 100:5.2f}% of the die "
            f"({time.time() - layer_started:.0f} s)")

    # Write the filled stream
    if boxes:
        boxes.close()
        say(f"wrote {arguments.boxes}")
    # Leave the dates out, so that the same input gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    say(f"wrote {arguments.output} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, KeyError, ValueError, OSError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
