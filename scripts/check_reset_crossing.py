#!/usr/bin/env python3
# ============================================================================
# check_reset_crossing.py   Asynchronous clears in front of crossing flops
# ============================================================================
"""Usage: check_reset_crossing.py --work DIR [--design FILE] [--libs "LIB ..."] [RTL ...]
       check_reset_crossing.py --netlist FILE.json --top TOP --clocks A,B --resets A,B
       check_reset_crossing.py --selftest --work DIR

A flop launches a crossing when its output reaches, through combinational
logic, the D input or the enable of a flop on the other clock. No register
that a reset clears asynchronously may reach the D input or the enable of
such a flop through combinational logic, and no such flop may take an
asynchronous reset itself. The RTL is read and flattened by Yosys, with
the clock gate wrapper and the SRAM macros as blackboxes."""

import argparse
import json
import os
import subprocess
import sys

GATE = "hsd_clock_gate"
GATE_CLOCK_IN = "clk"
GATE_CLOCK_OUT = "gated_clk"

# Bit I of the output reads bit I of each input
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
    "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux",
    "$demux", "$bwmux", "$lut", "$sop", "$slice", "$concat", "$alu", "$lcu", "$fa", "$macc",
    "$macc_v2",
}

# Ports of each flop type: clock, asynchronous controls, synchronous inputs
FLOPS = {
    "$dff": ("CLK", (), ("D",)),
    "$dffe": ("CLK", (), ("D", "EN")),
    "$adff": ("CLK", ("ARST",), ("D",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN")),
    "$sdff": ("CLK", (), ("D", "SRST")),
    "$sdffe": ("CLK", (), ("D", "SRST", "EN")),
    "$sdffce": ("CLK", (), ("D", "SRST", "EN")),
    "$aldff": ("CLK", ("ALOAD", "AD"), ("D",)),
    "$aldffe": ("CLK", ("ALOAD", "AD"), ("D", "EN")),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN")),
}
IGNORED = {"$scopeinfo"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Element:
    """A flop, an SRAM macro or a clock gate, with its pins by role."""

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.clocks = []
        self.asynchronous = []
        self.inputs = []
        self.outputs = []
        self.domain = None
        self.width = 0


def register_name(cell_name, bits, netnames):
    """Name of the register that a flop's Q bits carry, taken from the wire
    declared in the flop's own module where there is one."""
    prefix = ""
    if cell_name.startswith("$flatten\\"):
        prefix = cell_name[len("$flatten\\"):].rsplit(".$", 1)[0].replace("\\", "") + "."
    wanted = set(bits)
    best = None
    for name, net in netnames.items():
        if net.get("hide_name", 1) or not wanted & set(net["bits"]):
            continue
        local = name.startswith(prefix) and "." not in name[len(prefix):]
        rank = (not local, len(wanted - set(net["bits"])), len(net["bits"]), name)
        if best is None or rank < best:
            best = rank
    return best[3] if best else cell_name


class Netlist:

    def __init__(self, path, top):
        try:
            with open(path) as source:
                data = json.load(source)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        modules = data.get("modules")
        if not isinstance(modules, dict) or top not in modules:
            raise CheckError(f"{path} holds no module {top}")
        self.blackboxes = {name for name, module in modules.items()
                           if int(str(module.get("attributes", {}).get("blackbox", "0")), 2)}
        module = modules[top]
        try:
            self.ports = module["ports"]
            self.cells = module["cells"]
            self.netnames = module["netnames"]
        except KeyError as missing:
            raise CheckError(f"{path}: module {top} has no {missing}")
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, index))
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {cell['type']} gives no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) not in ("input", "output", "inout"):
                    raise CheckError(f"pin {port} of {name} has no known direction")
                if directions[port] == "inout":
                    raise CheckError(f"pin {port} of {name} is bidirectional")
                if directions[port] == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, port, index))

    def drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise CheckError(f"net bit {bit} is driven by {self.driver[bit][1]} and {source[1]}")
        self.driver[bit] = source

    def describe(self, bit):
        for name, net in self.netnames.items():
            if not net.get("hide_name", 1) and bit in net["bits"]:
                return f"{name}[{net['bits'].index(bit)}]"
        return f"net bit {bit}"


# ----------------------------------------------------------------------------
# Elements and clocks
# ----------------------------------------------------------------------------

