#!/usr/bin/env python3
"""Hold at the fast corner, the flow's reading against sign-off's.

Usage: hold_compare.py FLOW.tsv SIGNOFF.tsv [COUNT]

FLOW.tsv is the ECO stage's table of its worst hold endpoints at the fast
corner (reports/final_hold_fast.tsv), SIGNOFF.tsv the hold table that
scripts/clock_measure.tcl writes on sign-off's export and parasitics at the
fast corner. Both have the columns endpoint and slack (ns). The COUNT worst
endpoints of sign-off (20 by default) are listed with both readings and
their difference in ps; an endpoint that the flow's table lacks is shown as
such and counted. A table without rows or a slack that does not parse stops
the script.
"""
import csv
import sys


def load(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"hold_compare: cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not {"endpoint", "slack"} <= set(reader.fieldnames):
            sys.exit(f"hold_compare: {path} lacks the columns endpoint and slack")
        for number, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack"])
            except (TypeError, ValueError):
                sys.exit(f"hold_compare: {path}:{number}: cannot read slack '{row.get('slack')}'")
            endpoint = row["endpoint"]
            table[endpoint] = min(slack, table.get(endpoint, slack))
    if not table:
        sys.exit(f"hold_compare: {path} holds no endpoint")
    return table


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    flow, signoff = load(sys.argv[1]), load(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    worst = sorted(signoff, key=signoff.get)[:count]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Endpoint\n     - Sign-off (ns)\n     - Flow (ns)\n     - Flow less sign-off (ps)")
    largest = 0.0
    missing = 0
    for endpoint in worst:
        if endpoint in flow:
            difference = (flow[endpoint] - signoff[endpoint]) * 1e3
            largest = max(largest, abs(difference))
            flow_text, difference_text = f"{flow[endpoint]:+.4f}", f"{difference:+.1f}"
        else:
            missing += 1
            flow_text, difference_text = "not among the flow's worst", "-"
        print(f"   * - ``{endpoint}``\n     - {signoff[endpoint]:+.4f}\n     - {flow_text}\n     - {difference_text}")
    print()
    print(f"Largest difference {largest:.1f} ps over {count - missing} endpoints; "
          f"{missing} of sign-off's {count} worst not in the flow's table. "
          f"Worst: sign-off {min(signoff.values()):+.4f} ns, flow {min(flow.values()):+.4f} ns.")


if __name__ == "__main__":
    main()
