#!/usr/bin/env python3
# ============================================================================
# check_backend.py   Utilization, history file, crossing and skew checks
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tempfile

UTILIZATION_LIMIT = 56.0
UTILIZATION_FLOOR = 55.5
CROSSING_MARGIN = 0.1
SKEW_LIMIT = 0.155
SKEW_CLOCK = "clk"
SKEW_CORNER = "slow"
LATENCY_MODES = ("func", "shift")
LATENCY_CORNERS = ("slow", "fast")
LATENCY_CLOCKS = ("clk", "reg_clk")
ROW_HEIGHT = 3.78

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEFS = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + \
    glob.glob(f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef")


class CheckError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in read(lef).splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = float(fields[1]) * float(fields[3])
    return sizes


def utilization(def_path, sizes):
    text = read(def_path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{def_path} has no rows")
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * max(int(row[4]), 1) for row in rows)
    y1 = max(int(row[1]) for row in rows) + ROW_HEIGHT * units
    core = (x1 - x0) * (y1 - y0) / units / units
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        if master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master]
    if unknown:
        raise CheckError(f"{def_path}: no LEF size for {sorted(unknown)[:5]}")
    return 100.0 * area / core


# The placed design stays within the target, and the final one reaches it
# within half a point, since a larger outline costs die area
def check_utilization(defs, lefs=LEFS):
    sizes = macro_sizes(lefs)
    failed = False
    for label, path, floor in defs:
        percent = utilization(path, sizes)
        state = "passes" if floor <= percent <= UTILIZATION_LIMIT else "FAILS"
        failed |= state == "FAILS"
        print(f"backend: {label} utilization {percent:.1f}% against {floor:g}% to "
              f"{UTILIZATION_LIMIT:g}%, {state}")
    return not failed


# ----------------------------------------------------------------------------
# Slack reports
# ----------------------------------------------------------------------------

def worst_slack(path):
    text = read(path)
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        if "No paths found" in text:
            return None
        raise CheckError(f"{path} holds no slack line")
    return min(slacks)


# The history file's area is that of all its cells: the storage flops, the
# write and read muxes with their decoders, and the buffers that the layout
# flow put on its nets. The report must give every class, the flops must be
# the 19-bit entries of the file's size, both kinds of mux must be there,
# and the total must be their sum
HISTORY_CLASSES = ("storage_flops", "write_muxes", "read_muxes", "shared_decode", "tie_cells",
                   "unclassified", "repair_buffers")


def history_entries(lanes):
    return 4 * (3 + lanes)


def check_history(area_report, read_reports, lanes=3):
    text = read(area_report)
    rows = {}
    for name, cells, area in re.findall(r"^(\w+)\s+(\d+)\s+([\d.]+)\s*$", text, re.M):
        rows[name] = (int(cells), float(area))
    missing = [name for name in HISTORY_CLASSES + ("total",) if name not in rows]
    if missing:
        raise CheckError(f"{area_report} gives no line for {', '.join(missing)}")
    flops = 19 * history_entries(lanes)
    problems = []
    if rows["storage_flops"][0] != flops:
        problems.append(f"{rows['storage_flops'][0]} storage flops, expected {flops}")
    for name in ("write_muxes", "read_muxes"):
        if rows[name][0] == 0:
            problems.append(f"no {name.replace('_', ' ')}")
    if rows["unclassified"][0]:
        problems.append(f"{rows['unclassified'][0]} cells of no class")
    cells = sum(rows[name][0] for name in HISTORY_CLASSES)
    area = sum(rows[name][1] for name in HISTORY_CLASSES)
    if cells != rows["total"][0] or abs(area - rows["total"][1]) > 0.5:
        problems.append("the total is not the sum of the classes")
    slacks = {}
    for label, report in read_reports.items():
        slack = worst_slack(report)
        if slack is None:
            raise CheckError(f"{report} finds no read path")
        slacks[label] = slack
    late = [label for label, slack in slacks.items() if slack < 0]
    if late:
        problems.append(f"read paths late to {', '.join(late)}")
    classes = ", ".join(f"{name} {rows[name][0]} ({rows[name][1]:.0f} um2)" for name in HISTORY_CLASSES)
    reads = ", ".join(f"{label} {slack:.3f} ns" for label, slack in slacks.items())
    state = "passes" if not problems else "FAILS: " + "; ".join(problems)
    print(f"backend: history file {rows['total'][0]} cells, {rows['total'][1]:.0f} um2 ({classes}); "
          f"worst read path slack at the slow corner {reads}, {state}")
    return not problems


# Crossing paths keep 0.1 ns beyond the clock uncertainty, for the skew of
# reg_clk against clk at the pins
def check_crossings(reports_dir):
    failed = False
    paths = sorted(glob.glob(f"{reports_dir}/final_crossing_*.rpt"))
    if len(paths) != 8:
        raise CheckError(f"{len(paths)} crossing reports in {reports_dir}, expected 8")
    for path in paths:
        slack = worst_slack(path)
        name = os.path.basename(path)[len("final_crossing_"):-4]
        if slack is None:
            print(f"backend: crossing {name} has no path")
            continue
        state = "passes" if slack >= CROSSING_MARGIN else "FAILS"
        failed |= state == "FAILS"
        print(f"backend: crossing {name} slack {slack:.3f} ns against {CROSSING_MARGIN} ns, {state}")
    return not failed


