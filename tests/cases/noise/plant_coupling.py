#!/usr/bin/env python3
"""Planted crosstalk faults in a copy of a SPEF"""

import argparse
import sys


def nets(lines):
    start = None
    for index, line in enumerate(lines):
        if line.startswith('*D_NET'):
            start = index
        elif line.startswith('*END') and start is not None:
            yield start, index
            start = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('out')
    parser.add_argument('--kind', choices=('coupling', 'driver', 'line'), required=True)
    parser.add_argument('--driver-cell', default='sg13g2_inv_1')
    parser.add_argument('--factor', type=float, default=10.0)
    parser.add_argument('--windows', help='take only a coupling to a net that switches in these windows')
    args = parser.parse_args()
    switching = None
    if args.windows:
        with open(args.windows) as handle:
            switching = {line.split('\t')[0].replace('\\', '') for line in handle
                         if not line.startswith('#') and line.split('\t')[1] in ('window', 'always')}
    with open(args.spef) as handle:
        lines = handle.readlines()
    names = {}
    for line in lines:
        if line.startswith('*D_NET'):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith('*') and fields[0][1:].isdigit():
            names[fields[0]] = fields[1].replace('\\', '')

    # Take the first net that the named cell drives with a coupling to another net's wire
    for start, end in nets(lines):
        body = lines[start:end]
        driver = [line for line in body if line.startswith('*I ') and f' O *D {args.driver_cell}' in line]
        if not driver:
            continue
        key = lines[start].split()[1]
        couplings = [start + offset for offset, line in enumerate(body)
                     if len(line.split()) == 4 and line.split()[2].split(':')[-1].isdigit()
                     and not line.split()[2].startswith(key + ':')]
        if switching is not None:
            couplings = [index for index in couplings
                         if names.get(lines[index].split()[2].split(':')[0]) in switching]
        if couplings:
            break
    else:
        sys.exit(f'plant_coupling: no net driven by {args.driver_cell} with a coupling')
    net = names.get(key, key)

    if args.kind == 'coupling':
        # Raise one coupling to a multiple of the net's whole capacitance
        total = float(lines[start].split()[2])
        index = couplings[0]
        number, own, other, value = lines[index].split()
        planted = args.factor * total
        lines[index] = f'{number} {own} {other} {planted:.6g}\n'
        lines[start] = f'*D_NET {key} {total - float(value) + planted:.6g}\n'
        print(f'plant_coupling: net {net} couples {planted * 1000:.3f} fF (in file units) to {names.get(other.split(":")[0], other)}')
    elif args.kind == 'line':
        # Cut the last field off one resistor line
        index = next(start + offset for offset, line in enumerate(lines[start:end]) if line.startswith('*RES'))
        lines[index + 1] = ' '.join(lines[index + 1].split()[:3]) + '\n'
        print(f'plant_coupling: net {net} has a resistor without its value')
    else:
        # Drop the driver's connection line
        drop = next(start + offset for offset, line in enumerate(lines[start:end]) if ' O *D ' in line)
        del lines[drop]
        print(f'plant_coupling: net {net} has lost its driver entry')
    with open(args.out, 'w') as handle:
        handle.writelines(lines)
    print(f'planted {net}')


if __name__ == '__main__':
    main()
