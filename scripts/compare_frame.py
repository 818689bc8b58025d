#!/usr/bin/env python3
"""Layout frames equal across a logic change"""

# The frame is what a chip and the next level see of a layout: the die, the
# rows, the macros and partitions with their places, the pins, and the
# supply nets' wiring. Standard cells and signal wiring may differ.

import argparse
import re
import sys


def say(text):
    print(f"frame-compare: {text}", flush=True)


class FrameError(Exception):
    pass


def sections(path):
    """The DEF's statements by section, each statement joined on one line"""
    try:
        text = open(path).read()
    except OSError as error:
        raise FrameError(f"cannot read {path}: {error}")
    found = {"DIEAREA": [], "ROW": [], "COMPONENTS": [], "PINS": [], "SPECIALNETS": []}
    current = None
    statement = []
    for line in text.split("\n"):
        stripped = line.strip()
        if current is None:
            word = stripped.split(" ", 1)[0]
            if word in ("DIEAREA", "ROW"):
                found[word].append(stripped)
            elif word in ("COMPONENTS", "PINS", "SPECIALNETS"):
                current = word
            continue
        if stripped == f"END {current}":
            current = None
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            found[current].append(" ".join(statement))
            statement = []
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"):
        if not found[name]:
            raise FrameError(f"{path} has no {name} section")
    return found


def macros(statements):
    """Components that are not standard cells: SRAMs and partitions"""
    placed = {}
    for statement in statements:
        match = re.match(r"^- (\S+) (\S+) .*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise FrameError(f"component not understood: {statement[:100]}")
        name, master = match.group(1), match.group(2)
        if master.startswith("sg13g2_"):
            continue
        placed[name] = (master, match.group(3), match.group(4), match.group(5), match.group(6))
    return placed


def pins(statements):
    return {statement.split()[1]: statement for statement in statements}


def wiring(statements):
    """Each supply net's wiring, without the list of pins that it joins"""
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        start = statement.find("+ ROUTED")
        if start < 0:
            raise FrameError(f"supply net {name} has no wiring")
        nets[name] = sorted(re.split(r" NEW ", statement[start + len("+ ROUTED "):].rstrip(" ;")))
    return nets


def compare(name, before, after, failures):
    if isinstance(before, dict):
        keys = sorted(set(before) | set(after))
        differ = [key for key in keys if before.get(key) != after.get(key)]
        total = len(keys)
    else:
        differ = [] if before == after else ["statement"]
        total = 1
    if differ:
        failures.append(name)
        say(f"{name}: FAIL, {len(differ)} of {total} differ")
        for key in differ[:10]:
            say(f"  {key}: before {str(before.get(key) if isinstance(before, dict) else before)[:120]}")
            say(f"  {key}: after  {str(after.get(key) if isinstance(after, dict) else after)[:120]}")
    else:
        say(f"{name}: PASS, {total} compared, no difference")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the reference layout")
    parser.add_argument("--after", required=True, help="DEF of the new layout")
    arguments = parser.parse_args()
    try:
        before = sections(arguments.before)
        after = sections(arguments.after)
        say(f"{arguments.before} against {arguments.after}")
        failures = []
        compare("die", before["DIEAREA"], after["DIEAREA"], failures)
        compare("rows", {row.split()[1]: row for row in before["ROW"]},
                {row.split()[1]: row for row in after["ROW"]}, failures)
        compare("macros", macros(before["COMPONENTS"]), macros(after["COMPONENTS"]), failures)
        compare("pins", pins(before["PINS"]), pins(after["PINS"]), failures)
        before_nets, after_nets = wiring(before["SPECIALNETS"]), wiring(after["SPECIALNETS"])
        for net in sorted(set(before_nets) | set(after_nets)):
            compare(f"supply {net}", {"wiring": before_nets.get(net)}, {"wiring": after_nets.get(net)}, failures)
        if not macros(before["COMPONENTS"]):
            raise FrameError(f"{arguments.before} places no macro")
    except FrameError as error:
        say(f"FAIL {error}")
        return 1
    if failures:
        say(f"FAIL {', '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
