#!/usr/bin/env python3
"""Tables of the clk_core measurement.

Reads the TAG_sinks.tsv files that scripts/clock_measure.tcl writes and prints
reStructuredText tables: skew and insertion per stage, the split of the spread
into tap imbalance, depth inside a tap, clock-gate branches and memory pins,
each tap's earliest and latest sink, and the change of each sink's arrival
from one parasitic model to another.

Usage: clock_measure.py DIR TAG [TAG ...]
The first tag is the reference of the model comparison.
"""
import csv
import statistics
import sys


def load(folder, tag):
    path = f"{folder}/{tag}_sinks.tsv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"clock_measure: cannot read {path}: {error}")
    if not rows:
        sys.exit(f"clock_measure: {path} holds no sink")
    for row in rows:
        for key in ("arrival", "tap_arrival", "leaf_arrival", "x", "y"):
            try:
                row[key] = float(row[key])
            except ValueError:
                sys.exit(f"clock_measure: {path}: bad {key} '{row[key]}' at {row['pin']}")
        row["levels"] = int(row["levels"])
        row["balance"] = int(row["balance"])
    return {row["pin"]: row for row in rows}


def table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1\n")
    for line in [header] + rows:
        print("   * - " + "\n     - ".join(str(cell) for cell in line))
    print()


def summary(tag, sinks):
    values = [row["arrival"] for row in sinks.values()]
    early = min(sinks.values(), key=lambda row: row["arrival"])
    late = max(sinks.values(), key=lambda row: row["arrival"])
    taps = {}
    for row in sinks.values():
        taps.setdefault(row["tap"], []).append(row)
    tap_arrivals = [rows[0]["tap_arrival"] for rows in taps.values()]
    inside = [row["arrival"] - row["tap_arrival"] for row in sinks.values()]
    by_kind = {}
    for row in sinks.values():
        by_kind.setdefault(row["kind"], []).append(row["arrival"])
    return {
        "tag": tag, "count": len(values), "min": min(values), "max": max(values),
        "skew": max(values) - min(values), "mean": statistics.fmean(values),
        "early": early["pin"], "late": late["pin"],
        "tap_spread": max(tap_arrivals) - min(tap_arrivals),
        "tap_min": min(tap_arrivals), "tap_max": max(tap_arrivals),
        "inside_min": min(inside), "inside_max": max(inside),
        "kinds": {kind: (len(v), min(v), max(v)) for kind, v in by_kind.items()},
        "taps": taps,
    }


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, tags = sys.argv[1], sys.argv[2:]
    data = {tag: load(folder, tag) for tag in tags}
    reference = tags[0]
    pins = set(data[reference])
    for tag in tags[1:]:
        if set(data[tag]) != pins:
            sys.exit(f"clock_measure: {tag} has other sinks than {reference}")
    summaries = {tag: summary(tag, data[tag]) for tag in tags}

    print("Skew and insertion\n------------------\n")
    table(["Model", "Sinks", "Earliest", "Latest", "Skew", "Mean", "Tap spread",
           "Below tap"],
          [[s["tag"], s["count"], f"{s['min']:.3f}", f"{s['max']:.3f}", f"{s['skew']:.3f}",
            f"{s['mean']:.3f}", f"{s['tap_spread']:.3f} ({s['tap_min']:.3f} to {s['tap_max']:.3f})",
            f"{s['inside_min']:.3f} to {s['inside_max']:.3f}"] for s in summaries.values()])
    for s in summaries.values():
        print(f"* {s['tag']}: earliest ``{s['early']}``, latest ``{s['late']}``")
    print()

    print("By kind\n-------\n")
    kinds = sorted({kind for s in summaries.values() for kind in s["kinds"]})
    table(["Model"] + [f"{kind} (count, earliest to latest)" for kind in kinds],
          [[s["tag"]] + [f"{s['kinds'][k][0]}, {s['kinds'][k][1]:.3f} to {s['kinds'][k][2]:.3f}"
                         if k in s["kinds"] else "-" for k in kinds] for s in summaries.values()])

    for tag in tags:
        s = summaries[tag]
        print(f"Taps, {tag}\n{'-' * (len(tag) + 6)}\n")
        rows = []
        for tap, members in sorted(s["taps"].items(), key=lambda item: -max(r["arrival"] for r in item[1])):
            arrivals = [r["arrival"] for r in members]
            free = [r["arrival"] for r in members if r["kind"] == "free"]
            gated = [r["arrival"] for r in members if r["kind"] == "gated"]
            memory = [r["arrival"] for r in members if r["kind"] == "memory"]
            late = max(members, key=lambda r: r["arrival"])
            rows.append([tap, len(members), f"{members[0]['tap_arrival']:.3f}",
                         f"{min(arrivals):.3f}", f"{statistics.fmean(arrivals):.3f}", f"{max(arrivals):.3f}",
                         f"{max(free):.3f}" if free else "-", f"{max(gated):.3f}" if gated else "-",
                         " ".join(f"{v:.3f}" for v in sorted(memory)) or "-",
                         f"{max(r['levels'] for r in members)}/{members[0]['balance']}",
                         f"``{late['pin']}`` ({late['x']:.0f}, {late['y']:.0f})"])
        table(["Tap", "Sinks", "Tap out", "Earliest", "Mean", "Latest", "Latest free",
               "Latest gated", "Memory pins", "Levels/balance", "Latest sink"], rows)

    for tag in tags[1:]:
        print(f"Change from {reference} to {tag}\n{'-' * (len(reference) + len(tag) + 16)}\n")
        rows = []
        taps = {}
        for pin in pins:
            taps.setdefault(data[reference][pin]["tap"], []).append(
                (data[tag][pin]["arrival"] - data[reference][pin]["arrival"],
                 data[tag][pin]["tap_arrival"] - data[reference][pin]["tap_arrival"]))
        for tap, deltas in sorted(taps.items()):
            sink = [d[0] for d in deltas]
            rows.append([tap, f"{deltas[0][1]:+.3f}", f"{min(sink):+.3f}", f"{statistics.fmean(sink):+.3f}",
                         f"{max(sink):+.3f}"])
        table(["Tap", "Tap out", "Sinks, least", "Sinks, mean", "Sinks, most"], rows)


if __name__ == "__main__":
    main()
