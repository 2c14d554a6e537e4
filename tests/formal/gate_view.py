# ============================================================================
# gate_view.py   One-bit view of a reference netlist for gate proofs
# ============================================================================

import os
import sys

from pyosys import libyosys as ys


def say(text):
    sys.stdout.write(f"gate_view: {text}\n")
    sys.stdout.flush()


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def name_of(item):
    return item.name.str().lstrip("\\")


# Yosys runs this script with no arguments, so they come from the environment
top = os.environ["GATE_VIEW_TOP"]
gate_type = "\\" + os.environ["GATE_VIEW_CELL"]

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

design = ys.Design()
for library in os.environ["GATE_VIEW_LIBS"].split():
    ys.run_pass(f"read_liberty -lib {library}", design)
ys.run_pass(f"read_verilog {os.environ['GATE_VIEW_IN']}", design)
ys.run_pass(f"read_verilog -lib {os.environ['GATE_VIEW_BOXES']}", design)
ys.run_pass(f"hierarchy -top {top}", design)

# The reference writes its word-level cells as escaped names, which Yosys
# reads as user modules, so they get their internal types back first
module = design.module(ys.IdString("\\" + top))
word_types = sorted({cell.type.str() for cell in module.cells_.values()
                     if cell.type.str().startswith("\\$")})
for word_type in word_types:
    ys.run_pass(f"chtype -map {word_type} {word_type[1:]}", design)
ys.run_pass(f"hierarchy -check -top {top}", design)

# ----------------------------------------------------------------------------
# One-bit cells
# ----------------------------------------------------------------------------

ys.run_pass("techmap", design)

# An out-of-range read is x in the reference, and the checker takes no x in
# the candidate. Both designs of a proof pass through this script from the
# same text, so each such x becomes the same 0 in both.
ys.run_pass("setundef -zero", design)

# Every cell is kept, so that a register that nothing reads keeps its
# partner. The clean joins aliased nets, so that a pin can be matched to a
# net by its text below.
ys.run_pass("setattr -set keep 1 t:*", design)
ys.run_pass("opt_clean", design)

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

module = design.module(ys.IdString("\\" + top))
cells = list(module.cells_.values())
gates = sorted((cell for cell in cells if cell.type.str() == gate_type), key=name_of)
flops = [cell for cell in cells if cell.type.str().startswith("$_DFF")]
boxes = [cell for cell in cells if not cell.type.str().startswith("$") and cell.type.str() != gate_type]
box_types = {cell.type.str() for cell in boxes}


def net(cell, port):
    signal = cell.getPort(port if isinstance(port, ys.IdString) else ys.IdString("\\" + port))
    return ys.log_signal(signal).lstrip("\\")


# Readers of every net, by the net's text
readers = {}
for cell in cells:
    for port in cell.connections().keys():
        if cell.input(port):
            readers.setdefault(net(cell, port), []).append((cell, port))

# A macro whose clock is gated sees no edge while its gate is closed, which
# the kit's SRAMs treat exactly as an edge with the memory enable low. The
# view therefore gives each such macro the gate's input clock and ANDs the
# gate's open condition into its memory enables, which the checker then
# compares as pins.
for gate in gates:
    gated = net(gate, "GCLK")
    sinks = readers.get(gated, [])
    behind = [cell for cell, port in sinks if cell.type.str().startswith("$_DFF") and port.str() == "\\C"]
    macros = sorted({name_of(cell): cell for cell, port in sinks if cell.type.str() in box_types}.items())
    others = sorted({name_of(cell) for cell, port in sinks
                     if cell.type.str() not in box_types and not (cell.type.str().startswith("$_DFF")
                                                                 and port.str() == "\\C")})
    if others:
        fail(f"{name_of(gate)} also drives {', '.join(others[:8])}")

    opened = module.addWire(ys.IdString(f"\\{name_of(gate)}.open"))
    module.addOr(ys.IdString(f"\\{name_of(gate)}.open_or"), gate.getPort(ys.IdString("\\GATE")),
                 gate.getPort(ys.IdString("\\SCE")), ys.SigSpec(opened))

    for name, box in macros:
        ports = [port for port in box.connections().keys() if box.input(port)]
        enable_ports = [port for port in ports if port.str().endswith("MEN")]
        if not enable_ports:
            fail(f"{name} is behind {name_of(gate)} and has no memory enable pin")
        for port in ports:
            if net(box, port) == gated:
                box.setPort(port, gate.getPort(ys.IdString("\\CLK")))
        for port in enable_ports:
            enable = box.getPort(port)
            guarded = module.addWire(ys.IdString(f"\\{name}.{port.str()[1:]}_open"), enable.size())
            module.addAnd(ys.IdString(f"\\{name}.{port.str()[1:]}_and"), enable,
                          ys.SigSpec(opened), ys.SigSpec(guarded))
            box.setPort(port, ys.SigSpec(guarded))

    say(f"{name_of(gate)}: GATE {net(gate, 'GATE')}, SCE {net(gate, 'SCE')}, CLK {net(gate, 'CLK')}, "
        f"{len(behind)} flops and {len(macros)} {'macro' if len(macros) == 1 else 'macros'} behind it")
    for name, box in macros:
        say(f"    {name}")

say(f"{len(gates)} clock gates, {len(flops)} flops, {len(boxes)} macros")

# Gates that the design must hold, each clocked by the clock port and
# opened by the test enable port
expected = os.environ.get("GATE_VIEW_GATES", "").split()
if expected:
    found = [name_of(gate) for gate in gates]
    if sorted(found) != sorted(expected):
        fail(f"clock gates {' '.join(found) or 'none'}, expected {' '.join(expected)}")
    for gate in gates:
        if net(gate, "CLK") != os.environ["GATE_VIEW_CLOCK"] or net(gate, "SCE") != os.environ["GATE_VIEW_TEST"]:
            fail(f"{name_of(gate)} has CLK {net(gate, 'CLK')} and SCE {net(gate, 'SCE')}")

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

ys.run_pass("techmap", design)
ys.run_pass(f"write_verilog -noexpr -noattr {os.environ['GATE_VIEW_OUT']}", design)
