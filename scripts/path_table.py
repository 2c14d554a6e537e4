#!/usr/bin/env python3
# ============================================================================
# path_table.py   Table of the worst timing paths of a full path report
# ============================================================================
#
# Reads a report of timing paths written with the input pins and fan-out
# fields, and prints the N worst paths over all path groups as an
# reStructuredText table: slack, start and end points, the unit of each,
# logic depth (cells on the data path after the launching register or port,
# repair buffers counted and also given apart) and the share of the data
# path's delay that lies in wires (the delay on each cell input pin).
#
# A report that holds no path, or a path that cannot be read whole, stops
# the script with an error.

import argparse
import re
import sys

UNITS = [
    (r"^u_predictor\.g_lane\[(\d+)\]\.", lambda m: f"lane {m.group(1)}"),
    (r"^u_predictor\.u_history\.", lambda m: "history file"),
    (r"^u_predictor\.u_residuals\.", lambda m: "residual buffer"),
    (r"^u_predictor\.u_carry_store\.", lambda m: "carry store"),
    (r"^u_predictor\.u_weight", lambda m: "weight store"),
    (r"^u_predictor\.u_line", lambda m: "line store"),
    (r"^u_predictor\.u_packer\.", lambda m: "sample packer"),
    (r"^u_predictor\.", lambda m: "predictor control"),
    (r"^u_decoder\.", lambda m: "entropy decoder"),
    (r"^u_regbank\.", lambda m: "register bank"),
    (r"^u_control\.", lambda m: "control"),
    (r"^u_\w+_reset\.", lambda m: "reset synchroniser"),
]

REPAIR_PREFIXES = ("rebuffer", "remap", "load_slew", "fanout", "split", "hold", "input", "output",
                   "wire", "max_cap", "max_length", "place", "clone", "gate_clone")


class ReportError(Exception):
    pass


def unit_of(point):
    name = point.split("/")[0] if "/" in point else point
    if not point.startswith("u_") and "/" not in point:
        return "port"
    for pattern, label in UNITS:
        found = re.match(pattern, name)
        if found:
            return label(found)
    return "top"


def parse_paths(text):
    paths = []
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (.+)$", block, re.M)
        slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end_match and group_match and slack_match):
            raise ReportError(f"path from {start} has no endpoint, group or slack line")
        lines = block.split("\n")
        # The data path runs from the startpoint's clock pin, or from the
        # input port, to the data arrival line
        first = None
        for index, line in enumerate(lines):
            if re.search(r"\s[\^v] " + re.escape(start) + r"(/\S+)? ", line) or \
               re.search(r"\s[\^v] " + re.escape(start) + r" \(in\)", line):
                first = index
                break
        last = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if first is None or last is None:
            raise ReportError(f"path from {start} to {end_match.group(1)}: data path not found")
        row = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")
        start_time = None
        wire = 0.0
        cells = []
        end_time = None
        for line in lines[first:last]:
            found = row.match(line)
            if not found:
                continue
            fanout, delay, time, pin = found.groups()
            delay = float(delay)
            time = float(time)
            if start_time is None:
                start_time = time
                continue
            end_time = time
            if fanout is None:
                wire += delay
            else:
                cells.append(pin.split("/")[0])
        if start_time is None or end_time is None:
            raise ReportError(f"path from {start}: no timed points")
        # The launching register's clock-to-output arc is no level of logic
        cells = [cell for cell in cells if cell != start]
        total = end_time - start_time
        depth = len(cells)
        repair = sum(1 for cell in cells if cell.startswith(REPAIR_PREFIXES))
        paths.append({
            "slack": float(slack_match.group(1)),
            "group": group_match.group(1).strip(),
            "start": start,
            "end": end_match.group(1),
            "depth": depth,
            "repair": repair,
            "delay": total,
            "wire_share": wire / total if total > 0 else 0.0,
        })
    if not paths:
        raise ReportError("the report holds no path")
    return paths


def table(paths, count):
    worst = sorted(paths, key=lambda path: path["slack"])[:count]
    rows = [("#", "Slack ns", "Group", "Startpoint", "Endpoint", "Units", "Cells (repair)", "Wire share")]
    for number, path in enumerate(worst, 1):
        units = unit_of(path["start"])
        end_unit = unit_of(path["end"])
        if end_unit != units:
            units = f"{units} to {end_unit}"
        rows.append((str(number), f"{path['slack']:+.3f}", path["group"], f"``{path['start']}``",
                     f"``{path['end']}``", units, f"{path['depth']} ({path['repair']})",
                     f"{100 * path['wire_share']:.0f}%"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            paths = parse_paths(handle.read())
        print(table(paths, args.count))
    except (OSError, ReportError) as error:
        print(f"path_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