# Rise and fall skew of each mode, corner and clock in the final report
def read_latency_sections(path):
    sections = {}
    key = None
    edge = None
    for line in read(path).splitlines():
        header = re.match(r"^mode (\w+), corner (\w+), clock (\w+):$", line)
        if header:
            key = header.groups()
            sections[key] = {}
            continue
        transition = re.match(r"^(rise|fall) -> (rise|fall)$", line)
        if transition:
            edge = transition.group(1)
            continue
        skew = re.match(r"^\s*(-?\d+\.\d+)\s+skew\s*$", line)
        if skew and key and edge:
            sections[key][edge] = float(skew.group(1))
    return sections


# The clk tree keeps the specification's skew at the slow corner on the
# rising edge, in both modes. Every sink of clk acts on the rising edge, and
# the bound is release 2.0's rising spread; the falling spread is printed,
# since it reaches only the gates' latches, whose enables the timing checks
# judge. Other clocks and corners are printed without a limit, and a
# missing section fails
def check_clock_skew(path):
    sections = read_latency_sections(path)
    failed = False
    missing = []
    for mode in LATENCY_MODES:
        for corner in LATENCY_CORNERS:
            for clock in LATENCY_CLOCKS:
                skews = sections.get((mode, corner, clock), {})
                if set(skews) != {"rise", "fall"}:
                    missing.append(f"{mode} {corner} {clock}")
                    continue
                figures = f"rise {skews['rise']:.3f} ns, fall {skews['fall']:.3f} ns"
                if clock == SKEW_CLOCK and corner == SKEW_CORNER:
                    state = "passes" if skews["rise"] <= SKEW_LIMIT else "FAILS"
                    failed |= state == "FAILS"
                    print(f"backend: skew {mode} {corner} {clock} {figures}, rise against {SKEW_LIMIT} ns, {state}")
                else:
                    print(f"backend: skew {mode} {corner} {clock} {figures}, no limit")
    if missing:
        raise CheckError(f"{path} gives no rise and fall skew for {', '.join(missing)}")
    return not failed


