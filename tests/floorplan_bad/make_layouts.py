#!/usr/bin/env python3
# ============================================================================
# make_layouts.py   Small layouts for the floorplan checker self-test
# ============================================================================
"""Usage: make_layouts.py FOLDER

Writes good.def, one DEF for each bad case and standin.lef. The layouts have
the flow's outline and SRAM places; one stand-in cell carries the area of
the standard cells, one scan flop forms each chain, and one spare flop
stands outside them. Every sink of clk sits two clock gates below the port,
behind a unit gate and then an always-on or inferred gate, with clock tree
buffers and inverters between them, and the gates' test enables come from
scan_en, some through a buffer."""

import os
import re
import sys

UNITS = 1000
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 10.0
ROWS = 475
SITES = 5253
CORE_X0, CORE_Y0 = MARGIN, MARGIN
CORE_X1 = CORE_X0 + SITES * SITE_WIDTH
CORE_Y1 = CORE_Y0 + ROWS * ROW_HEIGHT
CHANNEL = 100.0

# Master, width, height
SRAMS = {
    "accumulator": ("RM_IHPSG13_2P_256x32_c2_bm_bist", 702.83, 136.97),
    "weight": ("RM_IHPSG13_1P_256x64_c2_bm_bist", 784.48, 118.78),
    "line": ("RM_IHPSG13_1P_512x32_c2_bm_bist", 416.64, 191.34),
    "carry": ("RM_IHPSG13_2P_512x32_c2_bm_bist", 685.49, 219.77),
}

# Stand-in for the standard cells: 56% with the flow's clock allowance
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "settings.tcl")
with open(SETTINGS) as settings:
    CLOCK_ALLOWANCE = float(re.search(r"^set CLOCK_ALLOWANCE\s+(\S+)", settings.read(), re.M).group(1))
MACRO_AREA = 702.83 * 136.97 + 2 * (784.48 * 118.78 + 416.64 * 191.34 + 685.49 * 219.77)
STANDIN_AREA = (0.56 * (CORE_X1 - CORE_X0) * (CORE_Y1 - CORE_Y0) - MACRO_AREA) / CLOCK_ALLOWANCE
STANDIN_WIDTH = 1264.8
STANDIN_HEIGHT = round(STANDIN_AREA / STANDIN_WIDTH / ROW_HEIGHT) * ROW_HEIGHT


def dbu(value):
    return int(round(value * UNITS))


def macros():
    accumulator, weight, line, carry = (SRAMS[k] for k in ("accumulator", "weight", "line", "carry"))
    centre = (CORE_X0 + CORE_X1) / 2
    return [
        ("u_decoder.u_accumulators.u_macro", accumulator[0], centre - accumulator[1], CORE_Y1 - accumulator[2], "N"),
        ("u_predictor.u_weight_store.u_low.u_macro", weight[0], CORE_X1 - weight[1], CORE_Y1 - weight[2], "N"),
        ("u_predictor.u_weight_store.u_high.u_macro", weight[0], CORE_X1 - weight[1],
         CORE_Y1 - 2 * weight[2] - CHANNEL, "N"),
        ("u_predictor.u_line_store.g_pair\\[0\\].u_sram.u_macro", line[0], CORE_X0, CORE_Y0, "FS"),
        ("u_predictor.u_line_store.g_pair\\[1\\].u_sram.u_macro", line[0], CORE_X0 + line[1] + 20.0, CORE_Y0, "FS"),
        ("u_predictor.u_carry_store.u_low.u_macro", carry[0], CORE_X1 - carry[1], CORE_Y0 + carry[2] + CHANNEL, "FS"),
        ("u_predictor.u_carry_store.u_high.u_macro", carry[0], CORE_X1 - carry[1], CORE_Y0, "FS"),
    ]


def pins():
    west_north = CORE_Y1 - 300.0
    west_south = CORE_Y0 + 400.0
    north = CORE_Y1 + MARGIN
    east = CORE_X1 + MARGIN
    found = [
        ("s_code_tdata[0]", "INPUT", "Metal3", 0.0, west_north),
        ("m_resid_tvalid", "OUTPUT", "Metal3", 0.0, west_north - 20.0),
        ("s_resid_tdata[0]", "INPUT", "Metal3", 0.0, west_south),
        ("s_prev_tvalid", "INPUT", "Metal3", 0.0, west_south - 20.0),
        ("m_sample_tlast", "OUTPUT", "Metal3", 0.0, west_south - 40.0),
        ("s_axil_awaddr[0]", "INPUT", "Metal2", 100.0, north),
        ("irq", "OUTPUT", "Metal2", 110.0, north),
        ("clk", "INPUT", "Metal2", 120.0, north),
        ("reg_clk", "INPUT", "Metal2", 130.0, north),
        ("rst_n", "INPUT", "Metal2", 140.0, north),
        ("reg_rst_n", "INPUT", "Metal2", 150.0, north),
        ("scan_en", "INPUT", "Metal3", east, 800.0),
    ]
    for index in range(8):
        found.append(("scan_in[%d]" % index, "INPUT", "Metal3", east, 820.0 + 10 * index))
        found.append(("scan_out[%d]" % index, "OUTPUT", "Metal3", east, 920.0 + 10 * index))
    return found


