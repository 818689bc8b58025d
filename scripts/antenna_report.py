#!/usr/bin/env python3
"""Read the strict antenna deck's report and name the gates over the limit"""

# The deck (scripts/antenna_deck.py) writes one item per gate and rule that
# breaks it, with the gate's polygon and the ratios of its net layer by
# layer. This script groups the items by gate, gives the cumulative ratio at
# the first layer that breaks the rule and the highest one, and names the
# instance that holds the gate from the level's DEF where the item lies in a
# level's own cell. It fails on any gate over the limit, and on a report it
# cannot read: a missing file, a category list without the rules, an item of
# an unknown rule or without its ratio.
# With --expect, it reads a one-gate test layout and passes only when the
# first rule broken is the one given, or when nothing is broken for "none".
# Usage: antenna_report.py --report X.lyrdb --level NAME [--def CELL=DEF]...
#        [--lef LEF]... [--summary OUT] [--expect RULE|none]

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
METAL_SUMS = ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
VIA_SUMS = ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2")

# Rule -> (order of the step, value that holds its ratio)
RATIO_RULES = {}
for index, (metal, value) in enumerate(zip(METALS, METAL_SUMS)):
    RATIO_RULES[f"Ant.b_{metal}"] = (index, value)
    RATIO_RULES[f"Ant.e_{metal}"] = (index, value)
for index, (via, value) in enumerate(zip(VIAS, VIA_SUMS)):
    RATIO_RULES[f"Ant.d_{via}"] = (100 + index, value)
    RATIO_RULES[f"Ant.f_{via}"] = (100 + index, value)
PLAIN_RULES = {"Ant.a": -2, "Ant.c": -1, "Ant.g": 200, "Ant.h": 201, "Ant.i": 202}
# Reports of the gates at half a limit or more, which break no rule
NEAR_RULES = {}
for metal, value in zip(METALS, METAL_SUMS):
    NEAR_RULES[f"Near.b_{metal}"] = value
for via, value in zip(VIAS, VIA_SUMS):
    NEAR_RULES[f"Near.d_{via}"] = value
LIMITS = {"Ant.a": 200, "Ant.b": 200, "Ant.c": 20, "Ant.d": 20}


class ReportError(Exception):
    pass


