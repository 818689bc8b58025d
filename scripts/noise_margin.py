#!/usr/bin/env python3
"""DC noise margins of the kit's cells and the glitch threshold"""

import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'noise'))

import margin_deck  # noqa: E402


def fail(text):
    print(f'noise-margin: FAIL {text}', flush=True)
    sys.exit(1)


def read_curve(path):
    if not os.path.isfile(path):
        fail(f'ngspice wrote no {path}')
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                fail(f'{path}: cannot read {line.strip()!r}')
            try:
                points.append((float(fields[0]), float(fields[1])))
            except ValueError:
                if points:
                    fail(f'{path}: cannot read {line.strip()!r}')
    if len(points) < 10:
        fail(f'{path} holds {len(points)} points')
    return points


def margins(points, supply):
    """VIL and VIH at the unity-gain points, and both margins

    VOL and VOH are the outputs at the unity-gain points of the other side,
    so NM_L = VIL - VOL and NM_H = VOH - VIH hold for a chain of equal gates.
    """
    gains = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        gains.append(((x0 + x1) / 2, (y1 - y0) / (x1 - x0), (y0 + y1) / 2))
    steep = [index for index, (x, gain, y) in enumerate(gains) if abs(gain) >= 1.0]
    if not steep:
        fail('transfer curve never reaches unity gain')
    low, high = gains[steep[0]], gains[steep[-1]]
    inverting = points[0][1] > points[-1][1]
    if abs(points[0][1] - points[-1][1]) < 0.8 * supply:
        fail('output does not swing between the rails')
    vil, vih = low[0], high[0]
    if inverting:
        voh, vol = low[2], high[2]
    else:
        vol, voh = low[2], high[2]
    return vil, vih, vol, voh, vil - vol, voh - vih


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spiceinit', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', default='4')
    args = parser.parse_args()
    for path in (args.netlist, args.spiceinit):
        if not os.path.isfile(path):
            fail(f'missing {path}')
    if shutil.which('ngspice') is None:
        fail('ngspice is not installed')

    os.makedirs(args.work, exist_ok=True)
    cells = margin_deck.subcircuits(args.netlist)
    shutil.copy(args.spiceinit, os.path.join(args.work, '.spiceinit'))
    environment = dict(os.environ, PDK='ihp-sg13g2', OMP_NUM_THREADS=args.threads)
    rows = []
    ties = {}
    for corner, (model, supply, temperature) in margin_deck.CORNERS.items():
        path = os.path.join(args.work, f'margin_{corner}.sp')
        with open(path, 'w') as handle:
            handle.write(margin_deck.deck(corner, cells, os.path.abspath(args.work)))
        for name in os.listdir(args.work):
            if name.startswith(f'{corner}_') and name.endswith('.dat'):
                os.remove(os.path.join(args.work, name))
        print(f'noise-margin: ngspice at the {corner} corner ({model}, {supply} V, {temperature} C)', flush=True)
        log = os.path.join(args.work, f'margin_{corner}.log')
        with open(log, 'w') as handle:
            result = subprocess.run(['ngspice', '-b', os.path.basename(path)], cwd=args.work, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0:
            fail(f'ngspice exited {result.returncode}, see {log}')
        for index, (cell, output, pin, held) in enumerate(margin_deck.CASES):
            points = read_curve(os.path.join(args.work, f'{corner}_{index}.dat'))
            rows.append((corner, cell, pin, supply) + margins(points, supply))
        for index, (cell, output, level) in enumerate(margin_deck.TIES):
            points = read_curve(os.path.join(args.work, f'{corner}_tie_{level}.dat'))
            rail = supply if level == 'high' else 0.0
            resistance = max(abs(voltage - rail) / abs(current) for voltage, current in points if current != 0.0)
            ties[(corner, level)] = resistance / 1000.0

    least = min(rows, key=lambda row: min(row[8], row[9]))
    threshold = min(least[8], least[9])
    lines = [
        '# Glitch threshold and tie-cell holding resistance, written by scripts/noise_margin.py',
        '# from ngspice runs of the decks of tests/cases/noise/margin_deck.py.',
        '# corner cell pin supply VIL VIH VOL VOH NM_L NM_H, in V',
    ]
    for row in rows:
        lines.append('# ' + ' '.join([row[0], row[1], row[2]] + [f'{value:.3f}' for value in row[3:]]))
    side = 'NM_L' if least[8] <= least[9] else 'NM_H'
    lines.append(f'# least margin {side} of {least[1]} pin {least[2]} at the {least[0]} corner')
    lines.append(f'threshold {threshold:.4f}')
    for corner in margin_deck.CORNERS:
        corner_rows = [row for row in rows if row[0] == corner]
        lines.append(f'margin_{corner} {min(min(row[8], row[9]) for row in corner_rows):.4f}')
        lines.append(f'tie_high_{corner} {ties[(corner, "high")]:.4f}')
        lines.append(f'tie_low_{corner} {ties[(corner, "low")]:.4f}')
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for corner in margin_deck.CORNERS:
        corner_rows = [row for row in rows if row[0] == corner]
        worst = min(corner_rows, key=lambda row: min(row[8], row[9]))
        print(f'noise-margin: {corner} least margin {min(worst[8], worst[9]) * 1000:.1f} mV on {worst[1]} pin {worst[2]}, '
              f'tie cells {ties[(corner, "high")]:.2f} and {ties[(corner, "low")]:.2f} kOhm', flush=True)
    print(f'noise-margin: threshold {threshold * 1000:.1f} mV ({side} of {least[1]} pin {least[2]} at the {least[0]} corner), '
          f'wrote {args.out}', flush=True)


if __name__ == '__main__':
    main()
