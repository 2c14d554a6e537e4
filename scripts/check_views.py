#!/usr/bin/env python3
# ============================================================================
# check_views.py   The hand-off views as chip integration receives them
# ============================================================================
#
# Reads the views folder that make builds and checks:
#   files        every view is there and not empty
#   constraints  each mode's SDC stands alone: no source line, no absolute
#                path, both clocks at the specification's periods, every
#                signal port with a maximum and a minimum delay, the
#                specification's budgets (3.4 ns on the streams, 7.7 ns on
#                AXI4-Lite and irq in func; 10 ns on every port in shift),
#                and one reference pin for each clock
#   abstract     every output pin gives its diffusion area, and every input
#                pin that drives a gate its gate area; the gate areas equal
#                the sum over the gates that the pin's net reaches in the
#                final netlist, from the cells' own abstracts
#   models       a Liberty file for each corner, with the block as its cell
#
# Prints the lines that it checked, as the run record shows them. A file
# that is missing or a line that cannot be read fails the check.

import argparse
import os
import re
import sys
import tempfile

FUNC_BUDGETS = [
    (r"^(s_code|s_resid|s_prev|m_resid|m_sample)_", "clk", 3.4),
    (r"^(s_axil_\S+|irq)$", "reg_clk", 7.7),
    (r"^scan_(en|mode|in\[[0-6]\]|out\[[0-6]\])$", "clk", 2.1275),
    (r"^scan_(in|out)\[7\]$", "reg_clk", 4.255),
    (r"^rst_n$", "clk", 2.1275),
    (r"^reg_rst_n$", "reg_clk", 4.255),
]
SHIFT_BUDGETS = [
    (r"^(s_axil_\S+|irq|scan_(in|out)\[7\]|reg_rst_n)$", "reg_clk", 10.0),
    (r"^(s_code|s_resid|s_prev|m_resid|m_sample)_|^scan_|^rst_n$", "clk", 10.0),
]
PERIODS = {"func": {"clk": 8.51, "reg_clk": 17.02}, "shift": {"clk": 40.0, "reg_clk": 40.0}}
CLOCK_PORTS = ("clk", "reg_clk")
GATE_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def lef_pins(text):
    """{pin: (direction, use, {figure: value})} of the first macro of a LEF
    file. Partial areas are summed over their layers. A gate or diffusion
    area given on several layers counts what the pin reaches once each
    layer joins, so the largest of them is the pin's own."""
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        figures = {}
        for figure, value in re.findall(r"^\s*(ANTENNA\w+) ([\d.]+)", body, re.M):
            if figure in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                figures[figure] = max(figures.get(figure, 0.0), float(value))
            else:
                figures[figure] = figures.get(figure, 0.0) + float(value)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", figures)
    return pins


def cell_gate_areas(lef_paths):
    """{master: {input pin: gate area}} from the cells' abstracts."""
    areas = {}
    for path in lef_paths:
        text = read(path)
        for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            pins = lef_pins(body)
            areas[master] = {pin: figures.get("ANTENNAGATEAREA", 0.0)
                             for pin, (direction, _use, figures) in pins.items() if direction == "INPUT"}
    if not areas:
        raise CheckError("the cell abstracts give no macros")
    return areas


def declared_ports(netlist, text):
    """{port bit: input or output} of a flat netlist."""
    head = re.search(r"module \S+\s*\((.*?)\);", text, re.S)
    if not head:
        raise CheckError(f"{netlist} has no module header")
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    if len(declared) < 2:
        raise CheckError(f"{netlist} declares no ports")
    return declared


def port_gate_areas(netlist, gate_areas):
    """{port: gate area that its net reaches} of a flat netlist."""
    text = read(netlist)
    declared = declared_ports(netlist, text)
    areas = {name: 0.0 for name in declared}
    unknown = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, _name, body in pattern.findall(text):
        if master == "module":
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            if net not in areas:
                continue
            if master not in gate_areas:
                unknown.add(master)
                continue
            areas[net] += gate_areas[master].get(pin, 0.0)
    if unknown:
        raise CheckError(f"no abstract for {sorted(unknown)[:5]}")
    return areas, declared


