#!/usr/bin/env python3
# ============================================================================
# eco_plan.py   Cones, sources and spare gates of ECO 2
# ============================================================================
"""Plan ECO 2 (IRQ_STATUS and ID bit 0) on release 2.0's routed netlist.

The changed registers are found by simulating release 2.0's synthesized
netlist and the patched one side by side on the same random register and
port values. The sources of the new logic are found in the routed netlist by
query: address decodes by their function of s_axil_araddr[7:2], flag and
enable registers by name, and the read value of each changed bit by walking
back from the read data register. The new gates go onto spare groups chosen
for the shortest wiring.
"""

import argparse
import itertools
import math
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
ADDRESS_BITS = range(2, 8)


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty and netlists
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Output functions and input pins of each cell; flops are marked."""
    cells = {}
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "flop": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cell["flop"] = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                if match.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in cell["outputs"] and cell["outputs"][pin] is None:
                cell["outputs"][pin] = match.group(1)
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    return expression


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.assigns = {}
        text = open(path).read()
        body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S).group(1)
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(low, high), max(low, high) + 1):
                    self.inputs.add(f"{match.group(4)}[{bit}]")
            else:
                self.inputs.add(match.group(4))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[self.name(match.group(1))] = self.name(match.group(2))
        pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;"
        for match in re.finditer(pattern, body, re.S | re.M):
            master, inst, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            inst = self.name(inst)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net:
                    connections[pin] = self.name(net)
            self.insts[inst] = (master, connections)
            outputs = cells.get(master, {}).get("outputs", {})
            for pin, net in connections.items():
                if pin in outputs or master not in cells:
                    if master not in cells and not pin.startswith(("A_DOUT", "B_DOUT")):
                        self.loads.setdefault(net, []).append((inst, pin))
                        continue
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    @staticmethod
    def name(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def is_flop(self, inst):
        master = self.insts[inst][0]
        return master not in self.cells or self.cells[master]["flop"]

    def driver_cell(self, net):
        net = self.resolve(net)
        found = self.driver.get(net)
        if found is None:
            return None
        return found[0]


def simulate(netlist, leaf_value, net, memo):
    """Value of a net as a WIDTH-bit vector; leaves come from leaf_value."""
    stack = [net]
    while stack:
        current = netlist.resolve(stack[-1])
        if current in memo:
            stack.pop()
            continue
        if current in ("1'b0", "1'h0"):
            memo[current] = 0
            stack.pop()
            continue
        if current in ("1'b1", "1'h1"):
            memo[current] = MASK
            stack.pop()
            continue
        found = netlist.driver.get(current)
        if found is None or netlist.is_flop(found[0]):
            memo[current] = leaf_value(current, found) & MASK
            stack.pop()
            continue
        inst, pin = found
        master, connections = netlist.insts[inst]
        inputs = netlist.cells[master]["inputs"]
        missing = [connections[p] for p in inputs if p in connections
                   and netlist.resolve(connections[p]) not in memo]
        if missing:
            stack.extend(missing)
            continue
        values = {p: memo[netlist.resolve(connections[p])] for p in inputs if p in connections}
        function = netlist.cells[master]["outputs"][pin]
        if function is None:
            raise PlanError(f"{master} pin {pin} has no function")
        memo[current] = eval(python_function(function), {}, values) & MASK
        stack.pop()
    return memo[netlist.resolve(net)]


def seeded(name):
    return random.Random(name).getrandbits(WIDTH)


def random_leaf(net, found):
    return seeded(f"flop {found[0]}" if found else f"port {net}")


# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

def changed_registers(base, patched):
    """Register inputs whose function differs between the two netlists."""
    base_memo, patched_memo = {}, {}
    changed = []
    for inst, (master, connections) in sorted(patched.insts.items()):
        if not patched.is_flop(inst) or inst not in base.insts:
            continue
        for pin in patched.cells.get(master, {}).get("inputs", []):
            if pin not in connections or pin == "CLK":
                continue
            other = base.insts[inst][1].get(pin)
            if other is None:
                changed.append((inst, pin))
                continue
            if simulate(patched, random_leaf, connections[pin], patched_memo) != \
                    simulate(base, random_leaf, other, base_memo):
                changed.append((inst, pin))
    return changed


def cone_leaves(netlist, net):
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = netlist.resolve(stack.pop())
        if current in seen:
            continue
        seen.add(current)
        found = netlist.driver.get(current)
        if found is None:
            leaves.add(current)
            continue
        if netlist.is_flop(found[0]):
            leaves.add(found[0])
            continue
        master, connections = netlist.insts[found[0]]
        stack.extend(connections[p] for p in netlist.cells[master]["inputs"] if p in connections)
    return leaves


# ----------------------------------------------------------------------------
# Address decodes of the routed netlist
# ----------------------------------------------------------------------------

def address_pattern(bit):
    """Vector whose entry k is bit `bit` of word index k (bits 7:2)."""
    value = 0
    for word in range(64):
        if (word >> (bit - 2)) & 1:
            value |= 1 << word
    return value


def decode_functions(netlist):
    """Function over the 64 word indices of every net that depends only on s_axil_araddr[7:2]."""
    pure = {}

    def is_pure(net):
        stack = [net]
        while stack:
            current = netlist.resolve(stack[-1])
            if current in pure:
                stack.pop()
                continue
            found = netlist.driver.get(current)
            if found is None:
                pure[current] = bool(re.fullmatch(r"s_axil_araddr\[[2-7]\]", current))
                stack.pop()
                continue
            if netlist.is_flop(found[0]):
                pure[current] = False
                stack.pop()
                continue
            master, connections = netlist.insts[found[0]]
            inputs = [netlist.resolve(connections[p]) for p in netlist.cells[master]["inputs"]
                      if p in connections]
            waiting = [n for n in inputs if n not in pure]
            if waiting:
                stack.extend(waiting)
                continue
            pure[current] = bool(inputs) and all(pure[n] for n in inputs)
            stack.pop()
        return pure[netlist.resolve(net)]

    def leaf(net, found):
        match = re.fullmatch(r"s_axil_araddr\[(\d)\]", net)
        return address_pattern(int(match.group(1))) if match else 0

    memo = {}
    functions = {}
    for net in netlist.driver:
        if is_pure(net):
            functions[net] = simulate(netlist, leaf, net, memo) & ((1 << 64) - 1)
    return functions


def words(*conditions):
    """Vector of the word indices for which every (bit, value) holds."""
    value = 0
    for word in range(64):
        if all(((word >> (bit - 2)) & 1) == level for bit, level in conditions):
            value |= 1 << word
    return value


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def read_placement(path):
    places = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            if line.startswith("END COMPONENTS"):
                break
    return places


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

BITS = [(0, "done"), (1, "error"), (2, "refused")]


def walk(netlist, start, steps, kinds):
    """Follow input pins back from a register; returns (cell, pin, net) of the last step."""
    inst, pin = start, steps[0]
    net = netlist.insts[inst][1][pin]
    for step, kind in zip(steps[1:], kinds):
        inst = netlist.driver_cell(net)
        if inst is None or not re.fullmatch(kind, netlist.insts[inst][0]):
            raise PlanError(f"{start}: {net} is not driven by a {kind} cell")
        pin = step
        net = netlist.resolve(netlist.insts[inst][1][pin])
    return inst, pin, net


def find_decode(functions, places, bank, target, what):
    found = [net for net, value in functions.items() if value == target]
    if not found:
        raise PlanError(f"no net decodes {what}")
    return min(found, key=lambda n: manhattan(places.get(n, bank), bank))


def plan(args):
    cells = read_liberty(args.liberty)
    base_synth = Netlist(args.base_synth, cells)
    patched_synth = Netlist(args.synth, cells)
    routed = Netlist(args.netlist, cells)
    placement = read_placement(args.defin)
    report = []

    # Changed registers and their cones
    changed = changed_registers(base_synth, patched_synth)
    if not changed:
        raise PlanError("the patched netlist changes no register input")
    report.append(f"Changed register inputs (synthesized netlists, {WIDTH} random vectors)")
    for inst, pin in changed:
        leaves = sorted(cone_leaves(patched_synth, patched_synth.insts[inst][1][pin]))
        report.append(f"  {inst}/{pin}: {len(leaves)} leaves")
        for leaf in leaves:
            report.append(f"      {leaf}")
    expected = {(f"u_regbank.read_data[{bit}]$_DFFE_PP0P_", "D") for bit, _ in BITS}
    if set(changed) != expected:
        raise PlanError(f"changed inputs {sorted(changed)} are not the planned read data bits 2:0")

    # Cell places; a driver's place stands for its net
    bank_cells = [xy for name, xy in placement.items() if name.startswith("u_regbank.")]
    bank = (sum(x for x, _ in bank_cells) / len(bank_cells), sum(y for _, y in bank_cells) / len(bank_cells))
    net_places = {}
    for net, (inst, _) in routed.driver.items():
        if inst in placement:
            net_places[net] = placement[inst]

    # Address decodes of the read multiplexer
    functions = decode_functions(routed)
    word_high_n = find_decode(functions, net_places, bank,
                              ~words((7, 0), (6, 0)) & ((1 << 64) - 1), "araddr[7:6] != 0")
    pair_n = find_decode(functions, net_places, bank,
                         ~words((5, 1), (4, 1)) & ((1 << 64) - 1), "not araddr[5:4] = 3")
    low_n = find_decode(functions, net_places, bank,
                        ~words((3, 1), (2, 0)) & ((1 << 64) - 1), "not araddr[3:2] = 2")
    first_pair = find_decode(functions, net_places, bank,
                             words((7, 0), (6, 0), (5, 0), (4, 0), (3, 0)), "araddr[7:3] = 0")

    # Each bit's capture: the read data register's D net, and the read
    # strobe that selects the read value into it
    sources = {}
    for bit, flag in BITS:
        register = f"u_regbank.read_data[{bit}]$_DFFE_PP0P_"
        capture = routed.resolve(routed.insts[register][1]["D"])
        if routed.driver_cell(capture) is None:
            raise PlanError(f"{register}/D is not driven")
        sources[bit] = {
            "flag": routed.insts[f"u_regbank.status_{flag}$_DFF_PP0_"][1]["Q"],
            "enable": routed.insts[f"u_regbank.irq_enable[{bit}]$_DFF_PP0_"][1]["Q"],
            "capture": capture, "register": register}
    _, _, strobe = walk(routed, "u_regbank.read_data[0]$_DFFE_PP0P_", ["D", "A", "A2"],
                        ["sg13g2_inv_1", "sg13g2_a22oi_1"])
    bit_zero_value = walk(routed, "u_regbank.read_data[0]$_DFFE_PP0P_", ["D", "A", "A1"],
                          ["sg13g2_inv_1", "sg13g2_a22oi_1"])[2]

    # ID bit 0: the CONFIG term of bit 0's read value ANDs the decode of
    # araddr[7:3] = 0 with a2; its a2 side moves onto the decode itself
    config_term = None
    stack = [bit_zero_value]
    seen = set()
    while stack and config_term is None:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        inst = routed.driver_cell(net)
        if inst is None or routed.is_flop(inst):
            continue
        master, connections = routed.insts[inst]
        if master == "sg13g2_a22oi_1":
            for pin, other in (("B1", "B2"), ("B2", "B1"), ("A1", "A2"), ("A2", "A1")):
                if routed.resolve(connections[other]) == first_pair and \
                        functions.get(routed.resolve(connections[pin])) is not None and \
                        functions[routed.resolve(connections[pin])] & functions[first_pair] == words(
                            (7, 0), (6, 0), (5, 0), (4, 0), (3, 0), (2, 1)):
                    config_term = (inst, pin, routed.resolve(connections[pin]))
                    break
        stack.extend(connections[p] for p in cells[master]["inputs"] if p in connections)
    if config_term is None:
        raise PlanError("no CONFIG term of bit 0 on the decode of araddr[7:3] = 0")

    # Spare groups, by place
    groups = {}
    for name, xy in placement.items():
        match = re.match(r"(spare_(\d+)_(\d+))_(\w+)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(4)] = xy
    if not groups:
        raise PlanError("the routed layout has no spare groups")

    def origin(group):
        return groups[group]["nand2"]

    def pins_of(bit):
        source = sources[bit]
        return [net_places[source["flag"]], net_places[source["enable"]],
                net_places[source["capture"]], placement[source["register"]]]

    decode_pins = [net_places[n] for n in (word_high_n, pair_n, low_n, strobe)]
    nearest = sorted(groups, key=lambda g: manhattan(origin(g), bank))[:args.candidates]
    best = None
    for choice in itertools.permutations(nearest, 4):
        decode, *bit_groups = choice
        cost = sum(manhattan(origin(decode), p) for p in decode_pins)
        for bit, group in enumerate(bit_groups):
            cost += sum(manhattan(origin(group), p) for p in pins_of(bit))
            cost += manhattan(origin(decode), origin(group))
        if best is None or cost < best[0]:
            best = (cost, decode, bit_groups)
    _, decode, bit_groups = best

    # Gates: decode of word 0x0E with the read strobe, then a product and an
    # OR onto each bit's capture
    gates = [
        (f"{decode}_inv_0", "sg13g2_inv_1", "araddr[3:2] = 2",
         {"A": low_n}, {"Y": "eco2_word_low"}),
        (f"{decode}_nor2", "sg13g2_nor2_1", "araddr[7:4] = 3",
         {"A": word_high_n, "B": pair_n}, {"Y": "eco2_word_high"}),
        (f"{decode}_nand2", "sg13g2_nand2_1", "not word 0x0E",
         {"A": "eco2_word_low", "B": "eco2_word_high"}, {"Y": "eco2_irq_status_n"}),
        (f"{decode}_inv_1", "sg13g2_inv_1", "word 0x0E (IRQ_STATUS)",
         {"A": "eco2_irq_status_n"}, {"Y": "eco2_irq_status"}),
        (f"{decode}_mux2", "sg13g2_mux2_1", "read of IRQ_STATUS taken",
         {"S": "eco2_irq_status", "A0": "eco2_irq_status", "A1": strobe}, {"X": "eco2_irq_status_read"}),
    ]

    def inverter(group):
        for name in (f"{group}_inv_0", f"{group}_inv_1"):
            if name not in args.avoid:
                return name
        raise PlanError(f"both inverters of {group} are avoided")

    for bit, flag in BITS:
        group = bit_groups[bit]
        source = sources[bit]
        gates += [
            (f"{group}_mux2", "sg13g2_mux2_1", f"STATUS.{flag.upper()} and its enable",
             {"S": source["flag"], "A0": source["flag"], "A1": source["enable"]},
             {"X": f"eco2_{flag}_enabled"}),
            (f"{group}_aoi21", "sg13g2_a21oi_1", f"not next read data bit {bit}",
             {"A1": "eco2_irq_status_read", "A2": f"eco2_{flag}_enabled", "B1": source["capture"]},
             {"Y": f"eco2_read_{bit}_n"}),
            (inverter(group), "sg13g2_inv_1", f"next read data bit {bit}",
             {"A": f"eco2_read_{bit}_n"}, {"Y": f"eco2_read_{bit}"}),
        ]
    rewires = [(config_term[0], config_term[1], first_pair, config_term[2])]
    for bit, _ in BITS:
        rewires.append((sources[bit]["register"], "D", f"eco2_read_{bit}", sources[bit]["capture"]))

    for gate, master, _, _, _ in gates:
        if gate not in routed.insts or routed.insts[gate][0] != master:
            raise PlanError(f"{gate} is not a spare {master}")

    # Report
    frozen_loads = sorted({net for _, _, _, inputs, _ in gates for net in inputs.values()
                           if not net.startswith("eco2_")} | {first_pair})
    report.append("")
    report.append(f"Register bank centre ({bank[0]:.1f}, {bank[1]:.1f}) um")
    report.append("")
    report.append("Frozen nets that gain loads")
    for net in frozen_loads:
        report.append(f"  {net}")
    report.append("")
    report.append("Frozen pins that change net")
    for inst, pin, net, old in rewires:
        report.append(f"  {inst}/{pin}: {old} -> {net}")
    report.append("")
    report.append("Spare gates")
    for gate, master, function, inputs, outputs in gates:
        xy = placement[gate]
        distance = math.hypot(xy[0] - bank[0], xy[1] - bank[1])
        connections = " ".join(f"{p}={n}" for p, n in list(inputs.items()) + list(outputs.items()))
        report.append(f"  {gate:22s} {master:16s} {distance:6.1f} um  {function}: {connections}")
    report.append("")
    used_groups = [decode] + bit_groups
    report.append(f"Groups: {', '.join(used_groups)}, wiring estimate {best[0]:.0f} um")

    # Stage input
    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_plan.py from release 2.0's routed netlist\n\n")
        out.write("set ECO_GATES {\n")
        for gate, master, function, inputs, outputs in gates:
            pins = " ".join(f"{p} {n}" for p, n in list(inputs.items()) + list(outputs.items()))
            out.write(f"    {{{gate} {{{pins}}}}}\n")
        out.write("}\n\nset ECO_REWIRES {\n")
        for inst, pin, net, old in rewires:
            out.write(f"    {{{{{inst}}} {pin} {net} {old}}}\n")
        out.write("}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[-(len(gates) + 4):]))
    print(f"eco_plan: {len(gates)} spare gates in {len(used_groups)} groups, {len(rewires)} frozen pins moved")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base-synth", required=True, help="release 2.0's synthesized netlist")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="release 2.0's routed netlist")
    parser.add_argument("--def", dest="defin", required=True, help="release 2.0's routed DEF")
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--avoid", nargs="*", default=[], help="spare cells whose pins the held wiring blocks")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        plan(args)
    except PlanError as error:
        sys.exit(f"eco_plan: {error}")


if __name__ == "__main__":
    main()
