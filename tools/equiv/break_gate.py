#!/usr/bin/env python3
"""Copy a netlist with one NAND gate turned into a NOR."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def cells(text):
    for match in CELL.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        yield match, match.group(1), match.group(2).lstrip("\\"), pins


def near_gate(text, prefix):
    """Nearest NAND ahead of the data pins of the registers under prefix."""
    drivers = {}
    for _, master, name, pins in cells(text):
        output = pins.get("Y", pins.get("X"))
        if output is not None:
            drivers[output] = (master, name, pins)

    # Walk back from the register inputs, one gate level at a time
    frontier = []
    for _, master, name, pins in cells(text):
        if "CLK" in pins and name.startswith(prefix) and "D" in pins:
            frontier.append(pins["D"])
    seen = set()
    for _ in range(4):
        following = []
        for net in sorted(set(frontier)):
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            master, name, pins = drivers[net]
            if master == "sg13g2_nand2_1":
                return name
            following.extend(value for pin, value in pins.items() if pin not in ("Y", "X"))
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("instance", nargs="?", help="gate to break; default the NAND nearest the registers of --near")
    parser.add_argument("--near", default="u_ring.", help="register name prefix")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    wanted = args.instance or near_gate(text, args.near)
    if wanted is None:
        sys.exit("break_gate: no sg13g2_nand2_1 within four gates of the registers %s*" % args.near)

    # Swap the cell, whose pins A, B and Y the NOR shares
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+)(\\?%s)(\s*\()" % re.escape(wanted), re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit("break_gate: no sg13g2_nand2_1 named %s in %s" % (wanted, args.netlist))
    broken = match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + match.group(4)
    text = text[:match.start()] + broken + text[match.end():]

    with open(args.copy, "w") as handle:
        handle.write("// Fault copy of %s made by tools/equiv/break_gate.py, %s is a NOR\n" % (args.netlist, wanted))
        handle.write(text)
    print("equiv: fault: %s turned from sg13g2_nand2_1 into sg13g2_nor2_1" % wanted)


if __name__ == "__main__":
    main()
