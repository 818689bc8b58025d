#!/usr/bin/env python3
# Outline derivation

import argparse
import hashlib
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

COLUMN = 0.48
ROW = 3.78
ASPECT = 1.4
ASPECT_LOW = 1.39
ASPECT_HIGH = 1.41
CHANNEL_LIMIT = 40.0
DIE_LIMIT = 7.0e6
MAX_DIE_ROWS = 5000

TWO_PORT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ONE_PORT = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BLOCKS = {
    "fde_bank": {TWO_PORT: 4, ONE_PORT: 1},
    "fde_top": {TWO_PORT: 10, "fde_bank": 4},
}
BANK_INPUTS = ("core_margin_x", "core_margin_y", "macro_halo", "macro_side_halo", "utilization_target")
TOP_INPUTS = ("core_margin_x", "core_margin_y", "macro_halo", "macro_side_halo", "bank_halo", "utilization_target")


class OutlineError(Exception):
    pass


def say(text):
    print("outline: " + text, flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise OutlineError("%s %s is missing" % (what, path))
    with open(path) as handle:
        return handle.read()


def whole(value, pitch, name):
    count = round(value / pitch)
    if abs(count * pitch - value) > 1e-6:
        raise OutlineError("%s %.4f is not a whole number of %.2f um steps" % (name, value, pitch))
    return count


def rows_for(height):
    return math.ceil(height / ROW - 1e-9)


# Kit data

def liberty_areas(path, names):
    areas = {}
    cell = None
    for line in read_text(path, "Liberty").splitlines():
        match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"^\s*area\s*:\s*([0-9.]+)\s*;", line)
        if match and cell in names and cell not in areas:
            areas[cell] = float(match.group(1))
    missing = sorted(set(names) - set(areas))
    if missing:
        raise OutlineError("no area for %s in %s" % (" ".join(missing), path))
    return areas


def macro_size(path, name):
    text = read_text(path, "LEF")
    match = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;" % re.escape(name), text, re.M | re.S)
    if not match:
        raise OutlineError("no SIZE of %s in %s" % (name, path))
    return float(match.group(1)), float(match.group(2))


def scan_twins(path):
    text = read_text(path, "scan library")
    match = re.search(r"set ::scan_twins \{(.*?)\}", text, re.S)
    words = match.group(1).split() if match else []
    if not words or len(words) % 2:
        raise OutlineError("no scan twin list in %s" % path)
    return dict(zip(words[0::2], words[1::2]))


# Synthesis reports

