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


def liberty(arguments):
    """Copy a timing view with a header that names the modes it covers"""
    mode = sdc_mode(arguments.sdc)
    with open(arguments.source) as handle:
        lines = handle.read().split("\n")
    if not any(line.startswith("library (") for line in lines[:5]):
        fail(f"{arguments.source} does not open a Liberty library")

    # Keep a header that the view's own session wrote, if it agrees
    found = [HEADER.match(line) for line in lines[:3]]
    found = [match.group(1) for match in found if match]
    if found and found[0] != mode:
        fail(f"{arguments.source} says it covers {found[0]}, but {arguments.sdc} is of mode {mode}")
    if not found:
        header = (f"/* modes covered: {mode}. {arguments.level} at the {arguments.corner} corner, "
                  f"written from the constraints of {os.path.basename(arguments.sdc)} without their driving cells. */")
        lines.insert(0, header)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff: {arguments.output} covers mode {mode}")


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
