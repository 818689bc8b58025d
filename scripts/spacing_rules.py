#!/usr/bin/env python3
"""Spacing rules kept by the detailed router, from a routed DEF.

For each net with a NONDEFAULTRULE, counts the wire that the router wrote
as TAPER, where it could not keep the rule and fell back to the least
spacing. Patches at pins and stubs under 5 um, which the router writes as
TAPER where it enters every pin, are left out.
Prints, for each rule named on the command line, the nets that carry it,
the nets whose every path keeps it, and the tapered length of the rest
against the rule's whole routed length.
"""

import re
import sys

# The router leaves the rule on short stubs where it enters a pin
STUB_UM = 5.0


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spacing_rules.py ROUTED.def RULE [RULE ...]")
    path, rules = sys.argv[1], sys.argv[2:]
    units = None
    counts = {rule: [0, 0, 0.0, 0.0] for rule in rules}
    in_nets = False
    net_rule = None
    tapered = 0.0
    routed = 0.0
    for line in open(path):
        if units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            continue
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            net_rule = None
            tapered = 0.0
            routed = 0.0
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
        if found:
            net_rule = found.group(1)
        if re.match(r"\s*(\+ ROUTED|NEW) ", line):
            length = 0.0
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line.split("RECT")[0])
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    length += (abs(x - previous[0]) + abs(y - previous[1])) / units
                elif x == "*" or y == "*":
                    break
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
            routed += length
            if "TAPER" in line and length >= STUB_UM:
                tapered += length
        if line.rstrip().endswith(";") and net_rule is not None:
            if net_rule in counts:
                counts[net_rule][0] += 1
                if tapered == 0.0:
                    counts[net_rule][1] += 1
                counts[net_rule][2] += tapered
                counts[net_rule][3] += routed
            net_rule = None
    if units is None or not in_nets:
        sys.exit(f"spacing rules: {path} has no UNITS or NETS section")
    for rule in rules:
        nets, whole, length, total = counts[rule]
        if nets == 0 or total <= 0:
            sys.exit(f"spacing rules: no routed net of {path} carries {rule}")
        print(f"spacing rules: {rule} on {nets} nets of {path}, {whole} kept on every path, {nets - whole} tapered on {length:.1f} um of {total:.1f} um ({100 * length / total:.1f}%)")


if __name__ == "__main__":
    main()
