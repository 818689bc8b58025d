#!/usr/bin/env python3
"""Noise-margin decks of the kit's cells"""

import argparse
import os
import re
import sys

CORNERS = {
    'slow': ('mos_ss', 1.08, 125),
    'typ': ('mos_tt', 1.20, 25),
    'fast': ('mos_ff', 1.32, -40),
}

# Swept pin and the levels that hold the other inputs at their
# non-controlling values, for the cells that carry most of the design's nets
CASES = [
    ('sg13g2_inv_1', 'Y', 'A', {}),
    ('sg13g2_buf_1', 'X', 'A', {}),
    ('sg13g2_nand2_1', 'Y', 'A', {'B': 1}),
    ('sg13g2_nand2_1', 'Y', 'B', {'A': 1}),
    ('sg13g2_nor2_1', 'Y', 'A', {'B': 0}),
    ('sg13g2_nor2_1', 'Y', 'B', {'A': 0}),
    ('sg13g2_a21oi_1', 'Y', 'A1', {'A2': 1, 'B1': 0}),
    ('sg13g2_a21oi_1', 'Y', 'B1', {'A1': 0, 'A2': 0}),
    ('sg13g2_o21ai_1', 'Y', 'A1', {'A2': 0, 'B1': 1}),
    ('sg13g2_o21ai_1', 'Y', 'B1', {'A1': 1, 'A2': 0}),
    ('sg13g2_a22oi_1', 'Y', 'A1', {'A2': 1, 'B1': 0, 'B2': 0}),
    ('sg13g2_a22oi_1', 'Y', 'B2', {'A1': 0, 'A2': 0, 'B1': 1}),
    ('sg13g2_nand2b_1', 'Y', 'A_N', {'B': 1}),
    ('sg13g2_nor2b_1', 'Y', 'B_N', {'A': 0}),
    ('sg13g2_xnor2_1', 'Y', 'A', {'B': 0}),
    ('sg13g2_mux2_1', 'X', 'S', {'A0': 0, 'A1': 1}),
]
TIES = [('sg13g2_tiehi', 'L_HI', 'high'), ('sg13g2_tielo', 'L_LO', 'low')]

# Output offset from the rail at which a tie cell's resistance is taken
TIE_OFFSETS = (0.05, 0.4)


def subcircuits(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\.subckt\s+(\S+)\s+(.*)', line, re.I)
            if match:
                ports[match.group(1)] = match.group(2).split()
    return ports


def deck(corner, cells, folder):
    model, supply, temperature = CORNERS[corner]
    lines = [
        f'* Noise margins of the kit cells at the {corner} corner, written by tests/cases/noise/margin_deck.py',
        f'.lib cornerMOSlv.lib {model}',
        '.include sg13g2_stdcell.spice',
        f'.temp {temperature}',
        f'vdd vdd 0 {supply}',
        'vss vss 0 0',
    ]
    control = ['.control', 'set wr_singlescale', 'set wr_vecnames']
    for index, (cell, output, pin, held) in enumerate(CASES):
        if cell not in cells:
            raise SystemExit(f'margin_deck: {cell} is not in the kit netlist')
        nodes = []
        for port in cells[cell]:
            if port == pin:
                nodes.append(f'in{index}')
            elif port == output:
                nodes.append(f'out{index}')
            elif port in ('VDD', 'VSS'):
                nodes.append(port.lower())
            elif port in held:
                nodes.append('vdd' if held[port] else 'vss')
            else:
                raise SystemExit(f'margin_deck: {cell} pin {port} has no level')
        lines.append(f'x{index} {" ".join(nodes)} {cell}')
        lines.append(f'vin{index} in{index} 0 0')
        control.append(f'dc vin{index} 0 {supply} 0.001')
        control.append(f'wrdata {folder}/{corner}_{index}.dat v(out{index})')
    for index, (cell, output, level) in enumerate(TIES):
        nodes = [f'tie{index}' if port == output else port.lower() for port in cells[cell]]
        lines.append(f'xt{index} {" ".join(nodes)} {cell}')
        lines.append(f'vt{index} tie{index} 0 0')
        low, high = TIE_OFFSETS
        if level == 'high':
            control.append(f'dc vt{index} {supply - high:.3f} {supply - low:.3f} 0.001')
        else:
            control.append(f'dc vt{index} {low:.3f} {high:.3f} 0.001')
        control.append(f'wrdata {folder}/{corner}_tie_{level}.dat i(vt{index})')
    control += ['quit', '.endc']
    return '\n'.join(lines + control + ['.end']) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help="the kit's SPICE netlist of the standard cells")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        sys.exit(f'margin_deck: missing {args.netlist}')
    cells = subcircuits(args.netlist)
    os.makedirs(args.out, exist_ok=True)
    for corner in CORNERS:
        path = os.path.join(args.out, f'margin_{corner}.sp')
        with open(path, 'w') as handle:
            handle.write(deck(corner, cells, os.path.abspath(args.out)))
        print(f'margin_deck: wrote {path}')


if __name__ == '__main__':
    main()