def check_abstract(lef, netlist, cell_lefs):
    pins = lef_pins(read(lef))
    if not pins:
        raise CheckError(f"{lef} has no pins")
    areas, declared = port_gate_areas(netlist, cell_gate_areas(cell_lefs))
    problems = []
    unloaded = []
    shown = []
    for name, (direction, use, figures) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if name not in declared:
            problems.append(f"{name} is not a port of the netlist")
            continue
        if direction == "OUTPUT":
            if figures.get("ANTENNADIFFAREA", 0.0) <= 0.0:
                problems.append(f"output {name} gives no diffusion area")
            continue
        expected = areas[name]
        given = figures.get("ANTENNAGATEAREA", 0.0)
        if expected == 0.0:
            if given:
                problems.append(f"input {name} gives gate area {given} but drives no gate")
            unloaded.append(name)
            continue
        if abs(given - expected) > GATE_TOLERANCE * expected:
            problems.append(f"input {name} gives gate area {given:.4f}, its net reaches {expected:.4f}")
        if len(shown) < 3 or name in CLOCK_PORTS:
            shown.append(f"{name} {given:.4f} um2")
    for name in sorted(set(declared) - set(pins)):
        problems.append(f"port {name} has no pin in the abstract")
    inputs = sum(1 for direction, use, _ in pins.values() if direction == "INPUT" and use == "SIGNAL")
    outputs = sum(1 for direction, use, _ in pins.values() if direction == "OUTPUT")
    print(f"views: abstract {inputs} inputs, {outputs} outputs; gate areas match the netlist, e.g. "
          f"{', '.join(shown)}; inputs that drive no gate: {', '.join(unloaded) or 'none'}")
    for problem in problems[:20]:
        print(f"views: abstract FAILS: {problem}")
    return not problems


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_ports(sdc_text, pattern):
    return re.findall(pattern, sdc_text)


def check_constraints(sdc, mode, ports):
    text = read(sdc)
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if re.match(r"source\b", stripped):
            problems.append(f"line {number} sources a file: {stripped[:80]}")
        if re.search(r"(^|[\s{\"\[])(/|~/|\$env|\$::env)[A-Za-z_]", stripped):
            problems.append(f"line {number} names a path: {stripped[:80]}")
        if re.match(r"set_driving_cell\b", stripped):
            problems.append(f"line {number} sets a driving cell")
    for clock, period in PERIODS[mode].items():
        found = re.search(r"^create_clock -name %s -period ([\d.]+)" % clock, text, re.M)
        if not found or abs(float(found.group(1)) - period) > 1e-4:
            problems.append(f"clock {clock} is not created at {period} ns")
    delays = {}
    references = {}
    pattern = re.compile(r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                         r"-add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", re.M)
    for kind, value, clock, side, reference, port in pattern.findall(text):
        delays[(port, side)] = (kind, float(value), clock)
        references.setdefault(clock, set()).add(reference)
    unread = [line for line in text.splitlines()
              if re.match(r"set_(input|output)_delay", line) and not pattern.match(line)]
    if unread:
        problems.append(f"{len(unread)} port delay lines not read, e.g. {unread[0][:100]}")
    budgets = FUNC_BUDGETS if mode == "func" else SHIFT_BUDGETS
    seen = {}
    for port, direction in sorted(ports.items()):
        if port in CLOCK_PORTS:
            continue
        rule = next(((clock, budget) for pattern_text, clock, budget in budgets
                     if re.search(pattern_text, port)), None)
        if rule is None:
            problems.append(f"port {port} falls in no budget group")
            continue
        clock, budget = rule
        kind = "input" if direction == "input" else "output"
        for side, value in (("max", budget), ("min", 0.0)):
            found = delays.get((port, side))
            if found is None:
                problems.append(f"port {port} has no {side} {kind} delay")
            elif found != (kind, value, clock):
                problems.append(f"port {port} {side}: {found}, expected {(kind, value, clock)}")
        seen.setdefault((kind, clock, budget), []).append(port)
    for clock, pins in references.items():
        if len(pins) != 1 or "" in pins:
            problems.append(f"clock {clock} has reference pins {sorted(pins)[:3]}, expected one")
    for (kind, clock, budget), names in sorted(seen.items()):
        example = names[0]
        line = next((line for line in text.splitlines() if line.endswith(f"[get_ports {{{example}}}]")
                     and f" {budget:.4f} " in line), "")
        print(f"views: {mode} {len(names)} {kind}s at {budget} ns on {clock}, e.g. {line}")
    for clock, pins in sorted(references.items()):
        print(f"views: {mode} {clock} reference pin {' '.join(sorted(pins))}")
    for problem in problems[:20]:
        print(f"views: {mode} constraints FAIL: {problem}")
    return not problems


