#!/usr/bin/env python3
# Move one macro of a DEF by one row
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()
    lines = open(arguments.source).read().split("\n")
    placement = re.compile(r"^(\s*- (\S+) (RM_IHP\S+) \+ FIXED \( (-?\d+) )(-?\d+)( \) \S+ ;)$")
    for number, line in enumerate(lines):
        match = placement.match(line)
        if match:
            moved = int(match.group(5)) + 3780
            lines[number] = f"{match.group(1)}{moved}{match.group(6)}"
            open(arguments.out, "w").write("\n".join(lines))
            open(arguments.record, "w").write(f"{match.group(2)}\n")
            print(f"move-macro: {match.group(2)} moved by 3.78 um in y")
            return 0
    print("move-macro: no fixed SRAM in the DEF")
    return 1


if __name__ == "__main__":
    sys.exit(main())