def read_report(path):
    """Categories listed and items as (rule, cell, polygon, values)"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    missing = [rule for rule in list(RATIO_RULES) + list(PLAIN_RULES) + list(NEAR_RULES) if rule not in categories]
    if missing:
        raise ReportError(f"{path} lists no category {', '.join(missing[:4])}: the deck did not run to its end")
    items = []
    items_node = root.find("items")
    if items_node is None:
        raise ReportError(f"{path} has no item list")
    for item in items_node.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RATIO_RULES and rule not in PLAIN_RULES and rule not in NEAR_RULES:
            raise ReportError(f"{path}: item of unknown rule '{rule}'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text
            else:
                raise ReportError(f"{path}: unparsed value '{text}' of a {rule} item")
        if polygon is None:
            raise ReportError(f"{path}: a {rule} item without its polygon")
        if rule in RATIO_RULES and RATIO_RULES[rule][1] not in values:
            raise ReportError(f"{path}: a {rule} item without its ratio {RATIO_RULES[rule][1]}")
        if rule in NEAR_RULES and NEAR_RULES[rule] not in values:
            raise ReportError(f"{path}: a {rule} item without its ratio {NEAR_RULES[rule]}")
        items.append((rule, cell, polygon, values))
    return items


def polygon_centre(text):
    if text.startswith("box: "):
        numbers = [float(value) for value in re.findall(r"-?[0-9.]+", text[5:])]
        return (numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2
    points = [tuple(float(value) for value in pair.split(",")) for pair in text[len("polygon: "):].strip("()").split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_lefs(paths):
    """Master -> (width, height, input pins)"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        direction = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, set()]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        masters[name][2].add(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Placement:
    """Components of a DEF, found by a point, and their input nets"""

    BUCKET = 50.0

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.boxes = collections.defaultdict(list)
        self.components = {}
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise ReportError(f"{path} has no UNITS line")
        scale = float(units.group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ReportError(f"{path} has no COMPONENTS section")
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)[^;]*;")
        for match in pattern.finditer(section.group(1)):
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master not in masters:
                raise ReportError(f"{path}: component {name} of master {master}, which no LEF given holds")
            width, height, _ = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(x) / scale
            y0 = int(y) / scale
            box = (x0, y0, x0 + width, y0 + height, name, master)
            self.components[name] = master
            for bx in range(int(x0 // self.BUCKET), int((x0 + width) // self.BUCKET) + 1):
                for by in range(int(y0 // self.BUCKET), int((y0 + height) // self.BUCKET) + 1):
                    self.boxes[(bx, by)].append(box)
        self.nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not self.nets_text:
            raise ReportError(f"{path} has no NETS section")
        self.nets_text = self.nets_text.group(1)
        self.input_nets = None

    def find(self, x, y):
        found = []
        for box in self.boxes.get((int(x // self.BUCKET), int(y // self.BUCKET)), []):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(box)
        if not found:
            return None
        found.sort(key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        return found[0][4], found[0][5]

    def inputs(self, names):
        """Instance -> {input pin: net} for the instances named"""
        wanted = set(names)
        result = collections.defaultdict(dict)
        for statement in self.nets_text.split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            net = match.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                inst = inst.replace("\\", "")
                if inst in wanted and pin in self.masters[self.components[inst]][2]:
                    result[inst][pin] = net
        return result


def gates_of(items):
    """Gate -> rules broken, in step order, with their ratios; and gate ->
    highest metal and via ratio of the gates at half a limit or more"""
    gates = collections.defaultdict(list)
    near = collections.defaultdict(lambda: [0.0, 0.0])
    for rule, cell, polygon, values in items:
        if rule in NEAR_RULES:
            slot = 0 if rule.startswith("Near.b") else 1
            near[(cell, polygon)][slot] = max(near[(cell, polygon)][slot], values[NEAR_RULES[rule]])
        elif rule in RATIO_RULES:
            order, value = RATIO_RULES[rule]
            gates[(cell, polygon)].append((order, rule, values[value], values))
        else:
            gates[(cell, polygon)].append((PLAIN_RULES[rule], rule, None, values))
    for key in gates:
        gates[key].sort(key=lambda entry: entry[0])
    return gates, near


def highest(broken):
    ratios = [entry[2] for entry in broken if entry[2] is not None]
    return max(ratios) if ratios else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="CELL=DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--summary")
    parser.add_argument("--expect")
    parser.add_argument("--list", type=int, default=40)
    args = parser.parse_args()

    try:
        items = read_report(args.report)
        gates, near = gates_of(items)
        lines = []
        if args.expect is not None:
            first = sorted({broken[0][1] for broken in gates.values()})
            found = first[0] if len(first) == 1 else ("none" if not first else ",".join(first))
            status = "PASS" if found == args.expect else "FAIL"
            lines.append(f"antenna-case: {args.level}: {status}, first rule broken {found}, expected {args.expect}")
        else:
            masters = read_lefs(args.lef)
            placements = {}
            for entry in args.defs:
                cell, path = entry.split("=", 1)
                placements[cell] = Placement(path, masters)
            def name_of(cell, x, y):
                return placements[cell].find(x, y) if cell in placements else None

            rows = []
            for (cell, polygon), broken in gates.items():
                x, y = polygon_centre(polygon)
                rows.append((highest(broken) or 0.0, cell, x, y, name_of(cell, x, y), broken))
            rows.sort(key=lambda row: (-row[0], row[1], row[2], row[3]))
            closest = []
            for (cell, polygon), (metal, via) in near.items():
                x, y = polygon_centre(polygon)
                closest.append((metal, via, cell, x, y))
            closest.sort(key=lambda row: (-row[0], -row[1], row[2], row[3]))
            # One line for each instance, at its highest gate
            named = []
            seen = set()
            for row in closest:
                where = name_of(row[2], row[3], row[4])
                key = (row[2], where[0] if where else (row[3], row[4]))
                if key in seen:
                    continue
                seen.add(key)
                named.append(row + (where,))
                if len(named) == 10:
                    break
            closest = named
            inputs = {}
            for cell, placement in placements.items():
                names = [row[4][0] for row in rows[:args.list] if row[1] == cell and row[4]]
                names += [row[5][0] for row in closest if row[2] == cell and row[5]]
                inputs[cell] = placement.inputs(names) if names else {}

            def describe(cell, where):
                if not where:
                    return "no instance found"
                pins = inputs[cell].get(where[0], {})
                # A block's inputs are too many to list
                nets = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) if len(pins) <= 8 else ""
                return f"{where[0]} ({where[1]}{', ' + nets if nets else ''})"

            counts = collections.Counter(broken[0][1].split("_")[0] for broken in gates.values())
            status = "PASS" if not gates else "FAIL"
            limits = ", ".join(f"{rule} {limit}" for rule, limit in LIMITS.items())
            metal_top = max((row[0] for row in near.values()), default=0.0)
            via_top = max((row[1] for row in near.values()), default=0.0)
            lines.append(f"antenna: {args.level}: {status}, {len(gates)} gates over the limit ({limits}), "
                         f"by first rule: {dict(sorted(counts.items())) or 'none'}")
            lines.append(f"antenna: {args.level}: {len(near)} gates at half a limit or more; highest cumulative "
                         f"metal ratio {metal_top:.1f}, via ratio {via_top:.2f}")
            for ratio, cell, x, y, where, broken in rows[:args.list]:
                first = broken[0]
                first_text = first[1] if first[2] is None else f"{first[1]} {first[2]:.1f}"
                top_text = "" if first[2] is None else f", highest {ratio:.1f}"
                lines.append(f"  over: {cell} ({x:.3f}, {y:.3f}) {describe(cell, where)}: {first_text}{top_text}")
            if len(rows) > args.list:
                lines.append(f"  and {len(rows) - args.list} more gates over the limit")
            for metal, via, cell, x, y, where in closest:
                lines.append(f"  highest: {cell} ({x:.3f}, {y:.3f}) {describe(cell, where)}: "
                             f"metal {metal:.1f}, via {via:.2f}")
    except ReportError as error:
        print(f"antenna: {args.level}: ERROR, {error}")
        return 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
