#!/usr/bin/env python3
# ============================================================================
# timing_table.py   Flow's worst paths beside sign-off's reading
# ============================================================================

import argparse
import contextlib
import glob
import io
import os
import sys
import tempfile

# Bounds on flow - sign-off, in ps
# A hopeful reading (flow slack above sign-off's) leaves paths under-repaired
# and comes straight out of the 0.03 ns margin of the last hold repair, so it
# is held to a sixth of that margin
HOPEFUL_PS = 5.0
HOPEFUL_REASON = "under-repairs, out of the last hold repair's 0.03 ns margin"

# A pessimistic reading only has the repair spend cells on paths that sign-off
# passes. Up to the 0.05 ns margin of the last setup repair it costs no more
# than that margin paid once again
PESSIMISTIC_PS = 50.0
PESSIMISTIC_REASON = "spends cells only, at most the last setup repair's 0.05 ns margin again"

METHOD = "each endpoint's worst path on both sides, set side by side only where both have the same startpoint"


class TableError(Exception):
    pass


def is_port(name):
    """Ports of the flat netlist carry no instance, so no '/'."""
    return "/" not in name


def keep_worst(paths, slack, end, start):
    if end not in paths or slack < paths[end][0]:
        paths[end] = (slack, start)


def read_flow(path):
    """Worst path of each endpoint as the flow writes it: slack, endpoint, startpoint."""
    paths = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise TableError(f"{path}:{number}: cannot read '{line.strip()}'")
            keep_worst(paths, float(fields[0]), fields[1], fields[2])
    if not paths:
        raise TableError(f"{path} holds no path")
    return paths


def read_signoff(folder, delay):
    """Worst path of each endpoint in sign-off's table of one mode and corner."""
    path = os.path.join(folder, "sta.tsv")
    paths = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", delay]:
                continue
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: cannot read '{line.strip()}'")
            keep_worst(paths, float(fields[4]), fields[5], fields[6])
    if not paths:
        raise TableError(f"{path} holds no {delay} slack")
    return paths


def corner_folder(signoff, mode, corner):
    found = sorted(glob.glob(os.path.join(signoff, "timing", mode, corner + "_*")))
    if len(found) != 1:
        raise TableError(f"no single {corner} corner under {signoff}/timing/{mode}")
    return found[0]


def port_endpoints(flow, signoff):
    """Endpoints whose worst path, on either side, starts at an input or ends at an output."""
    ends = set()
    for paths in (flow, signoff):
        for end, (slack, start) in paths.items():
            if is_port(start) or is_port(end):
                ends.add(end)
    return ends


def print_rows(header, rows, numbers):
    """Simple table; the first numbers columns are set to the right."""
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.rjust(width) if column < numbers else text.ljust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)


def side(difference):
    """Which bound a difference in ps breaks, if any."""
    if difference > HOPEFUL_PS:
        return "hopeful"
    if difference < -PESSIMISTIC_PS:
        return "pessimistic"
    return ""


def table(title, flow, signoff, ends, count):
    """The flow's count worst endpoints among ends whose two readings have the
    same startpoint; returns their differences in ps and the refusals."""
    order = sorted(ends, key=lambda end: (flow[end][0] if end in flow else signoff[end][0], end))
    compared = []
    refused = []
    for end in order:
        if len(compared) == count:
            break
        if end not in flow:
            raise TableError(f"the flow reports no path to {end}")
        if end not in signoff:
            raise TableError(f"sign-off reports no path to {end}")
        slack, start = flow[end]
        reference, reference_start = signoff[end]
        if start == reference_start:
            compared.append((slack, reference, end, start))
        else:
            refused.append((slack, reference, end, start, reference_start))

    print(title)
    print(f"Method: {METHOD}")
    print()
    if compared:
        rows = [(str(index), f"{slack:+.4f}", f"{reference:+.4f}", f"{1000.0 * (slack - reference):+.1f}",
                 side(1000.0 * (slack - reference)), end, start)
                for index, (slack, reference, end, start) in enumerate(compared, 1)]
        print_rows(("#", "Flow (ns)", "Sign-off (ns)", "Flow - sign-off (ps)", "Over", "Endpoint", "Startpoint"),
                   rows, 4)
        print()
    print(f"Refused for a different startpoint: {len(refused)} of the {len(compared) + len(refused)} "
          f"worst candidate endpoints")
    if refused:
        print()
        rows = [(f"{slack:+.4f}", f"{reference:+.4f}", end, start, reference_start)
                for slack, reference, end, start, reference_start in refused]
        print_rows(("Flow (ns)", "Sign-off (ns)", "Endpoint", "Flow's startpoint", "Sign-off's startpoint"),
                   rows, 2)
    print()
    if not compared:
        raise TableError(f"{title}: no endpoint left to compare")
    differences = [1000.0 * (slack - reference) for slack, reference, end, start in compared]
    return differences, len(refused)


