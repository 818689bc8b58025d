#!/usr/bin/env python3
"""Hand-worked cases of the windowed aggressor sum"""

import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'scripts'))

from noise import window_sum  # noqa: E402

PERIOD = 6.516

# Peaks in mV, windows in ns (None switches at any time), and the expected sum
CASES = [
    ('disjoint windows take the larger', [100, 80], [(0.5, 1.0), (2.0, 3.0)], 100),
    ('overlapping windows add', [100, 80], [(0.5, 2.5), (2.0, 3.0)], 180),
    ('touching ends add', [100, 80], [(0.5, 2.0), (2.0, 3.0)], 180),
    ('a window one period later overlaps', [100, 80], [(0.5, 1.0), (0.5 + PERIOD, 1.0 + PERIOD)], 180),
    ('a window that wraps meets an early one', [100, 80], [(6.0, 7.0), (0.2, 0.4)], 180),
    ('a window that wraps misses a late one', [100, 80], [(6.0, 7.0), (1.0, 5.0)], 100),
    ('an unknown window adds to the best time', [100, 80, 30], [(0.5, 1.0), (2.0, 3.0), None], 130),
    ('a window of a whole period adds everywhere', [100, 80], [(0.0, PERIOD), (2.0, 3.0)], 180),
    ('three windows meet at one time only', [50, 60, 70, 40], [(0.0, 2.0), (1.5, 3.0), (2.5, 4.0), (1.8, 2.6)], 170),
    ('no aggressor', [], [], 0),
]


def main():
    failed = 0
    for title, peaks, spans, expected in CASES:
        total, mask = window_sum(numpy.array(peaks, dtype=float), spans, PERIOD)
        used = float(numpy.array(peaks, dtype=float)[mask].sum()) if peaks else 0.0
        good = abs(total - expected) < 1e-6 and abs(used - expected) < 1e-6
        failed += not good
        print(f'window_cases: {"pass" if good else "FAIL"} {title}: {total:.1f} mV, expected {expected} mV')
    if failed:
        print(f'window_cases: FAIL {failed} of {len(CASES)} cases')
        return 1
    print(f'window_cases: PASS {len(CASES)} cases')
    return 0


if __name__ == '__main__':
    sys.exit(main())
