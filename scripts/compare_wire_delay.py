"""Compare the wire delay at each load between two parasitic sources of the
same nets, as written by flow/common/wire_delay.tcl."""
import argparse
import sys

import numpy as np


def read(path):
    delays = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"compare_wire_delay: unparsed line in {path}: {line.rstrip()}")
            net, span, loads, pin, delay = fields
            delays[(net, pin)] = (float(span), int(loads), float(delay))
    return delays


def ratio(estimate, measured):
    return measured.sum() / estimate.sum()


def slope(estimate, measured):
    # Least squares line through the pairs, with an offset.
    matrix = np.vstack([estimate, np.ones_like(estimate)]).T
    return np.linalg.lstsq(matrix, measured, rcond=None)[0][0]


def line(label, estimate, measured):
    print(f"{label:<28} {len(estimate):6d} pins  sum ratio {ratio(estimate, measured):.2f}  slope {slope(estimate, measured):.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extraction")
    arguments = parser.parse_args()

    estimate = read(arguments.estimate)
    extraction = read(arguments.extraction)
    common = sorted(set(estimate) & set(extraction))
    if len(common) < 1000:
        sys.exit(f"compare_wire_delay: only {len(common)} load pins in both files")

    span = np.array([estimate[key][0] for key in common])
    loads = np.array([estimate[key][1] for key in common])
    before = np.array([estimate[key][2] for key in common])
    after = np.array([extraction[key][2] for key in common])

    print("extraction against estimate")
    line("all", before, after)
    for low, high in ((15, 30), (30, 60), (60, 120), (120, 10000)):
        chosen = (span >= low) & (span < high)
        if chosen.any():
            line(f"span {low} to {high} um", before[chosen], after[chosen])
    for low, high in ((1, 6), (6, 20), (20, 10000)):
        chosen = (loads >= low) & (loads < high)
        if chosen.any():
            line(f"{low} to {high} loads", before[chosen], after[chosen])


if __name__ == "__main__":
    main()
