#!/usr/bin/env python3
# Drop one register's reset in a copy of the RTL
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("break: usage: drop_reset.py FILE REGISTER")
        return 1
    path, register = sys.argv[1], sys.argv[2]
    lines = open(path).read().split("\n")
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*[0-9]*'[bdh][0-9a-fA-F_]+\s*;\s*$")
    condition = None
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(", line):
            condition = line
        if assignment.match(line) and condition and re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", condition):
            # Leave a null statement, so that an if without begin still parses
            lines[number] = re.match(r"^\s*", line).group(0) + ";"
            open(path, "w").write("\n".join(lines))
            print("break: dropped the reset of %s at %s line %d" % (register, path, number + 1))
            return 0
    print("break: no reset assignment of %s in %s" % (register, path))
    return 1


if __name__ == "__main__":
    sys.exit(main())