def chains():
    """Flops of each chain, with their clocks, by scan port index. A flop on
    clk takes the next leaf of the gated tree; any other clock is a net."""
    return [[("u_predictor.chain_%d" % index, "clk")] for index in range(7)] + \
           [[("u_regbank.chain_7", "reg_clk")]]


# ============================================================================
# Gated clock tree
# ============================================================================

# Gates: name, clock net, enable net, test enable net, gated clock net
def clock_gates():
    gates = []
    for unit in ("decoder", "predictor", "core"):
        gates.append(["u_%s_gate.u_cell" % unit, "clknet_1_0_clk", "unit_enable", "scan_en",
                      "u_%s_gate.gclk" % unit])
    gates.append(["u_decoder.clock_gate_gamma", "u_decoder_gate.gclk", "unit_enable", "scan_en_buffered",
                  "u_decoder.gclk_gamma"])
    for unit in ("decoder", "predictor", "core"):
        name = "u_%s_gate_u_cell_level_0" % unit
        gates.append([name, "u_%s_gate.gclk" % unit, name + "_enable", "scan_en_buffered", name + "_clk"])
    return gates


# Buffers and inverters: name, master, input net, output pin, output net
def tree_cells():
    return [
        ("clkbuf_0_clk", "sg13g2_inv_4", "clk", "Y", "clknet_0_clk"),
        ("clkbuf_1_0_clk", "sg13g2_inv_4", "clknet_0_clk", "Y", "clknet_1_0_clk"),
        ("clkbuf_2_0_clk", "sg13g2_buf_4", "u_predictor_gate_u_cell_level_0_clk", "X", "clknet_2_0_clk"),
        ("scan_en_buffer", "sg13g2_buf_2", "scan_en", "X", "scan_en_buffered"),
    ]


# Tie cells: name, master, output pin, net
def tie_cells():
    ties = [("unit_enable_tie", "sg13g2_tiehi", "L_HI", "unit_enable")]
    for unit in ("decoder", "predictor", "core"):
        name = "u_%s_gate_u_cell_level_0" % unit
        ties.append((name + "_tie", "sg13g2_tiehi", "L_HI", name + "_enable"))
    return ties


def write(path, change=None):
    layout = {"macros": macros(), "pins": pins(), "chains": chains(),
              "plain_flops": [("spare_0_0_flop", "clk")],
              "cells": [("standin", "standin_cells", 100.0, 260.0)],
              "gates": clock_gates(), "tree_cells": tree_cells(), "ties": tie_cells(),
              "clock_leaves": ["u_decoder.gclk_gamma", "clknet_2_0_clk", "u_core_gate_u_cell_level_0_clk"],
              "supply_layer": "TopMetal1", "extra_nets": []}
    if change:
        change(layout)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hsd_top ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(CORE_X1 + MARGIN), dbu(CORE_Y1 + MARGIN))]
    for row in range(ROWS):
        lines.append("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;"
                     % (row, dbu(CORE_X0), dbu(CORE_Y0 + row * ROW_HEIGHT), "FS" if row % 2 else "N",
                        SITES, dbu(SITE_WIDTH)))
    components = []
    for name, master, x, y, orient in layout["macros"]:
        components.append("- %s %s + FIXED ( %d %d ) %s ;" % (name, master, dbu(x), dbu(y), orient))
    for name, master, x, y in layout["cells"]:
        components.append("- %s %s + PLACED ( %d %d ) N ;" % (name, master, dbu(x), dbu(y)))
    for index, (name, clock) in enumerate(flop for chain in layout["chains"] for flop in chain):
        components.append("- %s sg13g2_sdfrbpq_1 + PLACED ( %d %d ) N ;"
                          % (name, dbu(1400.0 + 10 * index), dbu(900.0)))
    for index, (name, clock) in enumerate(layout["plain_flops"]):
        components.append("- %s sg13g2_dfrbpq_1 + PLACED ( %d %d ) N ;"
                          % (name, dbu(1400.0 + 20 * index), dbu(950.0)))
    small_cells = [(gate[0], "sg13g2_slgcp_1") for gate in layout["gates"]]
    small_cells += [(cell[0], cell[1]) for cell in layout["tree_cells"] + layout["ties"]]
    for index, (name, master) in enumerate(small_cells):
        components.append("- %s %s + PLACED ( %d %d ) N ;"
                          % (name, master, dbu(1400.0 + 12 * index), dbu(1000.0)))
    lines.append("COMPONENTS %d ;" % len(components))
    lines += components
    lines.append("END COMPONENTS")
    pin_lines = []
    for name, direction, layer, x, y in layout["pins"]:
        pin_lines.append("- %s + NET %s + DIRECTION %s + USE SIGNAL + PORT + LAYER %s ( -100 -100 ) ( 100 100 ) "
                         "+ PLACED ( %d %d ) N ;" % (name, name, direction, layer, dbu(x), dbu(y)))
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin_lines.append("- %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s + PORT + LAYER %s ( -1100 -800000 ) "
                         "( 1100 800000 ) + FIXED ( %d %d ) N ;"
                         % (name, name, use, layout["supply_layer"], dbu(500.0), dbu(CORE_Y1 / 2)))
    lines.append("PINS %d ;" % len(pin_lines))
    lines += pin_lines
    lines.append("END PINS")
    nets = []
    clocked = []
    for port, chain in enumerate(layout["chains"]):
        previous = "PIN scan_in[%d]" % port
        for name, clock in chain:
            clocked.append((name, clock))
            nets.append("- scan_net_%s ( %s ) ( %s SCD ) ;" % (name, previous, name))
            previous = "%s Q" % name
        nets.append("- scan_out_net_%d ( PIN scan_out[%d] ) ( %s ) ;" % (port, port, previous))
    clocked += layout["plain_flops"]

    # Clock and test enable nets
    connections = {"clk": ["PIN clk"], "reg_clk": ["PIN reg_clk"], "scan_en": ["PIN scan_en"]}
    for name, master, input_net, output_pin, output_net in layout["tree_cells"]:
        connections.setdefault(input_net, []).append("%s A" % name)
        connections.setdefault(output_net, []).append("%s %s" % (name, output_pin))
    for name, master, pin, net in layout["ties"]:
        connections.setdefault(net, []).append("%s %s" % (name, pin))
    for name, clock, enable, test_enable, gated in layout["gates"]:
        for pin, net in (("CLK", clock), ("GATE", enable), ("SCE", test_enable), ("GCLK", gated)):
            connections.setdefault(net, []).append("%s %s" % (name, pin))
    leaves = layout["clock_leaves"]
    for index, (name, clock) in enumerate(flop for flop in clocked if flop[1] == "clk"):
        connections[leaves[index % len(leaves)]].append("%s CLK" % name)
    for name, clock in clocked:
        if clock != "clk":
            connections.setdefault(clock, []).append("%s CLK" % name)
    for name, master, x, y, orient in layout["macros"]:
        leaf = "u_decoder_gate_u_cell_level_0_clk" if name.startswith("u_decoder.") else "clknet_2_0_clk"
        for pin in ("A_CLK", "B_CLK") if "_2P_" in master else ("A_CLK",):
            connections[leaf].append("%s %s" % (name, pin))
    for net, members in connections.items():
        nets.append("- %s %s ;" % (net, " ".join("( %s )" % member for member in members)))
    nets += layout["extra_nets"]
    lines.append("NETS %d ;" % len(nets))
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


