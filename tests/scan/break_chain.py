#!/usr/bin/env python3
"""Scan netlist with chain links cut"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", nargs="+", required=True,
                        help="flops to cut: a scan flop loses its scan input, a plain flop its data input")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {cell.group(2).lstrip("\\"): cell for cell in
             re.finditer(r"^ (sg13g2_s?df\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S)}
    if not cells:
        sys.exit(f"break: no flops in {args.netlist}")

    # Tie the chosen inputs low, from the end of the text so that spans hold
    chosen = []
    for name in args.flop:
        if name not in cells:
            sys.exit(f"break: no flop {name}")
        chosen.append(cells[name])
    notes = []
    for cell in sorted(chosen, key=lambda cell: cell.start(), reverse=True):
        pin = "SCD" if cell.group(1).startswith("sg13g2_sdf") else "D"
        cut, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(1'b0)" % pin, cell.group(3))
        if count != 1:
            sys.exit(f"break: {cell.group(2)} has {count} {pin} pins")
        start, end = cell.span(3)
        text = text[:start] + cut + text[end:]
        kind = "scan input" if pin == "SCD" else "data input"
        notes.append(f"{kind} of {cell.group(2)}" + ("" if pin == "SCD" else ", a plain flop"))

    with open(args.output, "w") as out:
        out.write("// Written by tests/scan/break_chain.py: cut the %s\n" % "; ".join(reversed(notes)))
        out.write(text)
    for note in reversed(notes):
        print(f"break: cut the {note}")


if __name__ == "__main__":
    main()
