#!/usr/bin/env python3
"""Pin order of fde_top from its final DEF"""

import argparse
import re
import sys
import textwrap

SIDES = {
    "west": re.compile(r"^(clk|rst_n|adc_valid|adc_[iq]\[\d+\])$"),
    "east": re.compile(r"^(cor_valid|cor_[iq]\[\d+\])$"),
    "north": re.compile(r"^(ring_\w+|scan_\w+|test_mode)(\[\d+\])?$"),
}

NORTH_GROUPS = [
    ("ring controls", r"^(ring_clk|ring_rst_n|ring_shift|ring_update)$"),
    ("ring data in", r"^ring_in\["),
    ("ring data out", r"^ring_out\["),
    ("test controls", r"^(scan_clk|scan_en|test_mode)$"),
    ("scan chain inputs", r"^scan_in\["),
    ("scan chain outputs", r"^scan_out\["),
]


def signal(name):
    fixed = {
        "clk": "core clock, 153.45 MHz",
        "rst_n": "core reset, active low",
        "adc_valid": "sample valid, one cycle in two",
        "cor_valid": "output sample valid, one cycle in two",
    }
    if name in fixed:
        return fixed[name]
    match = re.match(r"^(adc|cor)_([iq])\[(\d+)\]$", name)
    if not match:
        return ""
    stream = "ADC" if match.group(1) == "adc" else "output"
    bit = int(match.group(3))
    note = " (sign)" if bit == 11 else " (LSB)" if bit == 0 else ""
    return f"{stream} {match.group(2).upper()} bit {bit}{note}"


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"pin order: {path} has no units, die area or pin section")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale

    pins = []
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not place:
            sys.exit(f"pin order: pin {head.group(1)} has {len(layers)} shapes or no placement")
        layer, x0, y0, x1, y1 = layers[0]
        if place.group(3) not in ("N", "S", "FN", "FS"):
            sys.exit(f"pin order: pin {head.group(1)} has orientation {place.group(3)}")
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        size_x = (int(x1) - int(x0)) / scale
        size_y = (int(y1) - int(y0)) / scale
        pins.append({"name": head.group(1), "layer": layer, "x": x, "y": y, "size": (size_x, size_y)})
    return width, height, pins


def side_of(pin, width, height):
    x, y = pin["x"], pin["y"]
    half_x, half_y = pin["size"][0] / 2, pin["size"][1] / 2
    if abs(x - half_x) < 1e-3:
        return "west"
    if abs(x + half_x - width) < 1e-3:
        return "east"
    if abs(y + half_y - height) < 1e-3:
        return "north"
    if abs(y - half_y) < 1e-3:
        return "south"
    return "inside"