# ----------------------------------------------------------------------------
# Files and models
# ----------------------------------------------------------------------------

def check_files(views, top):
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.slow.lib", f"{top}.fast.lib",
             f"{top}.slow.spef", f"{top}.fast.spef", f"{top}.func.sdc", f"{top}.shift.sdc"]
    problems = []
    for name in names:
        path = os.path.join(views, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            problems.append(f"{name} is missing or empty")
    for corner in ("slow", "fast"):
        path = os.path.join(views, f"{top}.{corner}.lib")
        if os.path.exists(path):
            text = read(path)
            if not re.search(r"^library \(%s_%s\)" % (top, corner), text, re.M) or \
               not re.search(r"^\s*cell \(\"?%s\"?\)" % top, text, re.M):
                problems.append(f"{top}.{corner}.lib is not the {corner} model of {top}")
    for problem in problems:
        print(f"views: files FAIL: {problem}")
    if not problems:
        print(f"views: files {', '.join(names)} present")
    return not problems


def netlist_ports(netlist):
    return declared_ports(netlist, read(netlist))


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def selftest():
    work = tempfile.mkdtemp(prefix="check_views_")
    cell = f"{work}/cells.lef"
    with open(cell, "w") as out:
        out.write("MACRO buf\n  PIN A\n    DIRECTION INPUT ;\n    ANTENNAGATEAREA 0.5 LAYER Metal1 ;\n"
                  "  END A\n  PIN X\n    DIRECTION OUTPUT ;\n    ANTENNADIFFAREA 0.7 LAYER Metal1 ;\n"
                  "  END X\nEND buf\n")
    netlist = f"{work}/top.v"
    with open(netlist, "w") as out:
        out.write("module top (s_code_tvalid, s_code_tready, clk, reg_clk);\n input s_code_tvalid;\n"
                  " output s_code_tready;\n input clk;\n input reg_clk;\n"
                  " buf u0 (.A(s_code_tvalid), .X(n0));\n buf u1 (.A(n0), .X(s_code_tready));\n"
                  " buf u2 (.A(clk), .X(n1));\n buf u3 (.A(reg_clk), .X(n2));\nendmodule\n")
    def abstract(gate, diff):
        text = "MACRO top\n"
        for name, direction, figure in (("s_code_tvalid", "INPUT", gate), ("clk", "INPUT", "0.5"),
                                        ("reg_clk", "INPUT", "0.5"), ("s_code_tready", "OUTPUT", diff)):
            kind = "ANTENNAGATEAREA" if direction == "INPUT" else "ANTENNADIFFAREA"
            body = f"    {kind} {figure} LAYER Metal3 ;\n" if figure else ""
            text += f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n{body}  END {name}\n"
        return text + "END top\n"
    good_lef = f"{work}/good.lef"
    with open(good_lef, "w") as out:
        out.write(abstract("0.5", "0.7"))
    bare_lef = f"{work}/bare.lef"
    with open(bare_lef, "w") as out:
        out.write(abstract("", ""))
    wrong_lef = f"{work}/wrong.lef"
    with open(wrong_lef, "w") as out:
        out.write(abstract("0.1", "0.7"))

    # Gate area given layer by layer, as the abstract writer does when a
    # lower layer reaches part of the gates: the largest figure counts
    def layered(first, last):
        return abstract(last, "0.7").replace(
            f"    ANTENNAGATEAREA {last} LAYER Metal3 ;\n",
            f"    ANTENNAGATEAREA {first} LAYER Metal2 ;\n    ANTENNAGATEAREA {last} LAYER Metal3 ;\n", 1)
    layered_lef = f"{work}/layered.lef"
    with open(layered_lef, "w") as out:
        out.write(layered("0.2", "0.5"))
    layered_wrong_lef = f"{work}/layered_wrong.lef"
    with open(layered_wrong_lef, "w") as out:
        out.write(layered("0.2", "0.3"))
    clocks = ("create_clock -name clk -period 8.5100 [get_ports {clk}]\n"
              "create_clock -name reg_clk -period 17.0200 [get_ports {reg_clk}]\n")
    def delay(kind, value, side, port):
        return (f"set_{kind}_delay {value:.4f} -clock [get_clocks {{clk}}] -{side} -add_delay "
                f"-reference_pin [get_pins {{u_r/CLK}}] [get_ports {{{port}}}]\n")
    good_sdc = f"{work}/good.sdc"
    body = clocks + delay("input", 3.4, "max", "s_code_tvalid") + delay("input", 0.0, "min", "s_code_tvalid") + \
        delay("output", 3.4, "max", "s_code_tready") + delay("output", 0.0, "min", "s_code_tready")
    with open(good_sdc, "w") as out:
        out.write(body)
    sourced = f"{work}/sourced.sdc"
    with open(sourced, "w") as out:
        out.write("source /opt/tool/helper.tcl\n" + body)
    loose = f"{work}/loose.sdc"
    with open(loose, "w") as out:
        out.write(body.replace("3.4000", "4.0000"))
    ports = {"s_code_tvalid": "input", "s_code_tready": "output", "clk": "input", "reg_clk": "input"}
    cases = [
        ("constraints that source a helper", lambda: check_constraints(sourced, "func", ports)),
        ("a stream budget of 4.0 ns", lambda: check_constraints(loose, "func", ports)),
        ("an abstract without antenna figures", lambda: check_abstract(bare_lef, netlist, [cell])),
        ("an abstract with a wrong gate area", lambda: check_abstract(wrong_lef, netlist, [cell])),
        ("an abstract whose largest layered gate area is wrong",
         lambda: check_abstract(layered_wrong_lef, netlist, [cell])),
        ("a views folder without files", lambda: check_files(work, "top")),
    ]
    good = True
    for name, case in (("constraints", lambda: check_constraints(good_sdc, "func", ports)),
                       ("abstract", lambda: check_abstract(good_lef, netlist, [cell])),
                       ("layered abstract", lambda: check_abstract(layered_lef, netlist, [cell]))):
        try:
            passed = case()
        except CheckError as error:
            print(f"views: {error}")
            passed = False
        good &= passed
        print(f"views: good input, {name}: {'accepted' if passed else 'REFUSED'}")
    refused = 0
    for name, case in cases:
        try:
            passed = case()
        except CheckError as error:
            print(f"views: {error}")
            passed = False
        refused += not passed
        print(f"views: bad input, {name}: {'refused' if not passed else 'ACCEPTED'}")
    return good and refused == len(cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/hsd/views")
    parser.add_argument("--top", default="hsd_top")
    parser.add_argument("--netlist", default="build/hsd/final.v")
    parser.add_argument("--lef", action="append", default=[], help="cell abstracts, for the gate areas")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    results = []
    checks = [lambda: check_files(args.views, args.top),
              lambda: check_abstract(f"{args.views}/{args.top}.lef", args.netlist, args.lef)]
    for mode in ("func", "shift"):
        checks.append(lambda mode=mode: check_constraints(f"{args.views}/{args.top}.{mode}.sdc", mode,
                                                          netlist_ports(args.netlist)))
    for check in checks:
        try:
            results.append(check())
        except CheckError as error:
            print(f"views: FAIL {error}")
            results.append(False)
    print(f"views: {sum(results)} of {len(results)} checks pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
