#!/usr/bin/env python3
# ============================================================================
# open_level_gates.py   Netlist copy with the always-open gates as wires
# ============================================================================
"""Usage: open_level_gates.py NETLIST COPY [--selftest]

The layout puts an always-open clock gate, whose enable is a tie-high cell,
in front of every group of clk sinks that synthesis gave no gate. The copy
takes each such gate out and joins its output net to its clock input, so
that the layout netlist can be compared with the synthesized one register
by register. A gate whose enable is not driven by a tie-high cell is
refused, and so is a netlist without such gates."""

import re
import sys
import tempfile

GATE = "sg13g2_slgcp_1"
TIE_HIGH = "sg13g2_tiehi"
NAME = re.compile(r"_level_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def open_gates(text):
    statements = text.split(";")
    ties = set()
    for statement in statements:
        match = INSTANCE.match(statement + ";")
        if match and match.group(1) == TIE_HIGH:
            pins = dict(PIN.findall(match.group(3)))
            ties.add(pins.get("L_HI"))

    kept = []
    joins = []
    for statement in statements:
        match = INSTANCE.match(statement + ";")
        if match and match.group(1) == GATE and NAME.search(match.group(2).strip().lstrip("\\")):
            pins = dict(PIN.findall(match.group(3)))
            if pins.get("GATE") not in ties:
                raise SystemExit("open_level_gates: %s has its enable on %s, not on a tie-high cell"
                                 % (match.group(2).strip(), pins.get("GATE")))
            joins.append((pins["GCLK"], pins["CLK"]))
            continue
        kept.append(statement)
    if not joins:
        raise SystemExit("open_level_gates: no always-open gate in the netlist")

    text = ";".join(kept)
    end = text.rindex("endmodule")
    assigns = "".join("  assign %s = %s;\n" % pair for pair in joins)
    print("open_level_gates: %d always-open gates joined through" % len(joins))
    return text[:end] + assigns + text[end:]


def selftest():
    good = ("module top (clk, d, q);\n input clk;\n input d;\n output q;\n"
            " wire g;\n wire e;\n wire s;\n"
            " sg13g2_tiehi t_level_0_tie (.L_HI(e));\n"
            " sg13g2_slgcp_1 u_level_0 (.GATE(e),\n    .SCE(s),\n    .CLK(clk),\n    .GCLK(g));\n"
            " sg13g2_dfrbpq_1 r (.D(d), .CLK(g), .Q(q), .RESET_B(e));\nendmodule\n")
    bad = good.replace(".GATE(e)", ".GATE(d)")
    text = open_gates(good)
    if GATE in text or "assign g = clk;" not in text:
        print("open_level_gates: selftest FAILS on the good netlist")
        return 1
    for label, netlist in (("enable off a tie cell", bad), ("no gate", "module m;\nendmodule\n")):
        try:
            open_gates(netlist)
        except SystemExit as refusal:
            print("open_level_gates: bad input, %s: refused (%s)" % (label, refusal))
            continue
        print("open_level_gates: selftest FAILS, %s was taken" % label)
        return 1
    print("open_level_gates: selftest passes")
    return 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(open_gates(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
