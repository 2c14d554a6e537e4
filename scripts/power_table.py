#!/usr/bin/env python3
# ============================================================================
# power_table.py   Sign-off power by cell class and by unit
# ============================================================================
"""Usage: power_table.py INSTANCES_TSV

Reads the per-instance power that the sign-off command writes at the
workload (power/instances.tsv) and prints it by cell class and by unit,
in mW, as the release records give it."""

import collections
import csv
import re
import sys

# Class by master, in this order; the clock tree by the names that its
# builder and the clock ECO's trim give its cells
CLASSES = (
    ("SRAM macros", lambda cell, name: cell.startswith("RM_IHPSG13")),
    ("Clock gates", lambda cell, name: cell == "sg13g2_slgcp_1"),
    ("Flip-flops", lambda cell, name: re.match(r"sg13g2_s?df", cell) is not None),
    ("Clock tree buffers and inverters", lambda cell, name: name.startswith(("clkbuf", "clkinv", "clkload", "clock_trim"))),
    ("Other logic", lambda cell, name: True),
)

# Unit by instance path; cells that the layout adds carry no path
UNITS = (
    ("Entropy decoder", r"^u_decoder[._]"),
    ("History file", r"^u_predictor\.u_history"),
    ("Lane 0", r"^u_predictor\.g_lane\[0\]"),
    ("Lane 1", r"^u_predictor\.g_lane\[1\]"),
    ("Lane 2", r"^u_predictor\.g_lane\[2\]"),
    ("Line, weight and carry stores", r"^u_predictor\.u_(line|weight|carry)_store"),
    ("Predictor, other", r"^u_predictor[._]"),
    ("Register bank", r"^u_regbank"),
    ("Pass control and resets", r"^u_(control|core|register)"),
    ("Cells of the layout (tree, repair, spares, gates of the second level)", r".*"),
)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    by_class = collections.Counter()
    count = collections.Counter()
    by_unit = collections.Counter()
    total = 0.0
    with open(sys.argv[1]) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise SystemExit("power_table: %s has no total_w column" % sys.argv[1])
    for row in rows:
        name = row["instance"].replace("\\", "")
        power = float(row["total_w"]) * 1e3
        total += power
        for label, test in CLASSES:
            if test(row["cell"], name):
                by_class[label] += power
                count[label] += 1
                break
        for label, pattern in UNITS:
            if re.match(pattern, name):
                by_unit[label] += power
                break
    print("%-72s %8s %10s" % ("Class", "Cells", "Power (mW)"))
    for label, _ in CLASSES:
        print("%-72s %8d %10.2f" % (label, count[label], by_class[label]))
    print("%-72s %8d %10.2f" % ("Total", len(rows), total))
    print()
    print("%-72s %10s" % ("Unit", "Power (mW)"))
    for label, _ in UNITS:
        print("%-72s %10.2f" % (label, by_unit[label]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