def check_clock_slew(constraints):
    for path in sorted(glob.glob(f"{constraints}/*.sdc")):
        if re.search(r"set_max_transition[^\n]*-clock_path", read(path)):
            raise CheckError(f"{path} limits clock-path slew, which this script does not read")
    print("backend: no clock-path slew limit in the constraints, check skipped")
    return True


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def selftest():
    work = tempfile.mkdtemp(prefix="check_backend_")
    lef = f"{work}/cell.lef"
    with open(lef, "w") as out:
        out.write("MACRO big\n  SIZE 10 BY 3.78 ;\nEND big\n")
    full = f"{work}/full.def"
    with open(full, "w") as out:
        out.write("UNITS DISTANCE MICRONS 1000 ;\n"
                  "ROW r0 CoreSite 0 0 N DO 20 BY 1 STEP 480 0 ;\n"
                  "\nCOMPONENTS 1 ;\n  - u0 big + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    sparse = f"{work}/sparse.def"
    with open(sparse, "w") as out:
        out.write("UNITS DISTANCE MICRONS 1000 ;\n"
                  "ROW r0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;\n"
                  "\nCOMPONENTS 1 ;\n  - u0 big + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    whole = f"{work}/history_whole.rpt"
    with open(whole, "w") as out:
        for name, cells in (("storage_flops", 456), ("write_muxes", 500), ("read_muxes", 1200),
                            ("shared_decode", 0), ("tie_cells", 0), ("unclassified", 0),
                            ("repair_buffers", 40), ("total", 2196)):
            out.write(f"{name:16s} {cells:8d} {cells * 10.0:12.1f}\n")
    flops_only = f"{work}/history_flops.rpt"
    with open(flops_only, "w") as out:
        out.write(f"{'storage_flops':16s} {456:8d} {28957.8:12.1f}\n{'total':16s} {456:8d} {28957.8:12.1f}\n")
    no_muxes = f"{work}/history_no_muxes.rpt"
    with open(no_muxes, "w") as out:
        for name, cells in (("storage_flops", 456), ("write_muxes", 0), ("read_muxes", 0),
                            ("shared_decode", 0), ("tie_cells", 0), ("unclassified", 0),
                            ("repair_buffers", 0), ("total", 456)):
            out.write(f"{name:16s} {cells:8d} {cells * 10.0:12.1f}\n")
    on_time = f"{work}/history_on_time.rpt"
    with open(on_time, "w") as out:
        out.write("   1.000   slack (MET)\n")
    late = f"{work}/history.rpt"
    with open(late, "w") as out:
        out.write("  -0.120   slack (VIOLATED)\n")
    for corner in ("slow", "fast"):
        for delay in ("max", "min"):
            for pair in ("clk_reg_clk", "reg_clk_clk"):
                with open(f"{work}/final_crossing_{pair}_{corner}_{delay}.rpt", "w") as out:
                    out.write("   0.050   slack (MET)\n")
    middle = f"{work}/middle.lef"
    with open(middle, "w") as out:
        out.write("MACRO fair\n  SIZE 26.8 BY 3.78 ;\nEND fair\nMACRO thin\n  SIZE 26.5 BY 3.78 ;\nEND thin\n")
    for master in ("fair", "thin"):
        with open(f"{work}/{master}.def", "w") as out:
            out.write("UNITS DISTANCE MICRONS 1000 ;\n"
                      "ROW r0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;\n"
                      f"\nCOMPONENTS 1 ;\n  - u0 {master} + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")

    def latency_report(name, skews, modes=LATENCY_MODES):
        path = f"{work}/{name}.rpt"
        with open(path, "w") as out:
            for mode in modes:
                for corner in LATENCY_CORNERS:
                    for clock in LATENCY_CLOCKS:
                        skew = skews.get((mode, corner, clock), 0.050)
                        out.write(f"mode {mode}, corner {corner}, clock {clock}:\nClock {clock}\n")
                        for edge in ("rise", "fall"):
                            out.write(f"{edge} -> {edge}\n    min     max\n  1.000   {1 + skew:.3f} latency\n"
                                      f"          {skew:.3f} skew\n\n")
        return path

    skew_inside = latency_report("skew_inside", {("func", "slow", "clk"): 0.155, ("shift", "slow", "clk"): 0.150})
    skew_over = latency_report("skew_over", {("shift", "slow", "clk"): 0.160})
    skew_no_shift = latency_report("skew_no_shift", {}, modes=("func",))
    sdc = f"{work}/sdc"
    os.makedirs(sdc)
    with open(f"{sdc}/bad.sdc", "w") as out:
        out.write("set_max_transition 0.15 -clock_path [all_clocks]\n")
    cases = [
        ("utilization over the limit", lambda: check_utilization([("bad", full, 0.0)], [lef])),
        ("utilization under the floor", lambda: check_utilization([("bad", sparse, UTILIZATION_FLOOR)], [lef])),
        ("utilization of 55.2% under the floor", lambda: check_utilization([("bad", f"{work}/thin.def",
                                                                                UTILIZATION_FLOOR)], [middle])),
        ("history file by its flops alone", lambda: check_history(flops_only, {"lanes": on_time, "gather": on_time})),
        ("history file without muxes", lambda: check_history(no_muxes, {"lanes": on_time, "gather": on_time})),
        ("history gather read path late", lambda: check_history(whole, {"lanes": on_time, "gather": late})),
        ("crossing inside the margin", lambda: check_crossings(work)),
        ("clock-path slew limit unread", lambda: check_clock_slew(sdc)),
        ("clk skew of 0.160 ns in shift mode", lambda: check_clock_skew(skew_over)),
        ("latency report without shift mode", lambda: check_clock_skew(skew_no_shift)),
        ("missing report", lambda: check_history(whole, {"lanes": on_time, "gather": f"{work}/none.rpt"})),
    ]
    # The same checks take good inputs
    goods = [
        ("whole history file", lambda: check_history(whole, {"lanes": on_time, "gather": on_time})),
        ("utilization of 55.8%", lambda: check_utilization([("good", f"{work}/fair.def", UTILIZATION_FLOOR)],
                                                           [middle])),
        ("clk skew of 0.155 ns", lambda: check_clock_skew(skew_inside)),
    ]
    good = True
    for name, case in goods:
        try:
            passed = case()
        except CheckError as error:
            print(f"backend: {error}")
            passed = False
        good &= passed
        print(f"backend: good input, {name}: {'accepted' if passed else 'REFUSED'}")
    refused = 0
    for name, case in cases:
        try:
            passed = case()
        except CheckError as error:
            print(f"backend: {error}")
            passed = False
        refused += not passed
        print(f"backend: bad input, {name}: {'refused' if not passed else 'ACCEPTED'}")
    return good and refused == len(cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/hsd")
parser.add_argument("--constraints", default="constraints")
parser.add_argument("--selftest", action="store_true")
args = parser.parse_args()

if args.selftest:
    sys.exit(0 if selftest() else 1)

reports = f"{args.build}/reports"
results = []
for check in (
    lambda: check_utilization([("placed", f"{args.build}/place_detail.def", 0.0),
                               ("final", f"{args.build}/final.def", UTILIZATION_FLOOR)]),
    lambda: check_history(f"{reports}/history_file.rpt",
                          {"lanes": f"{reports}/final_history_read_lanes.rpt",
                           "gather": f"{reports}/final_history_read_gather.rpt"}),
    lambda: check_crossings(reports),
    lambda: check_clock_skew(f"{reports}/final_clock_latency.rpt"),
    lambda: check_clock_slew(args.constraints),
):
    try:
        results.append(check())
    except CheckError as error:
        print(f"backend: FAIL {error}")
        results.append(False)

print(f"backend: {sum(results)} of {len(results)} checks pass")
sys.exit(0 if all(results) else 1)