def collect_elements(netlist):
    elements = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in FLOPS:
            clock, controls, inputs = FLOPS[kind]
            element = Element("flop", register_name(name, pins["Q"], netlist.netnames))
            element.clocks = [("CLK", pins[clock][0])]
            element.asynchronous = [bit for port in controls for bit in pins[port]]
            element.inputs = [bit for port in inputs for bit in pins[port]]
            element.outputs = list(pins["Q"])
            element.width = len(pins["Q"])
            elements.append(element)
        elif kind == GATE:
            element = Element("gate", name)
            element.clocks = [(GATE_CLOCK_IN, pins[GATE_CLOCK_IN][0])]
            element.inputs = [bit for port, bits in pins.items()
                              if port not in (GATE_CLOCK_IN, GATE_CLOCK_OUT) for bit in bits]
            elements.append(element)
        elif kind in netlist.blackboxes:
            # A macro pin named after a clock is a clock; one tied off is unused
            element = Element("macro", name)
            directions = cell["port_directions"]
            for port, bits in sorted(pins.items()):
                if port.endswith("CLK"):
                    element.clocks += [(port, bit) for bit in bits if not isinstance(bit, str)]
                elif directions[port] == "output":
                    element.outputs += bits
                else:
                    element.inputs += bits
            if not element.clocks:
                raise CheckError(f"macro {name} ({kind}) has no clock pin")
            elements.append(element)
        elif kind.startswith("$") and ("latch" in kind or kind in ("$sr", "$ff", "$mem", "$mem_v2")):
            raise CheckError(f"cell {name} is a {kind}, whose clock this check cannot trace")
        elif kind not in COMBINATIONAL and kind not in IGNORED:
            raise CheckError(f"cell {name} has the unknown type {kind}")
    return elements


def trace_clock(netlist, bit, clocks, owner):
    """Clock port behind a clock pin, through the clock gates only."""
    start = bit
    for _ in range(len(netlist.cells) + 1):
        if isinstance(bit, str):
            raise CheckError(f"the clock of {owner} is tied to {bit}")
        source = netlist.driver.get(bit)
        if source is None:
            raise CheckError(f"the clock of {owner} ({netlist.describe(start)}) is not driven")
        if source[0] == "port":
            if source[1] in clocks:
                return source[1]
            raise CheckError(f"the clock of {owner} comes from the port {source[1]}, not a clock")
        cell = netlist.cells[source[1]]
        if cell["type"] != GATE or source[2] != GATE_CLOCK_OUT:
            raise CheckError(f"the clock of {owner} cannot be traced: {netlist.describe(bit)} "
                             f"is driven by {source[1]} ({cell['type']})")
        bit = cell["connections"][GATE_CLOCK_IN][0]
    raise CheckError(f"the clock of {owner} runs in a loop of clock gates")


def assign_domains(netlist, elements, clocks):
    for element in elements:
        found = {trace_clock(netlist, bit, clocks, f"{element.name} (pin {port})")
                 for port, bit in element.clocks}
        if len(found) != 1:
            raise CheckError(f"{element.name} is clocked by {' and '.join(sorted(found))}")
        element.domain = found.pop()


# ----------------------------------------------------------------------------
# Combinational cones
# ----------------------------------------------------------------------------