def table(rows, header, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_pins(arguments.def_file)
    print(f"pin order: {len(pins)} signal pins in {arguments.def_file}")

    # Sort the pins by edge and check each against its side
    edges = {"west": [], "east": [], "north": []}
    for pin in pins:
        expected = [side for side, pattern in SIDES.items() if pattern.match(pin["name"])]
        found = side_of(pin, width, height)
        if len(expected) != 1:
            sys.exit(f"pin order: pin {pin['name']} belongs to no edge")
        if found != expected[0]:
            sys.exit(f"pin order: pin {pin['name']} is on the {found} edge, not the {expected[0]}")
        edges[found].append(pin)
    for side in ("west", "east"):
        edges[side].sort(key=lambda pin: pin["y"])
    edges["north"].sort(key=lambda pin: pin["x"])

    # Every pin of a side has one shape and one layer, which the text states once
    shapes = {}
    for side, members in edges.items():
        found = {(pin["layer"], pin["size"]) for pin in members}
        if side != "north" and len(found) != 1:
            sys.exit(f"pin order: the {side} pins differ in layer or shape: {sorted(found)}")
        shapes[side] = found
        print(f"pin order: {len(members)} pins on the {side} edge")
    west_layer, (west_depth, west_width) = next(iter(shapes["west"]))
    pitches = {}
    for side, key in (("west", "y"), ("east", "y"), ("north", "x")):
        steps = {round(b[key] - a[key], 3) for a, b in zip(edges[side], edges[side][1:])}
        if len(steps) != 1:
            sys.exit(f"pin order: the {side} pins stand at uneven steps {sorted(steps)}")
        pitches[side] = steps.pop()

    # Say how the buses are ordered only where the layout shows it
    def bus_order(side, prefix, first):
        names = [pin["name"] for pin in edges[side]]
        expected = first + [f"{prefix}_{part}[{bit}]" for part in "iq" for bit in range(12)]
        return names == expected
    ordered = bus_order("west", "adc", ["clk", "rst_n", "adc_valid"]) and bus_order("east", "cor", ["cor_valid"])
    order_text = ""
    if ordered:
        order_text = ("Each bus runs from its LSB upwards, south to north, and the Q bus "
                      "follows the I bus on both edges.")
    north_layers = [pin["layer"] for pin in edges["north"]]
    alternating = all(a != b for a, b in zip(north_layers, north_layers[1:])) and len(set(north_layers)) == 2
    north_text = ""
    if alternating:
        north_text = (f"They alternate between {' and '.join(sorted(set(north_layers)))}, so that "
                      f"neighbours on one layer are {2 * pitches['north']:.2f} um apart.")

    rows = {}
    for side in ("west", "east"):
        rows[side] = [[f"{pin['y']:.2f}", f"``{pin['name']}``", pin["layer"], signal(pin["name"])] for pin in edges[side]]

    groups = []
    for label, pattern in NORTH_GROUPS:
        members = [pin for pin in edges["north"] if re.match(pattern, pin["name"])]
        if not members:
            sys.exit(f"pin order: no north pin for {label}")
        names = ", ".join(f"``{pin['name']}``" for pin in members)
        layers = "/".join(sorted({pin["layer"] for pin in members}))
        groups.append([label, names, layers, f"{members[0]['x']:.2f}", f"{members[-1]['x']:.2f}"])
    north_from = edges["north"][0]["x"]
    north_to = edges["north"][-1]["x"]

    north_middle = (north_from + north_to) / 2
    north_place = "above the channel between ``u_bank0`` and ``u_bank1``"
    if abs(north_middle - width / 2) < 2 * pitches["north"]:
        north_place = "centred on the north edge, " + north_place

    def paragraph(text):
        return textwrap.fill(" ".join(text.split()), 78)

    parts = [
        f".. Generated by flow/lib/pin_order.py from the final DEF of fde_top of run {arguments.run}.\n"
        "   Write it again with make pin-order, and do not edit it by hand.",
        "Pin order\n=========",
        paragraph(f"""``fde_top`` is {width:,.2f} um wide and {height:,.2f} um high. The front end
            abuts it on the west edge, which carries the core clock, the core reset and the ADC
            samples, and the correlator bank abuts it on the east edge, which carries the excised
            samples. This page gives every signal pin of those two edges, and the ring and scan
            pins of the north edge, as they stand in the final layout that run {arguments.run} read."""),
        paragraph("""A position is the centre of the pin in um, measured along its edge from the
            south-west corner of the die. For a west or east pin it is the height above the south
            edge, and for a north pin the distance from the west edge. The timing of every port is
            given in :doc:`integration`."""),
        paragraph(f"""Every west and east pin is a {west_layer} rectangle {west_width:.2f} um along
            the edge and {west_depth:.2f} um deep, flush with the die edge. The west pins are
            {pitches["west"]:.2f} um apart and the east pins {pitches["east"]:.2f} um apart.
            {order_text}"""),
        "West edge\n---------",
        table(rows["west"], ["Position (um)", "Pin", "Layer", "Signal"], [16, 20, 12, 52]),
        "East edge\n---------",
        table(rows["east"], ["Position (um)", "Pin", "Layer", "Signal"], [16, 20, 12, 52]),
        "North edge\n----------",
        paragraph(f"""The ring and scan pins stand on a {pitches["north"]:.2f} um pitch between
            {north_from:.2f} um and {north_to:.2f} um from the west edge, {north_place}.
            {north_text}"""),
        table(groups, ["Group", "Pins, west to east", "Layers", "First (um)", "Last (um)"], [18, 46, 14, 11, 11]),
        paragraph("""The supply pins ``VDD`` and ``VSS`` are the TopMetal2 straps of the grid,
            which run from the west edge to the east edge. The chip's grid joins them at their
            ends (see :doc:`integration`)."""),
    ]
    text = "\n\n".join(part.rstrip("\n") for part in parts) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"pin order: wrote {arguments.output}")


if __name__ == "__main__":
    main()
