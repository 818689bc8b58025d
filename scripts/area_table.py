#!/usr/bin/env python3
# Cell area by unit

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import derive_outline  # noqa: E402

# Units of each level, by instance below the level, and the parts shown apart
# A part is an instance path below the unit, or "delay" for the registers of
# the transform stages' delay lines.
UNITS = {
    "fde_bank": [
        ("u_fft64", [("delay lines", "delay"), ("twiddle multiplier", "u_cmul")]),
        ("u_ifft64", [("delay lines", "delay"), ("twiddle multiplier", "u_cmul")]),
        ("u_median", []),
        ("u_history", []),
        ("u_binstore", []),
        ("u_logpow", []),
        ("u_detect", []),
        ("u_ring", []),
        ("u_schedule", []),
    ],
    "fde_top": [
        ("u_adc_if", []),
        ("u_analysis", [("window ROM", "u_window_rom")]),
        ("u_radix4_fwd", [("reorder", "u_reorder"), ("twiddle multiplier", "u_cmul")]),
        ("u_crossbar", []),
        ("u_mask", []),
        ("u_radix4_inv", [("reorder", "u_reorder"), ("twiddle multiplier", "u_cmul")]),
        ("u_synthesis", [("window ROM", "u_window")]),
        ("u_ring", []),
    ],
}
HARDENED = ("fde_bank",)
WRAPPERS = ("fde_clock_gate", "fde_clock_mux", "fde_reset_sync", "fde_sync")


class TableError(Exception):
    pass


def read_modules(path):
    """Cells and instances of each module of a hierarchical netlist"""
    modules = {}
    current = None
    pending = None
    instance = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\($")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^module\s+(\\?[\w$]+)\s*\(", line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if not modules:
        raise TableError("%s holds no module" % path)
    return modules


def cell_areas(report):
    """Area of one cell of each kind, from the cell usage report"""
    areas = {}
    for line in open(report):
        match = re.match(r"^\s*(\d+)\s+([0-9.]+)\s+((sg13g2|RM_IHPSG13)\w+)$", line)
        if match:
            each = float(match.group(2)) / int(match.group(1))
            name = match.group(3)
            if name in areas and abs(areas[name] - each) > 0.01:
                raise TableError("%s has two areas for %s" % (report, name))
            areas[name] = each
    if not areas:
        raise TableError("%s lists no cells" % report)
    return areas


class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.macros = 0

    def add(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.area += other.area
        self.macros += other.macros


def tally(modules, module, areas, twins, liberty, part=None, inside=False):
    """Tally of a module, with flops at their scan twins

    With part "delay", only the delay-line registers count; with part
    "-delay", everything but them.
    """
    total = Tally()
    for kind, name in modules[module]:
        if kind in modules:
            below = tally(modules, kind, areas, twins, liberty, part, inside)
            total.add(below)
            continue
        if kind.startswith("RM_") or kind in HARDENED:
            if part in (None, "-delay"):
                total.macros += 1
            continue
        if kind not in areas:
            raise TableError("no area for cell %s in %s" % (kind, module))
        is_delay = kind in twins and re.search(r"(^|\.)delay\[", name) is not None
        if part == "delay" and not is_delay:
            continue
        if part == "-delay" and is_delay:
            continue
        total.cells += 1
        if kind in twins:
            total.flops += 1
            total.area += liberty[twins[kind]]
        else:
            total.area += areas[kind]
    return total


def find(modules, module, path):
    """Module of the instance path below a module"""
    for step in path.split("/"):
        kinds = [kind for kind, name in modules[module] if name == step]
        if len(kinds) != 1:
            raise TableError("%s has %d instances named %s" % (module, len(kinds), step))
        module = kinds[0]
    return module


def level_rows(level, folder, twins, liberty_path):
    netlist = os.path.join(folder, "units.v")
    report = os.path.join(folder, "units_cells.rpt")
    for path in (netlist, report):
        if not os.path.isfile(path):
            raise TableError("%s is missing" % path)
    print("area: reading %s" % os.path.relpath(netlist, ROOT), flush=True)
    modules = read_modules(netlist)
    areas = cell_areas(report)
    flop_kinds = [kind for kind in areas if kind in twins]
    liberty = derive_outline.liberty_areas(liberty_path, flop_kinds + [twins[kind] for kind in flop_kinds])
    if level not in modules:
        raise TableError("%s has no module %s" % (netlist, level))

    rows = []
    counted = Tally()
    for unit, parts in UNITS[level]:
        module = find(modules, level, unit)
        whole = tally(modules, module, areas, twins, liberty)
        counted.add(whole)
        rows.append((unit, whole, 0))
        rest = whole
        for label, part in parts:
            if part == "delay":
                piece = tally(modules, module, areas, twins, liberty, "delay")
            else:
                piece = tally(modules, find(modules, module, part), areas, twins, liberty)
            rows.append((label, piece, 1))
            left = Tally()
            left.add(rest)
            left.cells -= piece.cells
            left.flops -= piece.flops
            left.area -= piece.area
            left.macros -= piece.macros
            rest = left
        if parts:
            rows.append(("rest", rest, 1))

    # Clock, reset and synchronizer wrappers anywhere, then the level's own glue
    total = tally(modules, level, areas, twins, liberty)
    wrappers = Tally()
    for module in modules:
        if module.split("$")[0] in WRAPPERS:
            count = count_instances(modules, level, module)
            if count:
                one = tally(modules, module, areas, twins, liberty)
                for _ in range(count):
                    wrappers.add(one)
    rows.append(("clock, reset and synchronizer wrappers (in the units above)", wrappers, 1))
    glue = Tally()
    glue.add(total)
    glue.cells -= counted.cells
    glue.flops -= counted.flops
    glue.area -= counted.area
    glue.macros -= counted.macros
    rows.append(("level glue (port registers, ring links, wrappers at the level)", glue, 0))
    rows.append(("total", total, 0))
    return rows


def count_instances(modules, top, module):
    count = 0
    for kind, _ in modules[top]:
        if kind == module:
            count += 1
        elif kind in modules:
            count += count_instances(modules, kind, module)
    return count


def print_rows(level, rows):
    total = rows[-1][1].area
    print()
    print("%s" % level)
    print("%-66s %8s %7s %12s %6s %6s" % ("unit", "cells", "flops", "area um2", "share", "SRAMs"))
    for label, figures, depth in rows:
        name = ("  " * depth) + label
        print("%-66s %8d %7d %12.0f %5.1f%% %6d" % (name, figures.cells, figures.flops, figures.area,
                                                   100.0 * figures.area / total, figures.macros))


def main():
    parser = argparse.ArgumentParser(description="Cell area of each unit from a synthesis that keeps the hierarchy")
    parser.add_argument("--reports", default=os.path.join(ROOT, "build", "area"))
    args = parser.parse_args()
    try:
        if not os.environ.get("PDK_ROOT"):
            raise TableError("PDK_ROOT is not set")
        liberty = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                               "sg13g2_stdcell_slow_1p08V_125C.lib")
        twins = derive_outline.scan_twins(os.path.join(ROOT, "flow", "lib", "scan.tcl"))
        print("area: standard-cell area, every flop counted as its scan twin, SRAMs left out")
        for level in ("fde_bank", "fde_top"):
            print_rows(level, level_rows(level, os.path.join(args.reports, level), twins, liberty))
    except (TableError, derive_outline.OutlineError, OSError) as error:
        print("area: FAIL, %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