# ============================================================================
# Bad cases
# ============================================================================

def rotate_macro(layout):
    name, master, x, y, orient = layout["macros"][2]
    layout["macros"][2] = (name, master, x, y, "S")


def move_pin(layout):
    name, direction, layer, x, y = layout["pins"][0]
    layout["pins"][0] = (name, direction, layer, CORE_X1 + MARGIN, 1200.0)


def mix_domains(layout):
    layout["chains"][3].append(("u_regbank.chain_3", "reg_clk"))


def end_on_synchronizer(layout):
    layout["chains"][2].append(("u_core_reset_level.stage_first$_DFF_P_", "clk"))


def leave_plain_flop(layout):
    layout["plain_flops"].append(("u_decoder.gamma_plain", "clk"))


def lengthen_chain(layout):
    layout["chains"][0] += [("u_predictor.chain_0_%d" % index, "clk") for index in (1, 2)]


def intrude(layout):
    carry_top = CORE_Y0 + 2 * 219.77 + CHANNEL
    layout["cells"].append(("intruder", "sg13g2_buf_1", CORE_X1 - 300.0, carry_top + 5.0))


def supply_on_top(layout):
    layout["supply_layer"] = "TopMetal2"


def tie_test_enable_low(layout):
    layout["ties"].append(("gamma_test_tie", "sg13g2_tielo", "L_LO", "gamma_test_low"))
    gate = next(gate for gate in layout["gates"] if gate[0] == "u_decoder.clock_gate_gamma")
    gate[3] = "gamma_test_low"


def skip_gate_level(layout):
    name, clock = layout["chains"][4][0]
    layout["chains"][4][0] = (name, "u_core_gate.gclk")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "good.def"))
    for name, change in (("rotated_macro", rotate_macro), ("pin_side", move_pin), ("chain_domains", mix_domains),
                         ("chain_end", end_on_synchronizer), ("plain_flop", leave_plain_flop),
                         ("chain_lengths", lengthen_chain), ("keepout", intrude), ("supply_layer", supply_on_top),
                         ("gate_enable", tie_test_enable_low), ("gate_level", skip_gate_level)):
        write(os.path.join(folder, name + ".def"), change)
    with open(os.path.join(folder, "standin.lef"), "w") as target:
        target.write("VERSION 5.8 ;\nMACRO standin_cells\n  CLASS CORE ;\n  SIZE %.2f BY %.2f ;\nEND standin_cells\n"
                     "END LIBRARY\n" % (STANDIN_WIDTH, STANDIN_HEIGHT))


if __name__ == "__main__":
    main()
