#!/usr/bin/env python3
# ============================================================================
# eco_compare.py   Sign-off timing and power before and after an ECO
# ============================================================================
"""Set two sign-off runs side by side, corner by corner.

For each corner of the func mode the table gives the worst setup and hold
slack, the worst slack of the endpoints that the ECO changed, and the worst
slack of the paths that cross between clk and reg_clk, then the power of
the workload. Sign-off's timing tables hold each endpoint's worst path, so a
crossing is read where that path starts under the other clock.
"""

import argparse
import fnmatch
import glob
import json
import os
import sys


class CompareError(Exception):
    pass


def read_corner(folder):
    """Worst path of each endpoint and the clock of each register pin."""
    path = os.path.join(folder, "sta.tsv")
    slacks = []
    clocks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in ("setup", "hold"):
                if len(fields) < 7:
                    raise CompareError(f"{path}: cannot read '{line.strip()}'")
                slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) >= 3:
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not slacks:
        raise CompareError(f"{path} holds no setup or hold slack")
    return slacks, clocks


def worst(rows, check, keep=lambda end, start: True):
    found = [slack for kind, slack, end, start in rows if kind == check and keep(end, start)]
    return min(found) if found else None


def corner_figures(folder, changed):
    rows, clocks = read_corner(folder)

    def crossing(source_clock, target_clock):
        def keep(end, start):
            return (clocks.get(start.rsplit("/", 1)[0]) == source_clock
                    and clocks.get(end.rsplit("/", 1)[0]) == target_clock)
        return keep

    def in_changed(end, start):
        return any(fnmatch.fnmatchcase(end, pattern) for pattern in changed)

    return {
        "setup": worst(rows, "setup"),
        "hold": worst(rows, "hold"),
        "changed setup": worst(rows, "setup", in_changed),
        "changed hold": worst(rows, "hold", in_changed),
        "clk to reg_clk setup": worst(rows, "setup", crossing("clk", "reg_clk")),
        "clk to reg_clk hold": worst(rows, "hold", crossing("clk", "reg_clk")),
        "reg_clk to clk setup": worst(rows, "setup", crossing("reg_clk", "clk")),
        "reg_clk to clk hold": worst(rows, "hold", crossing("reg_clk", "clk")),
    }


def run_figures(signoff, changed):
    corners = {}
    for folder in sorted(glob.glob(os.path.join(signoff, "timing", "func", "*"))):
        corners[os.path.basename(folder)] = corner_figures(folder, changed)
    if not corners:
        raise CompareError(f"no func corner under {signoff}/timing")
    report = os.path.join(signoff, "report.json")
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        raise CompareError(f"{report} gives no power")
    return corners, figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off folder of the ECO layout")
    parser.add_argument("--changed", nargs="+", required=True, help="endpoint patterns of the changed paths")
    args = parser.parse_args()
    try:
        before, power_before = run_figures(args.before, args.changed)
        after, power_after = run_figures(args.after, args.changed)
    except (CompareError, OSError, ValueError) as error:
        sys.exit(f"eco_compare: {error}")
    if sorted(before) != sorted(after):
        sys.exit("eco_compare: the two runs have other corners")

    rule = "=================  ======================  ==========  ==========  ======="
    print(rule)
    print("Corner             Slack (ns)              Before      After       ps")
    print(rule)
    for corner in sorted(before):
        for name in before[corner]:
            old, new = before[corner][name], after[corner][name]
            if old is None and new is None:
                continue
            text = lambda value: f"{value:+.4f}" if value is not None else "none"
            delta = f"{1000 * (new - old):+.1f}" if old is not None and new is not None else ""
            print(f"{corner:17s}  {name:22s}  {text(old):10s}  {text(new):10s}  {delta}")
    print(f"{'typical':17s}  {'power, workload (mW)':22s}  {power_before:<10.3f}  {power_after:<10.3f}")
    print(rule)


if __name__ == "__main__":
    main()
