#!/usr/bin/env python3
"""Scan netlist with one chain link cut"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", help="instance whose scan input is cut (default: the 100th scan flop)")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the scan flops and their SCD connections
    cells = list(re.finditer(r"^ (sg13g2_sdf\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S))
    if len(cells) < 100:
        sys.exit(f"break: only {len(cells)} scan flops in {args.netlist}")
    if args.flop:
        chosen = [cell for cell in cells if cell.group(2).lstrip("\\") == args.flop]
        if not chosen:
            sys.exit(f"break: no scan flop {args.flop}")
        cell = chosen[0]
    else:
        cell = cells[99]

    # Tie the chosen scan input low
    body = cell.group(3)
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", body)
    if count != 1:
        sys.exit(f"break: {cell.group(2)} has {count} SCD pins")
    start, end = cell.span(3)
    with open(args.output, "w") as out:
        out.write("// Written by tests/scan/break_chain.py: scan input of %s cut\n" % cell.group(2))
        out.write(text[:start] + cut + text[end:])
    print(f"break: cut the scan input of {cell.group(2)}")


if __name__ == "__main__":
    main()
