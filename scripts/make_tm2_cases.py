#!/usr/bin/env python3
"""TopMetal2 test layouts"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases')
    parser.add_argument('folder')
    parser.add_argument('--layer', default='134/0', help='TopMetal2 drawing layer and datatype')
    arguments = parser.parse_args()

    # Read the cases and their verdicts
    layer, datatype = (int(value) for value in arguments.layer.split('/'))
    cases = []
    with open(arguments.cases) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'case' and len(words) == 3 and words[2] in ('pass', 'fail'):
                cases.append((words[1], words[2], []))
            elif words[0] == 'box' and len(words) == 5 and cases:
                cases[-1][2].append([float(value) for value in words[1:]])
            else:
                sys.exit(f"tm2 cases: {arguments.cases} line {number} not understood: {line.strip()}")
    # Write one layout for each case
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, 'verdicts.txt'), 'w') as verdicts:
        for name, verdict, boxes in cases:
            layout = db.Layout()
            layout.dbu = 0.001
            cell = layout.create_cell(name)
            index = layout.layer(layer, datatype)
            for x0, y0, x1, y1 in boxes:
                cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))
            layout.write(os.path.join(arguments.folder, f"{name}.gds"))
            verdicts.write(f"{name} {verdict}\n")
    print(f"tm2 cases: wrote {len(cases)} layouts to {arguments.folder}")


if __name__ == '__main__':
    main()
