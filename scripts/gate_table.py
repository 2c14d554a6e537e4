#!/usr/bin/env python3
# ============================================================================
# gate_table.py   Clock gates of a netlist and the sinks behind each
# ============================================================================
"""Usage: gate_table.py NETLIST

Counts the clock gates of a layout netlist by kind (the unit gates of the
RTL, the gates that synthesis inferred, the always-open gates of the
layout) and the register and SRAM clock pins behind each, through the
tree's buffers and inverters, and the share of flops whose clock a gate
with an enable of its own stops."""

import collections
import re
import statistics
import sys

GATE = "sg13g2_slgcp_1"
TREE = re.compile(r"^sg13g2_(buf|inv)_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
SINK_PINS = {"CLK", "A_CLK", "B_CLK"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def kind(name):
    if name.endswith("_gate.u_cell"):
        return "unit"
    if "_level_" in name:
        return "always open"
    return "inferred"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    cells = {}
    loads = collections.defaultdict(list)
    with open(sys.argv[1]) as source:
        for statement in source.read().split(";"):
            match = INSTANCE.match(statement + ";")
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2).strip().lstrip("\\")
            pins = dict(PIN.findall(match.group(3)))
            cells[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in SINK_PINS or pin in ("A",):
                    loads[net].append((name, pin))
    gates = {name: pins for name, (master, pins) in cells.items() if master == GATE}
    if not gates:
        raise SystemExit("gate_table: no %s in %s" % (GATE, sys.argv[1]))

    # Sinks behind a net through the tree's buffers and inverters, and
    # through further gates when asked
    def sinks(net, seen, through_gates):
        found = []
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if (TREE.match(master) and pin == "A") or (through_gates and master == GATE and pin == "CLK"):
                out = pins.get("X", pins.get("Y", pins.get("GCLK")))
                if out and out not in seen:
                    seen.add(out)
                    found += sinks(out, seen, through_gates)
            elif master != GATE and pin in SINK_PINS:
                found.append(name)
        return found

    counts = collections.defaultdict(list)
    stopped = set()
    all_flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
    for name, pins in sorted(gates.items()):
        label = kind(name)
        behind = sinks(pins.get("GCLK"), set(), label == "unit")
        counts[label].append(len(behind))
        if label == "inferred" or (label == "unit" and name != "u_core_gate.u_cell"):
            stopped.update(sink for sink in behind if sink in all_flops)
        if label == "unit":
            print("%-24s %6d sinks" % (name, len(behind)))
    print("%-14s %6s %8s %8s %8s %8s" % ("Gates", "Count", "Sinks", "Least", "Median", "Most"))
    for label in ("unit", "inferred", "always open"):
        values = counts.get(label, [])
        if values:
            print("%-14s %6d %8d %8d %8g %8d" % (label, len(values), sum(values), min(values),
                                                  statistics.median(values), max(values)))
    inferred = set()
    for name, pins in gates.items():
        if kind(name) == "inferred":
            inferred.update(sink for sink in sinks(pins.get("GCLK"), set(), False) if sink in all_flops)
    print("flops %d: behind an inferred gate %d (%.1f%%), behind a gate with an enable %d (%.1f%%)"
          % (len(all_flops), len(inferred), 100.0 * len(inferred) / len(all_flops),
             len(stopped), 100.0 * len(stopped) / len(all_flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
