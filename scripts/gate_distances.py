#!/usr/bin/env python3
# Clock gate distances of two layouts

import argparse
import csv
import sys


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"gate-distances: FAIL {path} lists no gate")
    for row in rows:
        for field in ("gate", "registers", "to_centre_um", "farthest_um"):
            if row.get(field) in (None, ""):
                sys.exit(f"gate-distances: FAIL {path} has no {field} for a gate")
    return {row["gate"]: row for row in rows}


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()

before = read_table(args.before)
after = read_table(args.after)

# Join the gates by name, the farthest after first
names = sorted(set(before) | set(after),
               key=lambda name: -float(after[name]["to_centre_um"]) if name in after else 0.0)
with open(args.out, "w") as handle:
    handle.write("gate\tregisters_before\tregisters_after\tbefore_um\tafter_um\tchange_um\n")
    for name in names:
        old = before.get(name)
        new = after.get(name)
        old_um = float(old["to_centre_um"]) if old else None
        new_um = float(new["to_centre_um"]) if new else None
        change = f"{new_um - old_um:+.1f}" if old and new else "-"
        handle.write("\t".join([
            name,
            old["registers"] if old else "-",
            new["registers"] if new else "-",
            f"{old_um:.1f}" if old else "-",
            f"{new_um:.1f}" if new else "-",
            change]) + "\n")

# Summarize both layouts
def largest(table):
    name = max(table, key=lambda item: float(table[item]["to_centre_um"]))
    return float(table[name]["to_centre_um"]), name

def mean(table):
    return sum(float(row["to_centre_um"]) for row in table.values()) / len(table)

old_far, old_name = largest(before)
new_far, new_name = largest(after)
print(f"gate-distances: {args.level}: {len(before)} gates before, {len(after)} after, "
      f"mean {mean(before):.1f} -> {mean(after):.1f} um, "
      f"farthest {old_far:.1f} um ({old_name}) -> {new_far:.1f} um ({new_name}), table in {args.out}")
only = sorted(set(before) ^ set(after))
if only:
    print(f"gate-distances: {args.level}: {len(only)} gates in one layout only: {' '.join(only)}")
