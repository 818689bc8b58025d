#!/usr/bin/env python3
"""Checks and headers of the hand-off views"""

import argparse
import hashlib
import json
import os
import re
import sys

MODE_CLOCKS = {("clk", "ring_clk"): "func", ("scan_clk",): "shift"}
HEADER = re.compile(r"^/\* modes covered: (\S+?)\. ")
HELD = re.compile(r"^/\* held by the mode: .*\*/$")
CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")
EARLY_NOTE = "/* Early times stand in the groups with an sdf_cond. */"
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
               "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
EDGE_TYPES = {"rising_edge", "falling_edge"}


def fail(text):
    print(f"handoff: FAIL {text}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sdc_mode(path):
    """The mode whose clocks an SDC creates"""
    with open(path) as handle:
        clocks = tuple(sorted(re.findall(r"^\s*create_clock\s+-name\s+(\S+)", handle.read(), re.M)))
    if clocks not in MODE_CLOCKS:
        fail(f"{path} creates the clocks {clocks}, which are no mode's")
    return MODE_CLOCKS[clocks]


def sdc_held(path):
    """The ports that an SDC holds by case analysis, as pattern and value"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    held = []
    for line in text.splitlines():
        if not re.match(r"^\s*set_case_analysis\b", line):
            continue
        match = CASE.match(line)
        if not match:
            fail(f"{path}: set_case_analysis not understood: {line.strip()}")
        value, braced, single = match.groups()
        held.extend((pattern, value) for pattern in (braced or single).split())
    return held


def sdc_derates(path):
    """The early and late derates of an SDC, each on every delay"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    derates = {}
    for line in text.splitlines():
        if not re.match(r"^\s*set_timing_derate\b", line):
            continue
        match = DERATE.match(line)
        if not match:
            fail(f"{path}: set_timing_derate not understood: {line.strip()}")
        derates[match.group(1)] = float(match.group(2))
    if sorted(derates) != ["early", "late"]:
        fail(f"{path} sets derates {derates}, not an early and a late one")
    return derates


def derate_edges(lines, derates, source):
    """Derate the clock-to-output tables, which the model writer leaves nominal"""
    if not any(line.strip() == EARLY_NOTE for line in lines[:12]):
        fail(f"{source} does not say which groups hold the early times")
    group = None
    table = False
    counts = {"early": 0, "late": 0}
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped == "timing() {":
            group = {"type": None, "side": "late"}
            continue
        if group is None:
            continue
        match = re.match(r"^timing_type : (\S+);$", stripped)
        if match:
            group["type"] = match.group(1)
            if group["type"] not in CHECK_TYPES | TREE_TYPES | EDGE_TYPES:
                fail(f"{source} line {index + 1}: arc type {group['type']} is not understood")
            continue
        if stripped.startswith("sdf_cond :"):
            group["side"] = "early"
            continue
        if re.match(r"^cell_(rise|fall)\(", stripped):
            if group["type"] is None:
                fail(f"{source} line {index + 1}: delay table ahead of its arc type")
            table = group["type"] in EDGE_TYPES
            if table and stripped.startswith("cell_rise"):
                counts[group["side"]] += 1
            continue
        if table and stripped.startswith(("values(", '"')):
            factor = derates[group["side"]]
            lines[index] = re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?",
                                  lambda number: format(float(number.group(0)) * factor, ".6g"), line)
            continue
        if stripped == "}":
            table = False
    if counts["early"] != counts["late"] or not counts["late"]:
        fail(f"{source} has {counts['late']} late and {counts['early']} early clock-to-output groups")
    return counts["late"]