def report(signoff_run, holds, setups, count):
    """Tables of every reading; returns the exit status."""
    differences = []
    refused = 0
    for mode, path in holds:
        flow = read_flow(path)
        signoff = read_signoff(corner_folder(signoff_run, mode, "fast"), "min")
        found, refusals = table(f"Hold, {mode} mode, fast corner", flow, signoff, set(flow), count)
        differences += found
        refused += refusals
    for mode, path in setups:
        flow = read_flow(path)
        signoff = read_signoff(corner_folder(signoff_run, mode, "slow"), "max")
        found, refusals = table(f"Port setup, {mode} mode, slow corner", flow, signoff,
                                port_endpoints(flow, signoff), count)
        differences += found
        refused += refusals

    hopeful = sum(1 for difference in differences if side(difference) == "hopeful")
    pessimistic = sum(1 for difference in differences if side(difference) == "pessimistic")
    state = "agree" if hopeful == pessimistic == 0 else "DIFFER"
    print(f"timing_table: flow - sign-off from {min(differences):+.1f} to {max(differences):+.1f} ps; "
          f"hopeful bound +{HOPEFUL_PS:.0f} ps ({HOPEFUL_REASON}), rows beyond it: {hopeful}; "
          f"pessimistic bound -{PESSIMISTIC_PS:.0f} ps ({PESSIMISTIC_REASON}), rows beyond it: {pessimistic}; "
          f"readings {state}; candidate rows refused for a different startpoint: {refused}")
    return 0 if state == "agree" else 1


def run(signoff_run, holds, setups, count):
    try:
        return report(signoff_run, holds, setups, count)
    except (OSError, ValueError, TableError) as error:
        print(f"timing_table: {error}", file=sys.stderr)
        return 1


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest_case(work, name, check, signoff_line, flow_line):
    """One mode's readings on both sides; returns the exit status and the
    printed text of the table."""
    mode = name.replace(" ", "_")
    corner = "fast" if check == "hold" else "slow"
    folder = os.path.join(work, "timing", mode, corner + "_corner")
    os.makedirs(folder)
    with open(os.path.join(folder, "sta.tsv"), "w") as out:
        out.write(signoff_line + "\n")
    flow = os.path.join(work, mode + ".tsv")
    with open(flow, "w") as out:
        out.write(flow_line + "\n")
    holds = [(mode, flow)] if check == "hold" else []
    setups = [(mode, flow)] if check == "setup" else []
    text = io.StringIO()
    with contextlib.redirect_stdout(text), contextlib.redirect_stderr(text):
        status = run(work, holds, setups, 10)
    print(f"--- {name}, exit {status}")
    print(text.getvalue())
    return status, text.getvalue()


def selftest():
    """Readings 1 ps hopeful and 49.9 ps pessimistic must pass; one 5.1 ps
    hopeful, one 50.1 ps pessimistic, and a port path set beside sign-off's
    worst path from another startpoint must be refused."""
    with tempfile.TemporaryDirectory() as work:
        good = selftest_case(work, "good input", "hold",
                             "slack\tmin\thold\t0\t0.0500\tu_flop/D\tin_port",
                             "0.0510\tu_flop/D\tin_port")
        hopeful = selftest_case(work, "hopeful by 5.1 ps", "hold",
                                "slack\tmin\thold\t0\t0.0500\tu_flop/D\tin_port",
                                "0.0551\tu_flop/D\tin_port")
        pessimistic = selftest_case(work, "pessimistic by 49.9 ps", "setup",
                                    "slack\tmax\tsetup\t1\t0.1000\tout_port\tu_flop/Q",
                                    "0.0501\tout_port\tu_flop/Q")
        too_pessimistic = selftest_case(work, "pessimistic by 50.1 ps", "setup",
                                        "slack\tmax\tsetup\t1\t0.1000\tout_port\tu_flop/Q",
                                        "0.0499\tout_port\tu_flop/Q")
        other = selftest_case(work, "other startpoint", "setup",
                              "slack\tmax\tsetup\t0\t0.1438\tu_flop/D\tu_loop/Q",
                              "0.1450\tu_flop/D\tin_port")
    failures = []
    if good[0] != 0:
        failures.append("good input refused")
    if hopeful[0] == 0 or "margin), rows beyond it: 1;" not in hopeful[1]:
        failures.append("reading 5.1 ps hopeful accepted")
    if pessimistic[0] != 0:
        failures.append("reading 49.9 ps pessimistic refused")
    if too_pessimistic[0] == 0 or "again), rows beyond it: 1;" not in too_pessimistic[1]:
        failures.append("reading 50.1 ps pessimistic accepted")
    if other[0] == 0 or "Refused for a different startpoint: 1 of the 1 " not in other[1]:
        failures.append("path from another startpoint accepted")
    if failures:
        print("timing_table: self-test FAILED: " + ", ".join(failures))
        return 1
    print("timing_table: both inputs within the bounds accepted, all three bad inputs refused")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Worst paths as the flow and sign-off read them")
    parser.add_argument("--signoff", help="output folder of a sign-off run")
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("MODE", "TSV"),
                        help="flow's worst hold path of every endpoint of one mode at the fast corner")
    parser.add_argument("--setup", nargs=2, action="append", default=[], metavar=("MODE", "TSV"),
                        help="flow's worst setup path of every endpoint of one mode at the slow corner")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.signoff or not (args.hold or args.setup):
        print("timing_table: give --signoff and at least one --hold or --setup reading", file=sys.stderr)
        return 1
    return run(args.signoff, args.hold, args.setup, args.count)


if __name__ == "__main__":
    sys.exit(main())
