#!/usr/bin/env python3
# ============================================================================
# area_table.py   Standard-cell area by class and inserting stage
# ============================================================================
#
# Reads the DEF of each stage of one build, in flow order, and the cells'
# LEF. A cell of the last DEF counts for the first stage from which it is
# present in every later DEF, so that a name that a later repair takes
# again is not credited to the stage that used it first. The class comes
# from the master (flops, clock gates, ties) or from the name that the
# step which inserted the cell gives it. Fillers, antenna diodes and the
# SRAMs are left out.
#
# A stage DEF that is missing, a component line that cannot be read or a
# master without a size in the LEF stops the script with an error.

import argparse
import collections
import os
import re
import sys

STAGES = ["floorplan", "scan_swap", "pdn", "place_global", "gate_levels",
          "reset_tree", "spares", "scan_stitch", "place_detail", "cts",
          "route_global", "route_detail", "clock_eco", "eco", "eco_spef",
          "final"]

# Class, then the rule: ("master", regex) or ("name", regex); first match wins
CLASSES = [
    ("flops",         "master", r"^sg13g2_s?dfrbpq?_\d$"),
    ("clock_gates",   "master", r"^sg13g2_s?lgcp_\d$"),
    ("spare_gates",   "name",   r"^spare_"),
    ("ties",          "master", r"^sg13g2_tie(hi|lo)$"),
    ("rebuffer",      "name",   r"^rebuffer\d+$"),
    ("clock_tree",    "name",   r"^(clkbuf_|clock_trim_|reg_clk_delay)"),
    ("design_rules",  "name",   r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"),
    ("hold",          "name",   r"^hold\d+$"),
    ("remap",         "name",   r"^(remap|clone|split)\d+"),
    ("ports_scan",    "name",   r"^(input|output)\d+$|^scan_(in|out)_buffer_|^port_tie_"),
    ("reset_tree",    "name",   r"^reset_tree_"),
    ("antenna",       "master", r"^sg13g2_antenna"),
]
OTHER = "logic"
SKIP_MASTER = re.compile(r"^sg13g2_(fill|decap)")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if not inside or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"area_table: cannot read component line in {path}: {line.strip()}")
            cells[match.group(1).replace("\\", "")] = match.group(2)
    sys.exit(f"area_table: no COMPONENTS section in {path}")


def classify(name, master):
    for label, kind, pattern in CLASSES:
        if re.search(pattern, master if kind == "master" else name):
            return label
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--last", default="final", help="last stage to read")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-pattern", default=r"^sg13g2_sdfrbp")
    args = parser.parse_args()

    if args.last not in STAGES:
        sys.exit(f"area_table: unknown stage {args.last}")
    stages = STAGES[:STAGES.index(args.last) + 1]
    sizes = read_sizes(args.lef)

    present = []
    for stage in stages:
        path = os.path.join(args.build, stage + ".def")
        if not os.path.exists(path):
            sys.exit(f"area_table: missing {path}")
        present.append(read_components(path))
    last = present[-1]

    cells = collections.Counter()
    area = collections.Counter()
    by_stage = collections.Counter()
    by_stage_cells = collections.Counter()
    sized = collections.Counter()
    scan = plain = 0
    total = 0.0
    for name, master in last.items():
        if SKIP_MASTER.match(master) or master.startswith("RM_"):
            continue
        if master not in sizes:
            sys.exit(f"area_table: no size for {master}")
        first = len(stages) - 1
        while first > 0 and name in present[first - 1]:
            first -= 1
        label = classify(name, master)
        # Growth by sizing since the cell entered; the scan swap is not sizing
        origin = present[max(first, 1)].get(name, master) if first == 0 else present[first][name]
        if origin not in sizes:
            sys.exit(f"area_table: no size for {origin}")
        sized[label] += sizes[master] - sizes[origin]
        if label == "flops":
            if re.match(args.scan_pattern, master):
                scan += 1
            else:
                plain += 1
        cells[label] += 1
        area[label] += sizes[master]
        by_stage[(label, stages[first])] += sizes[master]
        by_stage_cells[(label, stages[first])] += 1
        total += sizes[master]

    # Cells of the synthesized netlist that the layout took out
    removed = [(name, master) for name, master in present[0].items()
               if name not in last and not master.startswith("RM_")]
    removed_area = sum(sizes[master] for _, master in removed)

    labels = [label for label, _, _ in CLASSES] + [OTHER]
    print(f"area_table: {args.build} through {stages[-1]}")
    print(f"{'class':<14} {'cells':>7} {'area_um2':>11} {'sized_um2':>10}  inserted by stage (cells/um2)")
    for label in labels:
        parts = []
        for stage in stages:
            if by_stage_cells[(label, stage)]:
                parts.append(f"{stage} {by_stage_cells[(label, stage)]}/{by_stage[(label, stage)]:.0f}")
        print(f"{label:<14} {cells[label]:>7} {area[label]:>11.0f} {sized[label]:>10.0f}  {', '.join(parts)}")
    print(f"{'total':<14} {sum(cells.values()):>7} {total:>11.0f} {sum(sized.values()):>10.0f}")
    print(f"synthesis cells taken out: {len(removed)}, {removed_area:.0f} um2")
    print(f"flops: {scan} scan, {plain} plain")


if __name__ == "__main__":
    main()
