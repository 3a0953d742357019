#!/usr/bin/env python3
#------------------------------------------------------------------------------
# arrival_compare.py
# clk_core sink arrivals of two layouts compared
#------------------------------------------------------------------------------
"""Compare the clk_core arrival at every sink of two clock measurements.

Reads TAG_sinks.tsv of scripts/clock_measure.tcl for a reference and a
changed layout at one corner. Fails when a sink is missing from either,
when a line cannot be read, or when any arrival moved by more than the
limit.
"""

import argparse
import csv
import sys


def arrivals(path):
    table = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    table[row["pin"]] = float(row["arrival"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"FAIL arrivals: unparsed line in {path}: {row}")
    except OSError as error:
        sys.exit(f"FAIL arrivals: cannot read {path}: {error}")
    if not table:
        sys.exit(f"FAIL arrivals: {path} holds no sink")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="TAG_sinks.tsv of the reference layout")
    parser.add_argument("changed", help="TAG_sinks.tsv of the changed layout")
    parser.add_argument("--limit-ps", type=float, default=2.0)
    arguments = parser.parse_args()

    reference = arrivals(arguments.reference)
    changed = arrivals(arguments.changed)
    missing = sorted(set(reference) ^ set(changed))
    if missing:
        print(f"FAIL arrivals: {len(missing)} sinks in one measurement only, such as {missing[:3]}")
        sys.exit(1)

    moves = sorted(((changed[pin] - reference[pin]) * 1000.0, pin) for pin in reference)
    worst = max(moves, key=lambda move: abs(move[0]))
    over = [move for move in moves if abs(move[0]) > arguments.limit_ps]
    print(f"arrivals: {len(moves)} sinks, moves {moves[0][0]:+.2f} to {moves[-1][0]:+.2f} ps, "
          f"worst {worst[0]:+.2f} ps at {worst[1]}")
    if over:
        print(f"FAIL arrivals: {len(over)} sinks moved by more than {arguments.limit_ps} ps")
        sys.exit(1)
    print(f"PASS arrivals: every sink within {arguments.limit_ps} ps")


if __name__ == "__main__":
    main()
