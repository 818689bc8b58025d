#!/usr/bin/env python3
"""Bank network with one TopMetal1 strap taken out"""

import re
import sys

# Write the bank's network without the wire of its first TopMetal1 strap,
# so that the top's vias onto that strap find nothing to join
source, target = sys.argv[1], sys.argv[2]
wire = re.compile(r'^R\S* Node_TopMetal1_(\d+)_\d+ Node_TopMetal1_(\d+)_\d+ ')
columns = set()
with open(source) as handle:
    lines = handle.readlines()
for line in lines:
    match = wire.match(line)
    if match and match.group(1) == match.group(2):
        columns.add(int(match.group(1)))
if not columns:
    sys.exit(f"cut-strap: no TopMetal1 strap in {source}")
column = min(columns)
removed = 0
with open(target, 'w') as handle:
    for line in lines:
        match = wire.match(line)
        if match and int(match.group(1)) == column and int(match.group(2)) == column:
            removed += 1
            continue
        handle.write(line)
print(f"cut-strap: took out {removed} resistors of the strap at x = {column / 1000:.2f} um")
