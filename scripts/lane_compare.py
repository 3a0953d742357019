#!/usr/bin/env python3
"""AFE lanes of two lane reports, lane by lane.

Usage: lane_compare.py BEFORE.rst AFTER.rst [--limit-ps LIMIT]

Each file is a lane report written by scripts/lane_report.tcl (such as
handoff/lane_report.rst). For each corner and each lane and edge, the
offsets from the clock and the setup and hold slack of both reports are
set side by side, in ns, with the change of the offset in ps. A report
whose corners, lanes or edges differ from the other's, or a row that does
not parse, stops the script. With --limit-ps, a lane and edge whose
offset moved by more than LIMIT ps is named on a FAIL line and the script
exits with 1.
"""
import re
import sys

CORNER = re.compile(r"^(slow|fast|typ)_\S+$")


def load(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"lane_compare: cannot read {path}: {error}")
    corner = None
    lane_table = False
    rows = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if CORNER.match(line) and index + 1 < len(lines) and set(lines[index + 1]) == {"-"}:
            corner = line
        elif line.startswith("   * - ") and corner is not None:
            cells = [line[7:]]
            index += 1
            while index < len(lines) and lines[index].startswith("     - "):
                cells.append(lines[index][7:])
                index += 1
            if cells[0] in ("Lane", "Edge") or not cells[0].startswith("afe_"):
                lane_table = cells[0] == "Lane" if cells[0] in ("Lane", "Edge") else lane_table
                continue
            if not lane_table:
                continue
            if len(cells) != 9:
                sys.exit(f"lane_compare: {path}: a row of {len(cells)} cells at {cells[0]}")
            try:
                offset, setup, hold = float(cells[5]), float(cells[6]), float(cells[7])
            except ValueError:
                sys.exit(f"lane_compare: {path}: cannot read the figures of {cells[0]} {cells[1]}")
            rows[(corner, cells[0], cells[1])] = (offset, setup, hold, cells[8])
            continue
        index += 1
    if not rows:
        sys.exit(f"lane_compare: {path} holds no lane")
    return rows


def main():
    arguments = sys.argv[1:]
    limit = None
    if len(arguments) == 4 and arguments[2] == "--limit-ps":
        try:
            limit = float(arguments[3])
        except ValueError:
            sys.exit(__doc__)
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    before, after = load(arguments[0]), load(arguments[1])
    if set(before) != set(after):
        sys.exit("lane_compare: the reports hold different corners, lanes or edges")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Corner\n     - Lane\n     - Edge\n     - Offset before\n     - Offset after\n"
          "     - Change (ps)\n     - Setup after\n     - Hold after\n     - Result after")
    for key in sorted(before, key=lambda k: (k[0] != "slow_1p08V_125C", k[1], k[2])):
        b, a = before[key], after[key]
        print(f"   * - {key[0]}\n     - {key[1]}\n     - {key[2]}\n     - {b[0]:+.3f}\n     - {a[0]:+.3f}\n"
              f"     - {(a[0] - b[0]) * 1e3:+.0f}\n     - {a[1]:.3f}\n     - {a[2]:.3f}\n     - {a[3]}")
    for corner in sorted({k[0] for k in before}):
        spread = [after[k][0] for k in after if k[0] == corner]
        old = [before[k][0] for k in before if k[0] == corner]
        print(f"\n{corner}: offsets {min(old):+.3f} to {max(old):+.3f} before, "
              f"{min(spread):+.3f} to {max(spread):+.3f} after.", end="")
    print()
    if limit is None:
        return
    moved = [key for key in before if abs(after[key][0] - before[key][0]) * 1e3 > limit + 1e-6]
    for key in sorted(moved):
        print(f"FAIL lane:{key[0]}:{key[1]}:{key[2]} offset moved "
              f"{(after[key][0] - before[key][0]) * 1e3:+.0f} ps, at most {limit:g}")
    if moved:
        sys.exit(1)
    print(f"PASS lanes: {len(before)} lanes and edges within {limit:g} ps")


if __name__ == "__main__":
    main()
