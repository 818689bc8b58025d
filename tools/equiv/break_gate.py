#!/usr/bin/env python3
"""Copy a netlist with one NAND gate turned into a NOR."""

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: break_gate.py NETLIST COPY [INSTANCE]")
    source, copy = sys.argv[1:3]
    wanted = sys.argv[3] if len(sys.argv) == 4 else None

    with open(source) as handle:
        text = handle.read()

    # Find the gate, by name or the first in the file
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\()", re.M)
    for match in pattern.finditer(text):
        if wanted is None or match.group(3) == wanted:
            break
    else:
        sys.exit("break_gate: no sg13g2_nand2_1 %sin %s" % ("named %s " % wanted if wanted else "", source))

    # Swap the cell, whose pins A, B and Y the NOR shares
    broken = match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + match.group(4)
    text = text[:match.start()] + broken + text[match.end():]

    with open(copy, "w") as handle:
        handle.write("// Fault copy of %s made by tools/equiv/break_gate.py, %s is a NOR\n" % (source, match.group(3)))
        handle.write(text)
    print("equiv: fault: %s turned from sg13g2_nand2_1 into sg13g2_nor2_1" % match.group(3))


if __name__ == "__main__":
    main()
