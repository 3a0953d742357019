#!/usr/bin/env python3
"""Power by group from sign-off's per-instance power table.

Usage: power_groups.py INSTANCES.TSV [INSTANCES.TSV ...]

Each file is the power/instances.tsv of a sign-off run (instance, cell,
internal, switching, leakage and total power in W, at the typical corner
with the workload's activity). Cells are grouped as:
  clock network  trunk, tree, balance and feed buffers, clock gates,
                 clock multiplexers and delay cells on clock roots
  registers      flip-flops and latches
  memories       the SRAM macros
  logic          all other cells
and a reStructuredText table gives each group's power in mW, one column a
file. A line that does not parse stops the script.
"""
import csv
import re
import sys

CLOCK = re.compile(r"^(ctrunk_|cscan_|clkbuf_|clkload|hclk_delay|scan_afe_trim|scan_bus_trim)"
                   r"|_clock_mux\.mux$|clock_gate")
REGISTER = re.compile(r"^sg13g2_(sdf|df|dl)")
GROUPS = ("clock network", "registers", "memories", "logic")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    if CLOCK.search(instance) or cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def load(path):
    sums = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"power_groups: cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power_groups: {path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: {path}:{number}: cannot read total_w '{row.get('total_w')}'")
            group = group_of(row["instance"], row["cell"])
            sums[group] += total
            counts[group] += 1
    if not sum(counts.values()):
        sys.exit(f"power_groups: {path} holds no instance")
    return sums, counts


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    results = [load(path) for path in sys.argv[1:]]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Group\n" + "".join(f"     - {path} (mW, cells)\n" for path in sys.argv[1:]), end="")
    for group in GROUPS:
        cells = "".join(f"     - {sums[group] * 1e3:.2f} ({counts[group]})\n" for sums, counts in results)
        print(f"   * - {group}\n{cells}", end="")
    totals = "".join(f"     - {sum(sums.values()) * 1e3:.2f}\n" for sums, _ in results)
    print(f"   * - total\n{totals}")


if __name__ == "__main__":
    main()