class Cones:
    """Sources (element outputs and input ports) that reach a net bit through
    combinational cells, as bit masks over the source indices."""

    def __init__(self, netlist, elements):
        self.netlist = netlist
        self.sources = []
        self.source_of = {}
        for element in elements:
            index = self.add(element)
            for bit in element.outputs:
                if not isinstance(bit, str):
                    self.source_of[bit] = index
        for name, port in netlist.ports.items():
            if port["direction"] == "input":
                index = self.add(("port", name))
                for bit in port["bits"]:
                    self.source_of.setdefault(bit, index)
        self.memo = {}

    def add(self, source):
        self.sources.append(source)
        return len(self.sources) - 1

    def inputs_of(self, node):
        """Nodes that a node reads: a net bit reads its driving cell's inputs,
        and a cell whose output bits each read all inputs is one node."""
        if isinstance(node, tuple):
            cell = self.netlist.cells[node[1]]
            return [bit for port, bits in cell["connections"].items()
                    if cell["port_directions"][port] == "input" for bit in bits]
        source = self.netlist.driver.get(node)
        if source is None:
            raise CheckError(f"{self.netlist.describe(node)} is not driven")
        name, port, index = source[1], source[2], source[3]
        cell = self.netlist.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind not in COMBINATIONAL:
            raise CheckError(f"{self.netlist.describe(node)} is driven by {name} ({kind}), "
                             "which is neither a register nor combinational")
        if kind in BITWISE:
            return [pins[pin][min(index, len(pins[pin]) - 1)] for pin in ("A", "B") if pins.get(pin)]
        if kind == "$mux":
            return [pins["A"][index], pins["B"][index]] + pins["S"]
        if kind == "$pmux":
            width = len(pins["A"])
            return ([pins["A"][index]] + pins["B"][index::width]) + pins["S"]
        return [("cell", name)]

    def mask(self, node):
        if isinstance(node, str):
            return 0
        if node in self.source_of:
            return 1 << self.source_of[node]
        if node in self.memo:
            if self.memo[node] is None:
                raise CheckError(f"combinational loop through {self.describe(node)}")
            return self.memo[node]
        stack = [(node, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                total = 0
                for item in self.inputs_of(current):
                    if isinstance(item, str):
                        continue
                    total |= (1 << self.source_of[item]) if item in self.source_of else self.memo[item]
                self.memo[current] = total
                continue
            if current in self.memo:
                if self.memo[current] is None:
                    raise CheckError(f"combinational loop through {self.describe(current)}")
                continue
            self.memo[current] = None
            stack.append((current, True))
            for item in self.inputs_of(current):
                if isinstance(item, str) or item in self.source_of:
                    continue
                if item not in self.memo:
                    stack.append((item, False))
                elif self.memo[item] is None:
                    raise CheckError(f"combinational loop through {self.describe(item)}")
        return self.memo[node]

    def describe(self, node):
        return f"cell {node[1]}" if isinstance(node, tuple) else self.netlist.describe(node)

    def reach(self, bits):
        total = 0
        for bit in bits:
            total |= self.mask(bit)
        return [self.sources[index] for index in range(total.bit_length()) if total >> index & 1]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(netlist, clocks, resets, say):
    for port in list(clocks) + list(resets):
        if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
            raise CheckError(f"the design has no input port {port}")
    elements = collect_elements(netlist)
    assign_domains(netlist, elements, clocks)
    cones = Cones(netlist, elements)
    feeds = {id(element): cones.reach(element.inputs) for element in elements}

    # Reset of each element: a reset port in the cone of its asynchronous
    # pins, directly or through a flop that the port clears (the synchronizer)
    cleared = {}

    def resets_of(element, seen=()):
        if id(element) in cleared:
            return cleared[id(element)]
        found = set()
        for source in cones.reach(element.asynchronous):
            if isinstance(source, tuple):
                if source[1] in resets:
                    found.add(source[1])
            elif source is not element and id(source) not in seen:
                found |= resets_of(source, seen + (id(element),))
        cleared[id(element)] = found
        return found

    for element in elements:
        resets_of(element)

    launching = {}
    for element in elements:
        for source in feeds[id(element)]:
            if isinstance(source, Element) and source.domain != element.domain:
                launching[id(source)] = source

    flops = [element for element in elements if element.kind == "flop"]
    say(f"{len(flops)} flops checked ({sum(flop.width for flop in flops)} bits), "
        f"{sum(element.kind == 'macro' for element in elements)} macros, "
        f"{sum(element.kind == 'gate' for element in elements)} clock gates")
    for clock in clocks:
        own = [flop for flop in flops if flop.domain == clock]
        say(f"{clock}: {len(own)} flops, "
            + ", ".join(f"{sum(reset in cleared[id(flop)] for flop in own)} cleared by {reset}"
                        for reset in resets))
    for clock in clocks:
        names = sorted(source.name for source in launching.values() if source.domain == clock)
        say(f"launching flops on {clock} ({len(names)}):")
        for name in names:
            say(f"    {name}")

    pairs = set()
    for source in launching.values():
        for reset in cleared[id(source)]:
            pairs.add((f"{source.name} ({reset}, itself)", source.name))
        for feeder in feeds[id(source)]:
            if feeder is source:
                continue
            if isinstance(feeder, tuple):
                if feeder[1] in resets:
                    pairs.add((f"{feeder[1]} (port)", source.name))
            else:
                for reset in cleared[id(feeder)]:
                    pairs.add((f"{feeder.name} ({reset})", source.name))
    return sorted(source.name for source in launching.values()), sorted(pairs)


def build_netlist(files, top, libs, work, parameters=()):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    for path in list(files) + list(libs):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    chparam = "".join(f" -set {name} {value}" for name, value in parameters)
    script = "".join(f"read_liberty -lib {path}\n" for path in libs)
    script += "".join(f"read_verilog {path}\n" for path in files)
    if chparam:
        script += f"chparam{chparam} {top}\n"
    script += (f"blackbox {GATE}\n"
               f"prep -top {top} -flatten\n"
               "memory_map\n"
               "opt_clean\n"
               f"write_json {netlist}\n")
    with open(os.path.join(work, "read.ys"), "w") as target:
        target.write(script)
    with open(os.path.join(work, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "read.ys")],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        with open(os.path.join(work, "yosys.log")) as log:
            tail = log.read().strip().splitlines()[-5:]
        raise CheckError("Yosys could not read the design (exit %d): %s"
                         % (result.returncode, " / ".join(tail)))
    return netlist


def run(netlist_path, top, clocks, resets, say):
    _, pairs = check(Netlist(netlist_path, top), clocks, resets, say)
    if pairs:
        say(f"FAIL {len({register for register, _ in pairs})} asynchronously cleared registers "
            f"reach {len({flop for _, flop in pairs})} launching flops ({len(pairs)} pairs):")
        for register, flop in pairs:
            say(f"    {register} -> {flop}")
        return False
    say("no asynchronously cleared register reaches a launching flop")
    return True


# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

SELFTEST_DESIGN = """
module hsd_clock_gate (input wire clk, input wire enable, input wire test_enable,
                       output wire gated_clk);
endmodule

module pair (input wire fast, input wire slow, input wire fast_n, input wire slow_n,
             input wire d, output reg seen);
    wire gated;
    reg early;
    reg level;
    reg launch;
    hsd_clock_gate u_gate (.clk(fast), .enable(1'b1), .test_enable(1'b0), .gated_clk(gated));
    always @(posedge gated or negedge fast_n)
        if (!fast_n) early <= 1'b0; else early <= d;
    always @(posedge gated) level <= fast_n;
    always @(posedge gated)
        if (!level) launch <= 1'b0; else if (d) launch <= ~launch;
    always @(posedge slow) seen <= launch;
endmodule
"""

# Label, change to the design, and a piece of the expected refusal (none
# for the design that must pass)
SELFTEST_CASES = [
    ("clean", [], None),
    ("cleared feeder", [("else if (d) launch", "else if (early) launch")],
     "early (fast_n) -> launch"),
    ("cleared launcher", [("always @(posedge gated)\n        if (!level)",
                           "always @(posedge gated or negedge fast_n)\n        if (!fast_n) launch <= 1'b0; "
                           "else if (!level)")],
     "launch (fast_n, itself) -> launch"),
    ("clock through logic", [(".gated_clk(gated)", ".gated_clk()"), ("wire gated;", "wire gated = fast & d;")],
     "cannot be traced"),
]


def selftest(work):
    passed = True
    for label, changes, expected in SELFTEST_CASES:
        text = SELFTEST_DESIGN
        for old, new in changes:
            if old not in text:
                raise SystemExit(f"reset_crossing: selftest case {label} does not apply")
            text = text.replace(old, new)
        folder = os.path.join(work, label.replace(" ", "_"))
        os.makedirs(folder, exist_ok=True)
        source = os.path.join(folder, "pair.v")
        with open(source, "w") as target:
            target.write(text)
        try:
            path = build_netlist([source], "pair", [], folder)
            launching, pairs = check(Netlist(path, "pair"), ("fast", "slow"), ("fast_n", "slow_n"),
                                     lambda text: None)
            outcome = "; ".join(f"{register} -> {flop}" for register, flop in pairs) or \
                "pass, launching " + ", ".join(launching)
        except CheckError as error:
            outcome = str(error)
        good = outcome == "pass, launching launch" if expected is None else expected in outcome
        print(f"reset_crossing: selftest {label}: {outcome} ({'as wanted' if good else 'WRONG'})")
        passed &= good

    # Half of a netlist that was read above
    broken = os.path.join(work, "truncated.json")
    with open(os.path.join(work, "clean", "netlist.json")) as source:
        text = source.read()
    with open(broken, "w") as target:
        target.write(text[: len(text) // 2])
    try:
        Netlist(broken, "pair")
        print("reset_crossing: selftest truncated netlist: read (WRONG)")
        passed = False
    except CheckError as error:
        print(f"reset_crossing: selftest truncated netlist: {error} (as wanted)")
    print("reset_crossing: selftest " + ("passes" if passed else "FAILS"))
    return passed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work")
    parser.add_argument("--libs", default="")
    parser.add_argument("--lanes")
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--clocks")
    parser.add_argument("--resets")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    say = lambda text: print(f"reset_crossing: {text}", flush=True)

    if args.selftest:
        if not args.work:
            raise SystemExit("check_reset_crossing: --selftest needs --work")
        return 0 if selftest(args.work) else 1
    try:
        if args.netlist:
            if not (args.top and args.clocks and args.resets):
                raise CheckError("--netlist needs --top, --clocks and --resets")
            top, clocks, resets = args.top, args.clocks.split(","), args.resets.split(",")
            path = args.netlist
        else:
            if not args.work:
                raise CheckError("--work is needed to read the RTL")
            try:
                with open(args.design) as source:
                    design = json.load(source)
                top = design["top"]
                clocks = [clock["port"] for clock in design["clocks"]]
                resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
                files = args.files or design["files"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise CheckError(f"cannot read {args.design}: {error}")
            parameters = [("LANES", args.lanes)] if args.lanes else []
            say(f"reading {len(files)} files, top {top}, clocks {', '.join(clocks)}, "
                f"resets {', '.join(resets)}")
            path = build_netlist(files, top, args.libs.split(), args.work, parameters)
        return 0 if run(path, top, clocks, resets, say) else 1
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    except (KeyError, TypeError, AttributeError, IndexError) as error:
        say(f"FAIL the netlist cannot be parsed: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
