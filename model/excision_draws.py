"""Suppression of the pulsed tone of the cw_excision check over many noise draws.

Runs cw_bursts of test_model.py, the model's excision check, with only its
noise seed changed, and prints each draw's bursts and the spread over all of
them. With --floor it fails if any burst is suppressed by less than the floor.
"""

import argparse
import multiprocessing
import sys

import numpy as np

import test_model


def draw(seed):
    suppression, flagged = test_model.cw_bursts(seed)
    return seed, [float(value) for value in suppression], int(flagged)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", type=int, default=1000, help="first noise seed")
    parser.add_argument("--count", type=int, default=300, help="number of noise draws")
    parser.add_argument("--jobs", type=int, default=8, help="worker processes")
    parser.add_argument("--floor", type=float, help="fail if any burst is suppressed by less than this, in dB")
    parser.add_argument("--mark", type=float, default=63.0, help="count the draws with a burst under this, in dB")
    options = parser.parse_args()
    if options.count < 1:
        print("excision-draws: no draw to run")
        return 1

    seeds = range(options.first, options.first + options.count)
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(draw, seeds)

    bursts = []
    short = 0
    unflagged = 0
    marked = 0
    for seed, suppression, flagged in results:
        print("seed %d: %s dB, %d flags in subbands 36 to 39" % (seed, " ".join("%.1f" % value for value in suppression), flagged))
        if len(suppression) != 3:
            short += 1
        if flagged == 0:
            unflagged += 1
        if suppression and min(suppression) < options.mark:
            marked += 1
        bursts.extend(suppression)

    values = np.array(bursts)
    print("draws %d (seeds %d to %d), bursts %d" % (len(results), options.first, options.first + options.count - 1, len(values)))
    print("suppression lowest %.1f dB, 5th percentile %.1f dB, median %.1f dB, highest %.1f dB" % (
        values.min(), np.percentile(values, 5), np.median(values), values.max()))
    print("draws with a burst under %.1f dB: %d of %d" % (options.mark, marked, len(results)))
    failed = False
    if short:
        print("FAIL: %d draws did not measure 3 bursts" % short)
        failed = True
    if unflagged:
        print("FAIL: %d draws raised no flag in subbands 36 to 39" % unflagged)
        failed = True
    if options.floor is not None:
        low = sum(1 for value in values if value < options.floor)
        if low:
            print("FAIL: %d bursts under the floor of %.1f dB" % (low, options.floor))
            failed = True
        else:
            print("every burst at or above the floor of %.1f dB" % options.floor)
    print("excision-draws: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
