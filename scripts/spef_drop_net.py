#!/usr/bin/env python3
"""SPEF with one loaded net removed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--net", help="name of the net to remove; default the first net with a load")
    arguments = parser.parse_args()

    with open(arguments.spef) as handle:
        text = handle.read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))

    # Find the first net, or the named one, that drives a cell input
    removed = None
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        key = match.group(1)
        name = names.get(key.lstrip("*"), key)
        if arguments.net is not None:
            if name != arguments.net:
                continue
        else:
            connections = match.group(0).split("*CAP", 1)[0]
            if not re.search(r"^\*I \S+ I\b", connections, re.M):
                continue
        removed = (match.start(), match.end(), name)
        break
    if removed is None:
        sys.exit(f"spef_drop_net: no net to remove in {arguments.spef}")

    start, end, name = removed
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + text[end:])
    print(f"spef_drop_net: removed net {name} from {arguments.spef}, wrote {arguments.output}")


if __name__ == "__main__":
    main()
