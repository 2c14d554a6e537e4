#!/usr/bin/env python3
# ============================================================================
# eco_cones.py   Fan-in cones of an ECO's changed registers
# ============================================================================
"""Plan a functional ECO from the patched design's synthesized netlist.

Registers keep their names through synthesis, while gate and net names do
not. A register of the patched netlist that the routed database lacks is
added by the patch, unless the database holds other bits of its signal: such
a bit only holds its reset value (a constant table bit that this synthesis
kept and the frozen one dropped), which the equivalence check confirms. A register of
both whose input cone reaches an added register has changed. The plan
copies the cones of the added and the changed registers' input pins, up to
register outputs, ports and macro outputs, and names each boundary net by
the register, port or macro pin that drives it, so that the layout script
can find its partner in the database.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            direction, bus, high, low, name = match.groups()
            if bus:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, name, connections = match.groups()
            name = plain(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^)]*\))*)\)", connections):
                nets = split_bus(net)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, bit_net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = bit_net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("port", port))

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(re.match(r"sg13g2_s?df", master))

    def is_macro(self, name):
        return self.cells[name][0].startswith("RM_")


def db_instances(def_path):
    names = set()
    masters = {}
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                fields = line.split()
                if fields[:1] == ["-"]:
                    name = fields[1].replace("\\", "")
                    names.add(name)
                    masters[name] = fields[2]
    return names, masters


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def cone(netlist, net, shared=None):
    """Cells of the cone behind a net, and its boundary nets."""
    cells, boundary = set(), set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            sys.exit(f"eco_cones: {current} has no driver")
        cell, pin = source
        if cell == "port" or netlist.is_register(cell) or netlist.is_macro(cell):
            boundary.add(current)
            continue
        if shared and current in shared:
            boundary.add(current)
            continue
        cells.add(cell)
        for input_pin, input_net in netlist.cells[cell][1].items():
            if input_pin.split("[")[0] not in OUTPUT_PINS:
                pending.append(input_net)
    return cells, boundary


def signal(name):
    """The RTL signal of a register, without its bit and cell type."""
    return re.sub(r"(\[\d+\])?\$_\w+$", "", name)


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def net_reference(netlist, net, imported, shared):
    cell, pin = netlist.driver[net]
    if cell == "port":
        return {"kind": "port", "name": pin}
    if cell in imported:
        return {"kind": "new", "name": net}
    if net in shared:
        return {"kind": "shared", "pins": [list(item) for item in sorted(shared[net])]}
    if netlist.cells[cell][0].startswith("sg13g2_tie"):
        sys.exit(f"eco_cones: the tie cell {cell} is outside the copied cones")
    if netlist.is_register(cell):
        return {"kind": "register", "instance": cell, "pin": pin}
    return {"kind": "macro", "instance": cell, "pin": pin}


def tcl_value(value):
    """A Tcl dict or list of the plan, every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{{{key}}} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"eco_cones: {text} cannot stand in braces")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="DEF of the routed start database")
    parser.add_argument("--out", required=True, help="plan in JSON")
    parser.add_argument("--tcl", required=True, help="plan as a Tcl dict for the layout script")
    parser.add_argument("--report", required=True, help="plan in words")
    args = parser.parse_args()

    netlist = Netlist(args.synth)
    in_database, db_masters = db_instances(args.start)

    registers = [name for name in netlist.cells if netlist.is_register(name)]
    absent = [name for name in registers if name not in in_database]
    frozen_signals = {signal(name) for name in in_database}
    constant = [name for name in absent if signal(name) in frozen_signals]
    added = sorted(set(absent) - set(constant))
    if not added:
        sys.exit("eco_cones: the patched netlist adds no register")

    # Cones of the added registers' inputs, and of every register pin
    # whose cone reaches an added register
    added_set = set(added)
    pin_cones = {}
    changed = defaultdict(list)
    for name in registers:
        if name in constant:
            continue
        master, pins = netlist.cells[name]
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            cells, boundary = cone(netlist, net)
            sources = {netlist.driver[b][0] for b in boundary}
            if name in added_set:
                pin_cones[(name, pin)] = (cells, boundary)
            elif sources & added_set:
                pin_cones[(name, pin)] = (cells, boundary)
                changed[name].append(pin)
            elif sources & set(constant):
                continue

    # Macros whose inputs reach an added register are outside this plan
    for name in netlist.cells:
        if not netlist.is_macro(name):
            continue
        for pin, net in netlist.cells[name][1].items():
            if pin.split("[")[0] in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            cells, boundary = cone(netlist, net)
            if {netlist.driver[b][0] for b in boundary} & added_set:
                sys.exit(f"eco_cones: macro pin {name}/{pin} reaches an added register")

    # A net that also drives an input of an unchanged register has the same
    # function as that register's input net in the database, so the cones
    # stop there: the reset bypass and shared enables are not copied
    shared = defaultdict(list)
    for name in registers:
        if name in added_set or name in constant or name not in in_database:
            continue
        for pin, net in netlist.cells[name][1].items():
            if pin.split("[")[0] in OUTPUT_PINS or pin in CLOCK_PINS or pin in changed.get(name, []):
                continue
            shared[net].append((name, pin))
    for key in list(pin_cones):
        name, pin = key
        pin_cones[key] = cone(netlist, netlist.cells[name][1][pin], shared)

    imported = set()
    for cells, _ in pin_cones.values():
        imported |= cells

    # Every net that an imported cell or an added register reads or drives
    def reference(net):
        return net_reference(netlist, net, imported | added_set, shared)

    plan = {"added_registers": [], "changed_registers": [], "cells": [], "constant_registers": constant}
    for name in added:
        master, pins = netlist.cells[name]
        clock = pins["CLK"]
        plan["added_registers"].append({
            "name": name, "master": master, "clock": clock,
            "inputs": {pin: reference(net) for pin, net in pins.items()
                       if pin.split("[")[0] not in OUTPUT_PINS and pin not in CLOCK_PINS},
            "outputs": {pin: net for pin, net in pins.items() if pin.split("[")[0] in OUTPUT_PINS},
        })
    for name in sorted(changed):
        pins = netlist.cells[name][1]
        plan["changed_registers"].append({
            "name": name, "master": db_masters.get(name),
            "inputs": {pin: reference(pins[pin]) for pin in changed[name]},
        })
    for name in sorted(imported):
        master, pins = netlist.cells[name]
        plan["cells"].append({
            "name": name, "master": master,
            "inputs": {pin: reference(net) for pin, net in pins.items() if pin.split("[")[0] not in OUTPUT_PINS},
            "outputs": {pin: net for pin, net in pins.items() if pin.split("[")[0] in OUTPUT_PINS},
        })

    # Frozen nets that gain loads, by their driver
    gaining = defaultdict(int)
    for item in plan["cells"] + plan["added_registers"] + plan["changed_registers"]:
        for ref in item["inputs"].values():
            if ref["kind"] != "new":
                if ref["kind"] == "shared":
                    key = "net at " + "/".join(ref["pins"][0]) + f" and {len(ref['pins']) - 1} more"
                else:
                    key = ref.get("name") or f"{ref['instance']}/{ref['pin']}"
                gaining[key] += 1

    with open(args.out, "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the patched netlist\n")
        out.write(f"set plan {tcl_value(plan)}\n")

    masters = defaultdict(int)
    for item in plan["cells"]:
        masters[item["master"]] += 1
    with open(args.report, "w") as out:
        out.write(f"eco_cones: {len(added)} added registers, {len(changed)} changed registers, "
                  f"{len(imported)} cone cells, {len(constant)} constant registers left out\n")
        out.write("\nAdded registers\n")
        for name in added:
            out.write(f"  {name} {netlist.cells[name][0]}\n")
        out.write("\nChanged registers and pins\n")
        for name in sorted(changed):
            out.write(f"  {name} {' '.join(changed[name])}\n")
        out.write("\nRegisters that hold their reset value, left out\n")
        for name in constant:
            out.write(f"  {name}\n")
        out.write("\nCone cells by master\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            out.write(f"  {master:28s} {count}\n")
        out.write(f"\nFrozen drivers whose nets gain loads ({len(gaining)})\n")
        for key, count in sorted(gaining.items()):
            out.write(f"  {key} {count}\n")
    print(f"eco_cones: {len(added)} added registers, {len(changed)} changed registers, "
          f"{len(imported)} cone cells, {len(constant)} constant registers left out, "
          f"{len(gaining)} frozen drivers gain loads")


if __name__ == "__main__":
    main()
