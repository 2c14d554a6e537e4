#!/usr/bin/env python3
# ============================================================================
# timing_table.py   Flow's worst paths beside sign-off's reading
# ============================================================================

import argparse
import glob
import os
import sys
import tempfile

LIMIT_PS = 5.0


class TableError(Exception):
    pass


def read_flow(path):
    """Lines of slack, endpoint and startpoint, as the flow writes them."""
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise TableError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        raise TableError(f"{path} holds no path")
    return rows


def read_signoff(folder, delay, check):
    """Worst slack of each endpoint in sign-off's table of one mode and corner."""
    path = os.path.join(folder, "sta.tsv")
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", delay, check]:
                continue
            if len(fields) < 6:
                raise TableError(f"{path}: cannot read '{line.strip()}'")
            slack = float(fields[4])
            end = fields[5]
            slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        raise TableError(f"{path} holds no {check} slack")
    return slacks


def corner_folder(signoff, mode, corner):
    found = sorted(glob.glob(os.path.join(signoff, "timing", mode, corner + "_*")))
    if len(found) != 1:
        raise TableError(f"no single {corner} corner under {signoff}/timing/{mode}")
    return found[0]


def table(title, rows, signoff, count):
    """Table of the count worst flow paths; returns the largest difference in ps."""
    rows = sorted(rows)[:count]
    print(title)
    print()
    print("==  ==========  ==========  ======  ==================================  ==================================")
    print("#   Flow (ns)   Sign-off    ps      Endpoint                            Startpoint")
    print("==  ==========  ==========  ======  ==================================  ==================================")
    worst = 0.0
    for index, (slack, end, start) in enumerate(rows, 1):
        if end not in signoff:
            raise TableError(f"sign-off reports no path to {end}")
        difference = 1000.0 * (slack - signoff[end])
        worst = max(worst, abs(difference))
        print(f"{index:<2}  {slack:+10.4f}  {signoff[end]:+10.4f}  {difference:+6.1f}  {end:34s}  {start}")
    print("==  ==========  ==========  ======  ==================================  ==================================")
    print()
    return worst


def selftest():
    """A flow reading 10 ps away from sign-off's must be refused."""
    with tempfile.TemporaryDirectory() as work:
        folder = os.path.join(work, "timing", "func", "fast_corner")
        os.makedirs(folder)
        with open(os.path.join(folder, "sta.tsv"), "w") as out:
            out.write("slack\tmin\thold\t0\t0.0500\tu_flop/D\tin_port\n")
        flow = os.path.join(work, "flow.tsv")
        with open(flow, "w") as out:
            out.write("0.0600\tu_flop/D\tin_port\n")
        signoff = read_signoff(corner_folder(work, "func", "fast"), "min", "hold")
        worst = table("bad input", read_flow(flow), signoff, 10)
    if worst <= LIMIT_PS:
        print("timing_table: bad input accepted")
        return 1
    print("timing_table: bad input refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Worst paths as the flow and sign-off read them")
    parser.add_argument("--signoff", help="output folder of a sign-off run")
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("MODE", "TSV"),
                        help="flow's hold reading of one mode at the fast corner")
    parser.add_argument("--setup", nargs=2, action="append", default=[], metavar=("MODE", "TSV"),
                        help="flow's setup reading of port paths at the slow corner")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    try:
        if not args.signoff or not (args.hold or args.setup):
            raise TableError("give --signoff and at least one --hold or --setup reading")
        worst = 0.0
        for mode, path in args.hold:
            signoff = read_signoff(corner_folder(args.signoff, mode, "fast"), "min", "hold")
            worst = max(worst, table(f"Hold, {mode} mode, fast corner", read_flow(path), signoff, args.count))
        for mode, path in args.setup:
            signoff = read_signoff(corner_folder(args.signoff, mode, "slow"), "max", "setup")
            worst = max(worst, table(f"Port setup, {mode} mode, slow corner", read_flow(path), signoff, args.count))
    except (OSError, ValueError, TableError) as error:
        print(f"timing_table: {error}", file=sys.stderr)
        return 1
    state = "agree" if worst <= LIMIT_PS else "DIFFER"
    print(f"timing_table: largest difference {worst:.1f} ps against {LIMIT_PS:.0f} ps, readings {state}")
    return 0 if worst <= LIMIT_PS else 1


if __name__ == "__main__":
    sys.exit(main())