def read_plain(folder, twins):
    """Flops that the floorplan of this netlist left plain, by cell"""
    path = os.path.join(folder, "reports", "scan_plain.rpt")
    record = {}
    plain = {}
    for number, line in enumerate(read_text(path, "plain flop record").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("netlist", "swapped") and len(words) == 2 and words[0] not in record:
            record[words[0]] = words[1]
        elif words[0] == "plain" and len(words) == 3 and words[1] in twins and words[1] not in plain and words[2].isdigit():
            plain[words[1]] = int(words[2])
        else:
            raise OutlineError("%s line %d not understood: %s" % (path, number, line))
    if "netlist" not in record or not record.get("swapped", "").isdigit():
        raise OutlineError("%s has no netlist checksum or swapped count" % path)

    # The record must belong to the synthesis that the reports describe
    netlist = os.path.join(folder, "synth.v")
    if not os.path.isfile(netlist):
        raise OutlineError("netlist %s is missing" % netlist)
    with open(netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != record["netlist"]:
        raise OutlineError("%s was written for another netlist than %s" % (path, netlist))
    return int(record["swapped"]), plain


def read_results(path):
    figures = {}
    for line in read_text(path, "synthesis report").splitlines():
        match = re.match(r"^(cells|registers|area)\s+([0-9.]+)$", line.strip())
        if match:
            if match.group(1) in figures:
                raise OutlineError("%s appears twice in %s" % (match.group(1), path))
            figures[match.group(1)] = float(match.group(2))
    for key in ("cells", "registers", "area"):
        if key not in figures:
            raise OutlineError("no '%s' line in %s" % (key, path))
    return figures


def read_cells(path, level):
    rows = []
    total = None
    chip = None
    patterns = [
        ("design", re.compile(r"^=== (\S+) ===$")),
        ("ports", re.compile(r"^\d+\s+- port(s| bits)$")),
        ("total", re.compile(r"^(\d+)\s+([0-9.]+)\s+cells$")),
        ("cell", re.compile(r"^(\d+)\s+([0-9.]+)\s+(\w+)$")),
        ("chip", re.compile(r"^Chip area for module '\\?(\w+)': ([0-9.]+)$")),
        ("sequential", re.compile(r"^of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$")),
    ]
    for number, line in enumerate(read_text(path, "synthesis report").splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        for kind, pattern in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise OutlineError("%s line %d not understood: %s" % (path, number, line))
        if kind in ("design", "chip") and match.group(1) != level:
            raise OutlineError("%s line %d names %s, not %s" % (path, number, match.group(1), level))
        if kind == "total":
            total = (int(match.group(1)), float(match.group(2)))
        elif kind == "cell":
            rows.append((match.group(3), int(match.group(1)), float(match.group(2))))
        elif kind == "chip":
            chip = float(match.group(2))
    if total is None or chip is None or not rows:
        raise OutlineError("%s has no cell table" % path)

    # Check the table against its own totals
    if sum(row[1] for row in rows) != total[0]:
        raise OutlineError("%s: cell counts add up to %d, not %d" % (path, sum(row[1] for row in rows), total[0]))
    if abs(sum(row[2] for row in rows) - total[1]) > 0.001 * len(rows) or abs(chip - total[1]) > 0.01:
        raise OutlineError("%s: cell areas do not add up to %.3f" % (path, total[1]))
    return rows, total


def cell_area(level, folder, twins, liberty, plain_flops=False):
    results_path = os.path.join(folder, "synth_results.rpt")
    cells_path = os.path.join(folder, "synth_cells.rpt")
    say("reading %s and %s" % (os.path.relpath(results_path, ROOT), os.path.relpath(cells_path, ROOT)))
    results = read_results(results_path)
    rows, total = read_cells(cells_path, level)
    if total[0] != results["cells"] or abs(total[1] - results["area"]) > 0.01:
        raise OutlineError("%s: cells and area differ from %s" % (cells_path, results_path))

    # Sort the rows into macros, flops and other cells
    expected = BLOCKS[level]
    macros = {}
    flops = []
    logic = 0.0
    for name, count, area in rows:
        if name in expected or name.startswith("RM_"):
            macros[name] = count
        elif name in twins:
            flops.append((name, count, area))
        elif name.startswith("sg13g2_"):
            logic += area
        else:
            raise OutlineError("%s: cell %s is neither a standard cell nor a known macro" % (cells_path, name))
    if macros != expected:
        raise OutlineError("%s: macros %s, the floorplan expects %s" % (cells_path, macros, expected))
    flop_count = sum(count for _, count, _ in flops)
    if flop_count != results["registers"]:
        raise OutlineError("%s: %d registers, but %d flops with a scan twin in %s"
                           % (results_path, results["registers"], flop_count, cells_path))

    # Count every flop as its scan twin, or as itself where the floorplan
    # left it plain
    kept = {}
    if plain_flops:
        swap_count, kept = read_plain(folder, twins)
        counts = {name: count for name, count, _ in flops}
        for name, count in kept.items():
            if count > counts.get(name, 0):
                raise OutlineError("%s: %d %s left plain, but synthesis has %d" % (level, count, name, counts.get(name, 0)))
        if swap_count + sum(kept.values()) != flop_count:
            raise OutlineError("%s: %d flops swapped and %d left plain, but synthesis has %d"
                               % (level, swap_count, sum(kept.values()), flop_count))
    areas = liberty_areas(liberty, [name for name, _, _ in flops] + [twins[name] for name, _, _ in flops])
    swapped = 0.0
    for name, count, area in flops:
        if abs(area / count - areas[name]) > 0.001:
            raise OutlineError("%s: %s is %.4f um2 a cell, the Liberty says %.4f" % (cells_path, name, area / count, areas[name]))
        left = kept.get(name, 0)
        swapped += (count - left) * areas[twins[name]] + left * areas[name]
    plain = logic + sum(area for _, _, area in flops)
    if plain_flops:
        say("%s: %d flops, %d of them left plain by the floorplan, cell area %.0f um2, %.0f um2 after the scan swap"
            % (level, flop_count, sum(kept.values()), plain, logic + swapped))
    else:
        say("%s: %d flops, cell area %.0f um2, %.0f um2 with scan flops" % (level, flop_count, plain, logic + swapped))
    return logic + swapped


# Setup files

def read_setup(path, names):
    values = {}
    for line in read_text(path, "setup file").splitlines():
        match = re.match(r"^set ::(\w+) ([0-9.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise OutlineError("%s sets no %s" % (path, " ".join(missing)))
    return {name: values[name] for name in names}


def rewrite_setup(path, values):
    with open(path) as handle:
        lines = handle.read().split("\n")
    changes = []
    for name, value in values.items():
        found = [index for index, line in enumerate(lines) if re.match(r"^set ::%s \S+$" % name, line)]
        if len(found) != 1:
            raise OutlineError("%s has %d lines that set %s, not one" % (path, len(found), name))
        new_line = "set ::%s %s" % (name, value)
        if lines[found[0]] == new_line:
            changes.append("%s unchanged" % new_line)
        else:
            changes.append("%s, was %s" % (new_line, lines[found[0]].split()[-1]))
            lines[found[0]] = new_line
    return "\n".join(lines), changes


# Bank outline

def bank_outline(columns, area, setup, two_port, one_port):
    margin_x = setup["core_margin_x"]
    margin_y = setup["core_margin_y"]
    halo = setup["macro_halo"]
    side = setup["macro_side_halo"]
    ram_width, ram_height = two_port
    store_width, store_height = one_port
    width = columns * COLUMN
    core_width = width - 2 * margin_x

    # Take the rows under the macros, the full halo on their pin edges and
    # the side halo on the edges that face rows
    north = (2 * (ram_width + side), rows_for(ram_height + halo))
    median = (2 * (ram_width + side), rows_for(ram_height + halo + side))
    store = (store_width + 2 * side, rows_for(store_height + halo))
    macro_area = sum(w * rows * ROW for w, rows in (north, median, store))

    # Round the core up to whole rows
    needed = area / (setup["utilization_target"] / 100.0)
    core_rows = max(math.ceil((needed + macro_area) / core_width / ROW - 1e-9), north[1] + median[1] + store[1])
    return {
        "width": width,
        "height": core_rows * ROW + 2 * margin_y,
        "columns": columns,
        "rows": core_rows + 2 * round(margin_y / ROW),
        "needed": needed,
        "placeable": core_width * core_rows * ROW - macro_area,
        "macro_area": macro_area,
    }


def min_bank_columns(setup, two_port):
    return math.ceil((2 * (two_port[0] + setup["macro_side_halo"]) + 2 * setup["core_margin_x"]) / COLUMN - 1e-9)


# Die outline

def die_outline(bank_area, top_area, bank_setup, top_setup, two_port, one_port):
    margin_x = top_setup["core_margin_x"]
    margin_y = top_setup["core_margin_y"]
    halo = top_setup["macro_halo"]
    side = top_setup["macro_side_halo"]
    ram_width, ram_height = two_port
    channel = math.floor(CHANNEL_LIMIT / COLUMN + 1e-9) * COLUMN
    edge_row = (4 * ram_width + 6 * side, rows_for(ram_height + halo))
    middle_row = (ram_width + 2 * side, rows_for(ram_height + halo + side))
    spine_macro_area = 2 * edge_row[0] * edge_row[1] * ROW + 2 * middle_row[0] * middle_row[1] * ROW
    needed = top_area / (top_setup["utilization_target"] / 100.0)
    least_columns = min_bank_columns(bank_setup, two_port)

    # Grow the die a row at a time until the spine holds the top
    for die_rows in range(1, MAX_DIE_ROWS):
        height = die_rows * ROW
        columns = round((ASPECT * height - channel - 2 * margin_x) / 2 / COLUMN)
        if columns < least_columns:
            continue
        bank = bank_outline(columns, bank_area, bank_setup, two_port, one_port)
        width = 2 * bank["width"] + channel + 2 * margin_x
        spine = height - 2 * margin_y - 2 * bank["height"] - 2 * top_setup["bank_halo"]
        if spine < (2 * edge_row[1] + middle_row[1]) * ROW:
            continue
        placeable = (width - 2 * margin_x) * spine - spine_macro_area
        if placeable >= needed:
            return bank, {
                "width": width,
                "height": height,
                "columns": round(width / COLUMN),
                "rows": die_rows,
                "channel": channel,
                "spine": spine,
                "needed": needed,
                "placeable": placeable,
                "macro_area": spine_macro_area,
            }
    raise OutlineError("no die up to %d rows holds the top" % MAX_DIE_ROWS)


def die_area(bank_area, top_area, bank_setup, top_setup, two_port, one_port):
    _, die = die_outline(bank_area, top_area, bank_setup, top_setup, two_port, one_port)
    return die["width"] * die["height"]


def largest_scale(bank_area, top_area, bank_scale, top_scale, limit, *views):
    """Largest factor on the scaled areas whose die stays within the limit"""
    low, high = 0.0, 1.0
    while die_area(bank_area * (high if bank_scale else 1), top_area * (high if top_scale else 1), *views) <= limit:
        low, high = high, high * 2
    for _ in range(40):
        middle = (low + high) / 2
        if die_area(bank_area * (middle if bank_scale else 1), top_area * (middle if top_scale else 1), *views) <= limit:
            low = middle
        else:
            high = middle
    return low


def print_holds(bank_area, top_area, limit, *views):
    total = 4 * bank_area + top_area
    print()
    print("Cell area that a die of %.3f mm2 holds at 1.4:1 and the utilization target:" % (limit / 1e6))
    print("%-38s %14s %14s %14s %8s" % ("", "fde_bank", "fde_top", "total", "of now"))
    cases = (("both levels scaled alike", True, True), ("bank alone scaled", True, False), ("top alone scaled", False, True))
    for label, bank_scale, top_scale in cases:
        if die_area(bank_area * (0 if bank_scale else 1), top_area * (0 if top_scale else 1), *views) > limit:
            print("%-38s %s" % (label, "does not fit even with no cells in the scaled level"))
            continue
        scale = largest_scale(bank_area, top_area, bank_scale, top_scale, limit, *views)
        bank = bank_area * (scale if bank_scale else 1)
        top = top_area * (scale if top_scale else 1)
        print("%-38s %14s %14s %14s %7.1f%%" % (label, grouped(bank), grouped(top), grouped(4 * bank + top),
                                                100 * (4 * bank + top) / total))


def grouped(value):
    return format(value, ",.0f")


def print_table(bank_area, top_area, bank, die):
    aspect = die["width"] / die["height"]
    die_area = die["width"] * die["height"]
    rows = [
        ("Cell area with scan flops (um2)", grouped(bank_area), grouped(top_area)),
        ("Placeable area needed (um2)", grouped(bank["needed"]), grouped(die["needed"])),
        ("Placeable area of the outline (um2)", grouped(bank["placeable"]), grouped(die["placeable"])),
        ("Utilization of the outline (%)", "%.1f" % (100 * bank_area / bank["placeable"]), "%.1f" % (100 * top_area / die["placeable"])),
        ("Macro rows taken (um2)", grouped(bank["macro_area"]), grouped(die["macro_area"])),
        ("Width (um)", "%.2f" % bank["width"], "%.2f" % die["width"]),
        ("Height (um)", "%.2f" % bank["height"], "%.2f" % die["height"]),
        ("Columns x rows", "%d x %d" % (bank["columns"], bank["rows"]), "%d x %d" % (die["columns"], die["rows"])),
        ("Aspect", "%.4f" % (bank["width"] / bank["height"]), "%.4f" % aspect),
        ("Area (mm2)", "%.3f" % (bank["width"] * bank["height"] / 1e6), "%.3f" % (die_area / 1e6)),
    ]
    print("%-38s %14s %14s" % ("", "fde_bank", "fde_top"))
    for label, bank_value, top_value in rows:
        print("%-38s %14s %14s" % (label, bank_value, top_value))
    print()
    print("Channel %.2f um, spine %.2f um high" % (die["channel"], die["spine"]))
    if not ASPECT_LOW <= aspect <= ASPECT_HIGH:
        raise OutlineError("die aspect %.4f is outside %.2f to %.2f" % (aspect, ASPECT_LOW, ASPECT_HIGH))
    if die_area <= DIE_LIMIT:
        print("Die area %.3f mm2 is within the %.0f mm2 limit" % (die_area / 1e6, DIE_LIMIT / 1e6))
    else:
        print("Die area %.3f mm2 misses the %.0f mm2 limit by %.3f mm2 (%.1f%% over)"
              % (die_area / 1e6, DIE_LIMIT / 1e6, (die_area - DIE_LIMIT) / 1e6, 100 * (die_area / DIE_LIMIT - 1)))


def main():
    parser = argparse.ArgumentParser(description="Derive the outlines of fde_bank and fde_top from their synthesis reports")
    parser.add_argument("--reports", default=os.path.join(ROOT, "build", "flow"),
                        help="folder with fde_bank/ and fde_top/ synthesis reports")
    parser.add_argument("--bank-area", type=float, help="fde_bank cell area with scan flops (um2), in place of its reports")
    parser.add_argument("--top-area", type=float, help="fde_top cell area with scan flops (um2), in place of its reports")
    parser.add_argument("--bank-setup", default=os.path.join(ROOT, "flow", "fde_bank", "setup.tcl"))
    parser.add_argument("--top-setup", default=os.path.join(ROOT, "flow", "fde_top", "setup.tcl"))
    parser.add_argument("--write", action="store_true", help="rewrite the outline lines of both setup files")
    parser.add_argument("--plain-flops", action="store_true",
                        help="count the flops that the floorplan of the same netlist left plain at their own area, "
                             "from each level's reports/scan_plain.rpt")
    parser.add_argument("--holds", type=float, metavar="MM2",
                        help="also give the cell area that a die of this many mm2 holds")
    args = parser.parse_args()

    try:
        if not os.environ.get("PDK_ROOT"):
            raise OutlineError("PDK_ROOT is not set")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
        sram = os.path.join(kit, "sg13g2_sram", "lef")
        two_port = macro_size(os.path.join(sram, TWO_PORT + ".lef"), TWO_PORT)
        one_port = macro_size(os.path.join(sram, ONE_PORT + ".lef"), ONE_PORT)
        say("macros %.2f x %.2f um (two-port) and %.2f x %.2f um (single-port)" % (two_port + one_port))

        # Read the fixed margins and halos
        bank_setup = read_setup(args.bank_setup, BANK_INPUTS)
        top_setup = read_setup(args.top_setup, TOP_INPUTS)
        for setup in (bank_setup, top_setup):
            whole(setup["core_margin_x"], COLUMN, "core_margin_x")
            whole(setup["core_margin_y"], ROW, "core_margin_y")

        # Take the cell areas from the reports or the command line
        twins = scan_twins(os.path.join(ROOT, "flow", "lib", "scan.tcl"))
        areas = {}
        for level, given in (("fde_bank", args.bank_area), ("fde_top", args.top_area)):
            if given is not None:
                if args.plain_flops:
                    raise OutlineError("--plain-flops reads the reports, so it takes no --bank-area or --top-area")
                if given <= 0:
                    raise OutlineError("%s area %.0f um2 is not positive" % (level, given))
                say("%s: cell area with scan flops %.0f um2, given on the command line" % (level, given))
                areas[level] = given
            else:
                areas[level] = cell_area(level, os.path.join(args.reports, level), twins, liberty, args.plain_flops)

        bank, die = die_outline(areas["fde_bank"], areas["fde_top"], bank_setup, top_setup, two_port, one_port)
        print()
        print_table(areas["fde_bank"], areas["fde_top"], bank, die)
        if args.holds is not None:
            if args.holds <= 0:
                raise OutlineError("die area %.3f mm2 is not positive" % args.holds)
            print_holds(areas["fde_bank"], areas["fde_top"], args.holds * 1e6,
                        bank_setup, top_setup, two_port, one_port)

        # List the setup values
        bank_values = {"die_width": "%.2f" % bank["width"], "die_height": "%.2f" % bank["height"]}
        top_values = {"die_width": "%.2f" % die["width"], "die_height": "%.2f" % die["height"],
                      "bank_channel": "%.2f" % die["channel"]}
        for path, values in ((args.bank_setup, bank_values), (args.top_setup, top_values)):
            print()
            print("%s:" % os.path.relpath(path, ROOT))
            for name, value in values.items():
                print("set ::%s %s" % (name, value))
        print()

        # Rewrite both files only once both have their lines
        if args.write:
            texts = [(path, rewrite_setup(path, values))
                     for path, values in ((args.bank_setup, bank_values), (args.top_setup, top_values))]
            for path, (text, changes) in texts:
                with open(path + ".new", "w") as handle:
                    handle.write(text)
                os.replace(path + ".new", path)
                for change in changes:
                    say("%s: %s" % (os.path.relpath(path, ROOT), change))
    except OutlineError as error:
        say("FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