def liberty(arguments):
    """Copy a timing view with a header that names the modes it covers"""
    mode = sdc_mode(arguments.sdc)
    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    # Check that the file and library names carry the mode
    # A functional view keeps the plain name, and a view of another mode
    # adds the mode, so that both can be read into one session.
    suffix = "" if mode == "func" else f".{mode}"
    expected = f"{arguments.level}_{arguments.corner}{suffix}.lib"
    if os.path.basename(arguments.output) != expected:
        fail(f"{arguments.output} holds a view of mode {mode}, so it must be named {expected}")
    libraries = [re.match(r"^library \((\S+)\)", line) for line in lines[:5]]
    libraries = [match.group(1) for match in libraries if match]
    if not libraries:
        fail(f"{arguments.source} does not open a Liberty library")
    if libraries[0] != expected[:-4].replace(".", "_"):
        fail(f"{arguments.source} names its library {libraries[0]}, not {expected[:-4].replace('.', '_')}")

    # Keep a header that the view's own session wrote, if it agrees
    found = [HEADER.match(line) for line in lines[:3]]
    found = [match.group(1) for match in found if match]
    if found and found[0] != mode:
        fail(f"{arguments.source} says it covers {found[0]}, but {arguments.sdc} is of mode {mode}")
    if not found:
        header = (f"/* modes covered: {mode}. {arguments.level} at the {arguments.corner} corner, "
                  f"written from the constraints of {os.path.basename(arguments.sdc)} without their driving cells. */")
        lines.insert(0, header)

    # Name the ports that the mode holds, below the mode
    held = sdc_held(arguments.sdc)
    text = ", ".join(f"{pattern} at {value}" for pattern, value in held) or "none"
    line = f"/* held by the mode: {text}. */"
    present = [old for old in lines[:4] if HELD.match(old)]
    if present and present[0] != line:
        fail(f"{arguments.source} names other held ports than {arguments.sdc}: {present[0]}")
    if not present:
        lines.insert(next(index for index, old in enumerate(lines) if HEADER.match(old)) + 1, line)

    # Apply the OCV derates to the clock-to-output arcs
    # The model writer derates the setup, hold and pulse checks but leaves
    # every clock-to-output arc nominal, so the view would be 5% optimistic
    # there. Every delay of such a path carries the same derate, so scaling
    # the tables gives the session's figures. The clock tree arcs stay
    # nominal, as the insertion delay of the tree.
    if arguments.derate_clock_to_output:
        derates = sdc_derates(arguments.sdc)
        groups = derate_edges(lines, derates, arguments.source)
        note = (f"/* clock-to-output arcs derated by {derates['early']:g} early and {derates['late']:g} late "
                f"as the constraints set, in {groups} pairs of groups. */")
        lines.insert(next(index for index, old in enumerate(lines) if HELD.match(old)) + 1, note)
        print(f"handoff: derated {groups} pairs of clock-to-output groups by {derates['early']:g} and {derates['late']:g}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff: {arguments.output} covers mode {mode}, holding {text}")


def signoff_gds(path):
    """The GDS that a sign-off configuration names, through its includes"""
    import tomllib

    pending = [path]
    while pending:
        name = pending.pop(0)
        try:
            with open(name, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read sign-off configuration {name} ({error})")
        if "gds" in config.get("files", {}):
            return config["files"]["gds"]
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
    fail(f"{path} names no GDS under [files]")


def gds(arguments):
    """Check the merged GDS against the sign-off run that judged it"""
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if arguments.top not in tops:
        fail(f"{arguments.gds} has no top cell {arguments.top}")
    top = layout.cell(arguments.top)

    # Name the cells that the stream holds beside the design
    # The merge reads whole cell libraries, so their unused cells stand as
    # top cells of their own.
    others = sorted(name for name in tops if name != arguments.top)
    if others:
        print(f"handoff: note: {len(others)} unused library cells stand beside {arguments.top} as top cells "
              f"({', '.join(others[:3])} and more)")

    # Count the partitions and check that each master holds its layout
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    if arguments.partition and placed.get(arguments.partition, 0) != arguments.count:
        fail(f"{arguments.gds} places {placed.get(arguments.partition, 0)} {arguments.partition}, not {arguments.count}")
    for name in [arguments.partition] * bool(arguments.partition) + arguments.masters:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{arguments.gds} has no cell {name}")
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            fail(f"{arguments.gds} holds {name} without a layout")
    if arguments.partition:
        print(f"handoff: {arguments.gds} places {arguments.count} {arguments.partition} with their layout")
    print(f"handoff: {arguments.gds} holds the layout of {', '.join(arguments.masters)}")

    # Compare the checksum with the one that sign-off recorded
    checksum = sha256(arguments.gds)
    key = signoff_gds(arguments.signoff_config)
    try:
        with open(arguments.signoff_report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no sign-off record of inputs in {arguments.signoff_report} ({error})")
    recorded = inputs.get(key)
    if recorded is None:
        fail(f"{arguments.signoff_report} records no {key}")
    print(f"handoff: {arguments.gds} sha256 {checksum}")
    print(f"handoff: sign-off checked sha256 {recorded}")
    if checksum != recorded:
        fail(f"{arguments.gds} is not the file that sign-off checked")
    print("handoff: the GDS is the file that sign-off checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("liberty", help=liberty.__doc__)
    command.add_argument("source")
    command.add_argument("output")
    command.add_argument("--sdc", required=True, help="constraints the view was written from")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--derate-clock-to-output", action="store_true",
                         help="apply the constraints' derates to the clock-to-output arcs")
    command.set_defaults(run=liberty)

    command = commands.add_parser("gds", help=gds.__doc__)
    command.add_argument("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--partition", default="", help="hardened partition that the top places")
    command.add_argument("--count", type=int, default=0)
    command.add_argument("--masters", nargs="*", default=[], help="other cells that must hold a layout")
    command.add_argument("--signoff-report", required=True)
    command.add_argument("--signoff-config", required=True, help="sign-off configuration of the level")
    command.set_defaults(run=gds)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
