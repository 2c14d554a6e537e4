#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed layout held to the floorplan and scan targets
# ============================================================================
"""Usage:
    check_floorplan.py --def PLACED.def --settings flow/settings.tcl [--settings MORE.tcl]
                       [--lef EXTRA.lef] [--chains]
    check_floorplan.py --selftest tests/floorplan_bad
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
DIE_ASPECT = 1.4
DIE_ASPECT_TOLERANCE = 0.01
CORE_MARGIN_UM = 10.0
HALO_PIN_EDGE_UM = 20.0
HALO_OTHER_UM = 10.0
FLUSH_UM = 4.0
CHAIN_COUNT = 8
CORE_CLOCK = "clk"
SCAN_ENABLE_PORT = "scan_en"
GATE_LEVELS = 2
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"

# Role: orientation, pin edge, and where the SRAM stands
MACRO_ROLES = {
    "accumulator": ("R0", "south", "north edge, west of the centre"),
    "weight_0": ("R0", "south", "north-east corner"),
    "weight_1": ("R0", "south", "east edge, under weight_0 and its channel"),
    "line_0": ("MX", "north", "south-west corner"),
    "line_1": ("MX", "north", "south edge, east of line_0"),
    "carry_0": ("MX", "north", "east edge, over carry_1 and its channel"),
    "carry_1": ("MX", "north", "south-east corner"),
}

# Port prefix and edge; west ports also say which half
PIN_SIDES = [
    (("s_code_", "m_resid_"), "west", "north"),
    (("s_resid_", "s_prev_", "m_sample_"), "west", "south"),
    (("s_axil_", "irq", "clk", "reg_clk", "rst_n", "reg_rst_n"), "north", None),
    (("scan_",), "east", None),
]

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


# ============================================================================
# Readers
# ============================================================================

def read_settings(paths):
    """Plain `set NAME value` lines of the flow's Tcl settings, later files winning."""
    values = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1]
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            value = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
            values[match.group(1)] = value
    return values


def read_lef(paths):
    """Size and pin directions of each macro; the site size."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF."""
    layout = {"units": 1000.0, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "net_layers": set()}
    section = None
    entry = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    layout["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout["rows"].append((float(words[3]), float(words[4]),
                                           int(words[7]), float(words[11])))
                elif re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, entry = entry.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
                if match:
                    layout["components"][match.group(1).replace("\\", "")] = {
                        "master": match.group(2), "status": match.group(3),
                        "x": float(match.group(4)), "y": float(match.group(5)),
                        "orient": DEF_ORIENT.get(match.group(6), match.group(6))}
                else:
                    name = record.split()[1]
                    layout["components"][name.replace("\\", "")] = {
                        "master": record.split()[2], "status": "UNPLACED",
                        "x": 0.0, "y": 0.0, "orient": "R0"}
            elif section == "PINS":
                name = record.split()[1]
                use = re.search(r"\+ USE (\w+)", record)
                layers = re.findall(r"\+ LAYER (\S+)", record)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                direction = re.search(r"\+ DIRECTION (\w+)", record)
                layout["pins"][name] = {
                    "use": use.group(1) if use else "SIGNAL", "layers": layers,
                    "direction": direction.group(1) if direction else "",
                    "location": (float(place.group(2)), float(place.group(3))) if place else None}
            elif section == "NETS":
                name = record.split()[1].replace("\\", "")
                head = record.split(" + ")[0]
                connections = [(inst.replace("\\", ""), pin)
                               for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                layout["nets"][name] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", record):
                    layout["net_layers"].add(layer)
    return layout


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
            print("pass  %-22s %s" % (name, detail))
        else:
            self.failed.append(name)
            print("FAIL  %-22s %s" % (name, detail))

    def note(self, name, detail):
        print("      %-22s %s" % (name, detail))


def macro_roles(settings, components):
    """Role of each SRAM instance, as the flow picks them."""
    words = settings["MACRO_PLACEMENT"].split()
    roles = {}
    taken = set()
    for index in range(0, len(words), 5):
        role, master, pattern = words[index:index + 3]
        regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
        names = sorted(name for name, component in components.items()
                       if component["master"] == master and name not in taken
                       and re.match(regex, name))
        if names:
            roles[role] = names[0]
            taken.add(names[0])
    return roles


def check_settings(report, settings):
    report.check("settings_utilization", float(settings.get("CORE_UTILIZATION", -1)) == UTILIZATION_PCT,
                 "CORE_UTILIZATION %s, target %g" % (settings.get("CORE_UTILIZATION"), UTILIZATION_PCT))
    report.check("settings_aspect", float(settings.get("DIE_ASPECT_RATIO", -1)) == DIE_ASPECT,
                 "DIE_ASPECT_RATIO %s, target %g" % (settings.get("DIE_ASPECT_RATIO"), DIE_ASPECT))
    report.check("settings_margin", float(settings.get("CORE_MARGIN", -1)) == CORE_MARGIN_UM,
                 "CORE_MARGIN %s um" % settings.get("CORE_MARGIN"))
    report.check("settings_keepouts",
                 float(settings.get("MACRO_HALO_PINS", -1)) == HALO_PIN_EDGE_UM
                 and float(settings.get("MACRO_HALO_OTHER", -1)) == HALO_OTHER_UM,
                 "pin edge %s um, others %s um" % (settings.get("MACRO_HALO_PINS"), settings.get("MACRO_HALO_OTHER")))
    report.check("settings_layers",
                 settings.get("MAX_ROUTING_LAYER") == "Metal5"
                 and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS
                 and settings.get("IO_PLACER_H") in SIGNAL_LAYERS
                 and settings.get("IO_PLACER_V") in SIGNAL_LAYERS,
                 "signals %s to %s, pins %s and %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"),
                                                       settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")))
    report.check("settings_supply_pins", settings.get("PDN_PIN_LAYER") == SUPPLY_PIN_LAYER,
                 "PDN_PIN_LAYER %s" % settings.get("PDN_PIN_LAYER"))
    report.check("settings_scan", int(settings.get("SCAN_CHAINS", -1)) == CHAIN_COUNT,
                 "SCAN_CHAINS %s" % settings.get("SCAN_CHAINS"))


def check_layout(report, settings, layout, masters, chains):
    units = layout["units"]
    die_x0, die_y0, die_x1, die_y1 = [value / units for value in layout["die"]]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    row_x0 = min(row[0] for row in layout["rows"]) / units
    row_y0 = min(row[1] for row in layout["rows"]) / units
    row_x1 = max(row[0] + row[2] * row[3] for row in layout["rows"]) / units
    row_height = masters_site_height(masters)
    row_y1 = max(row[1] for row in layout["rows"]) / units + row_height
    core_area = (row_x1 - row_x0) * (row_y1 - row_y0)

    # Outline
    aspect = die_width / die_height
    report.check("aspect", abs(aspect - DIE_ASPECT) <= DIE_ASPECT_TOLERANCE,
                 "die %.1f x %.1f um, %.3f:1" % (die_width, die_height, aspect))
    margins = [row_x0 - die_x0, row_y0 - die_y0, die_x1 - row_x1, die_y1 - row_y1]
    report.check("core_margin", all(abs(margin - CORE_MARGIN_UM) < 0.5 for margin in margins),
                 "core %.1f x %.1f um, margins %s um" % (row_x1 - row_x0, row_y1 - row_y0,
                                                         " ".join("%.2f" % m for m in margins)))

    # Utilization by the sizing rule: cells with their allowance, and macros
    allowance = float(settings["CLOCK_ALLOWANCE"])
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    report.check("masters_known", not unknown, "no LEF for %s" % " ".join(sorted(unknown)) if unknown else "all masters in LEF")
    sized = 100.0 * (cell_area * allowance + macro_area) / core_area
    placed = 100.0 * (cell_area + macro_area) / core_area
    report.check("utilization", abs(sized - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 "%.1f%% with the %.2f clock allowance (placed %.1f%%), target %g +- %g"
                 % (sized, allowance, placed, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))

    # SRAMs: orientation, place and keep-outs
    roles = macro_roles(settings, layout["components"])
    blocks = {name: component for name, component in layout["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    report.check("macros_found", len(roles) == len(MACRO_ROLES) and len(blocks) == len(MACRO_ROLES),
                 "%d roles matched, %d SRAMs in the layout" % (len(roles), len(blocks)))
    boxes = {}
    for role, name in roles.items():
        component = layout["components"][name]
        width, height = masters[component["master"]]["size"]
        x0, y0 = component["x"] / units, component["y"] / units
        boxes[role] = (x0, y0, x0 + width, y0 + height)
    for role, (orient, pin_edge, place) in MACRO_ROLES.items():
        if role not in roles:
            report.check("macro_" + role, False, "no instance")
            continue
        component = layout["components"][roles[role]]
        x0, y0, x1, y1 = boxes[role]
        report.check("orient_" + role, component["orient"] == orient and component["status"] in ("FIXED", "FIRM"),
                     "%s %s, wanted %s" % (component["status"], component["orient"], orient))
        report.check("place_" + role, macro_in_place(role, boxes, (row_x0, row_y0, row_x1, row_y1),
                                                      float(settings["MACRO_CHANNEL"])),
                     "%.1f %.1f to %.1f %.1f, wanted %s" % (x0, y0, x1, y1, place))
    centre_x = (row_x0 + row_x1) / 2

    # Keep-outs: no standard cell inside any SRAM's ring
    intruders = []
    rings = []
    for name, component in blocks.items():
        width, height = masters[component["master"]]["size"]
        x0, y0 = component["x"] / units, component["y"] / units
        south = HALO_PIN_EDGE_UM if component["orient"] == "R0" else HALO_OTHER_UM
        north = HALO_PIN_EDGE_UM if component["orient"] == "MX" else HALO_OTHER_UM
        rings.append((name, x0 - HALO_OTHER_UM, y0 - south, x0 + width + HALO_OTHER_UM, y0 + height + north))
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        width, height = master["size"]
        x0, y0 = component["x"] / units, component["y"] / units
        for ring in rings:
            if x0 < ring[3] and ring[1] < x0 + width and y0 < ring[4] and ring[2] < y0 + height:
                intruders.append("%s in %s" % (name, ring[0]))
    report.check("keepouts", not intruders,
                 "%d cells inside keep-outs%s" % (len(intruders), (": " + ", ".join(intruders[:3])) if intruders else ""))

    # Pins by prefix
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong.append(name + " unplaced")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        side = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"), (die_y1 - y, "north"))[1]
        for prefixes, edge, half in PIN_SIDES:
            base = name.split("[")[0]
            if any(base == p or (p.endswith("_") and base.startswith(p)) for p in prefixes):
                if side != edge:
                    wrong.append("%s on %s" % (name, side))
                elif half == "north" and y < (die_y0 + die_y1) / 2:
                    wrong.append("%s on the south half" % name)
                elif half == "south" and y > (die_y0 + die_y1) / 2:
                    wrong.append("%s on the north half" % name)
                break
        else:
            wrong.append(name + " has no side")
    report.check("pin_sides", not wrong, "%d misplaced%s" % (len(wrong), (": " + ", ".join(wrong[:4])) if wrong else ""))

    # Layers
    signal_layers = set()
    supply_layers = set()
    for pin in layout["pins"].values():
        (supply_layers if pin["use"] in ("POWER", "GROUND") else signal_layers).update(pin["layers"])
    signal_layers |= layout["net_layers"]
    report.check("signal_layers", signal_layers <= SIGNAL_LAYERS,
                 "signal pins and wires on %s" % " ".join(sorted(signal_layers)))
    report.check("supply_pins", supply_layers == {SUPPLY_PIN_LAYER},
                 "supply pins on %s" % " ".join(sorted(supply_layers)))

    check_clock_gates(report, settings, layout, masters)
    if chains:
        check_chains(report, settings, layout, masters)


def masters_site_height(masters):
    heights = [master["size"][1] for name, master in masters.items()
               if name.startswith("sg13g2_") and master["class"] == "CORE"]
    return min(heights) if heights else 3.78


def macro_in_place(role, boxes, core, channel):
    core_x0, core_y0, core_x1, core_y1 = core
    x0, y0, x1, y1 = boxes[role]
    near = lambda a, b: abs(a - b) <= FLUSH_UM
    centre = (core_x0 + core_x1) / 2
    if role == "accumulator":
        return near(y1, core_y1) and x1 <= centre + FLUSH_UM and x0 > core_x0 + 50.0
    if role == "weight_0":
        return near(y1, core_y1) and near(x1, core_x1)
    if role == "carry_1":
        return near(y0, core_y0) and near(x1, core_x1)
    if role == "line_0":
        return near(y0, core_y0) and near(x0, core_x0)
    if role == "line_1":
        return near(y0, core_y0) and boxes.get("line_0", (0, 0, 0, 0))[2] <= x0 and x0 < centre
    if role == "weight_1":
        above = boxes.get("weight_0")
        return above is not None and near(x1, core_x1) and abs(above[1] - y1 - channel) <= 10.0
    if role == "carry_0":
        below = boxes.get("carry_1")
        return below is not None and near(x1, core_x1) and abs(y0 - below[3] - channel) <= 10.0
    return False


def check_chains(report, settings, layout, masters):
    """Trace each chain from its scan input and hold it to one clock domain."""
    scan_masters = settings["SCAN_CELLS"].split()[1::2]
    plain_masters = settings["SCAN_CELLS"].split()[0::2]
    spare_clock = settings.get("SPARE_CLOCK", "clk")
    data_pin = settings["SCAN_DATA_PIN"]
    first_stage = [re.compile("^" + re.escape(p).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                   for p in settings["SYNC_FIRST_STAGE"].split()]
    components = layout["components"]

    driver = {}
    loads = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin in layout["pins"] and not pin.startswith("scan_out"):
                    driver[net] = ("PIN", pin)
                continue
            direction = masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_of(inst):
        """Port behind a flop's clock pin, through buffers, inverters and gates."""
        pin = "CLK"
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, out = driver[net]
            if inst == "PIN":
                return out
            master = components[inst]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
            pin = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if pin is None:
                return None
        return None

    def next_flop(net):
        """The scan flop whose data pin the net reaches, through buffers and inverters."""
        found = []
        todo = [net]
        visited = set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == data_pin and master in scan_masters:
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|inv)_", master):
                    todo.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
        return found, visited

    chains = []
    problems = []
    ends = []
    for index in range(CHAIN_COUNT):
        port = "scan_in[%d]" % index
        net = next((n for n, c in layout["nets"].items() if ("PIN", port) in c), None)
        members = []
        seen = set()
        nets = set()
        while net is not None:
            found, nets = next_flop(net)
            if not found:
                break
            if len(found) > 1:
                problems.append("chain %d forks at %s" % (index, found[0]))
            inst = found[0]
            if inst in seen:
                problems.append("chain %d loops" % index)
                break
            seen.add(inst)
            members.append(inst)
            net = net_of.get((inst, "Q"))
        chains.append(members)
        ends.append(next_flop(net)[1] if net is not None else set())

    total = sum(1 for c in components.values() if c["master"] in scan_masters)
    stitched = sum(len(members) for members in chains)

    # Plain flops: spare flops on their clock, and nothing else
    plain = sorted(name for name, c in components.items() if c["master"] in plain_masters)
    spares = [name for name in plain if name.startswith("spare_")]
    strays = [name for name in plain if not name.startswith("spare_")]
    if strays:
        problems.append("%d plain flops are not spares (%s)"
                        % (len(strays), " ".join(strays[:3])))
    unclocked = [name for name in spares if clock_of(name) != spare_clock]
    if unclocked:
        problems.append("%d spare flops not on %s (%s)" % (len(unclocked), spare_clock, " ".join(unclocked[:3])))

    for index, members in enumerate(chains):
        if not members:
            problems.append("chain %d is empty" % index)
            continue
        clocks = {clock_of(inst) for inst in members}
        if len(clocks) != 1 or None in clocks:
            problems.append("chain %d on clocks %s" % (index, " ".join(sorted(str(c) for c in clocks))))
        last = members[-1]
        if any(pattern.match(last) for pattern in first_stage):
            problems.append("chain %d ends on %s" % (index, last))
        reaches = any(("PIN", "scan_out[%d]" % index) in layout["nets"].get(net, []) for net in ends[index])
        if not reaches:
            problems.append("chain %d does not reach scan_out[%d]" % (index, index))
    report.check("scan_chains", not problems and stitched == total,
                 "%d chains, %d of %d scan flops, lengths %s, %d spare flops%s"
                 % (len(chains), stitched, total, " ".join(str(len(m)) for m in chains), len(spares),
                    ("; " + "; ".join(problems[:4])) if problems else ""))

    # Chains of the core clock within one flop of each other
    core = [len(members) for members in chains
            if members and {clock_of(inst) for inst in members} == {CORE_CLOCK}]
    spread = max(core) - min(core) if core else None
    report.check("chain_balance", spread is not None and spread <= 1,
                 "%d %s chains, lengths %s, spread %s flops"
                 % (len(core), CORE_CLOCK, " ".join(str(length) for length in core) or "none",
                    "none" if spread is None else spread))


def check_clock_gates(report, settings, layout, masters):
    """Test enables of the gates, gate levels of every clk sink, unit gates at the root."""
    needed = ("CLOCK_GATE_CELL", "LEVEL_CLOCK", "UNIT_GATE_PATTERN", "UNIT_GATE_COUNT")
    missing = [name for name in needed if name not in settings]
    if missing:
        report.check("clock_gates", False, "settings give no %s" % " ".join(missing))
        return
    gate_master = settings["CLOCK_GATE_CELL"]
    root_port = settings["LEVEL_CLOCK"]
    unit_pattern = settings["UNIT_GATE_PATTERN"]
    unit_count = int(settings["UNIT_GATE_COUNT"])
    components = layout["components"]
    tree_cell = re.compile(r"sg13g2_(buf|inv)_\d+$")

    # Drivers and loads by net
    driver = {}
    loads = {}
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
                continue
            master = masters.get(components.get(inst, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def output_net(inst):
        for pin, direction in masters.get(components[inst]["master"], {}).get("pins", {}).items():
            if direction == "OUTPUT":
                return net_of.get((inst, pin))
        return None

    gates = sorted(name for name, component in components.items() if component["master"] == gate_master)
    problems = []

    # Test enables: scan_en through buffers and inverter pairs only
    stray_enables = []
    for gate in gates:
        net = net_of.get((gate, "SCE"))
        source = "nothing"
        inverted = False
        for _ in range(64):
            if net is None or net not in driver:
                source = "nothing"
                break
            inst, pin = driver[net]
            if inst == "PIN":
                source = "port " + pin + (" inverted" if inverted else "")
                break
            master = components.get(inst, {}).get("master", "unknown")
            source = "%s %s" % (master, inst)
            if re.match(r"sg13g2_inv_\d+$", master):
                inverted = not inverted
            elif not re.match(r"sg13g2_buf_\d+$", master):
                break
            net = net_of.get((inst, "A"))
        if source != "port " + SCAN_ENABLE_PORT:
            stray_enables.append("%s/SCE from %s" % (gate, source))
    if stray_enables:
        problems.append("%d test enables off %s (%s)"
                        % (len(stray_enables), SCAN_ENABLE_PORT, ", ".join(stray_enables[:3])))

    # Walk the clk tree, counting gates through buffers and inverters
    root = next((net for net, connections in layout["nets"].items() if ("PIN", root_port) in connections), None)
    first = []
    reached = set()
    sinks = {}
    strays = []
    todo = [(root, 0)]
    visited = set()
    while todo:
        net, level = todo.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                strays.append("port " + pin)
                continue
            master = components.get(inst, {}).get("master", "unknown")
            block = masters.get(master, {}).get("class") == "BLOCK"
            if master == gate_master and pin == "CLK":
                reached.add(inst)
                if level == 0:
                    first.append(inst)
                todo.append((net_of.get((inst, "GCLK")), level + 1))
            elif tree_cell.match(master):
                todo.append((output_net(inst), level))
            elif (block and pin in ("A_CLK", "B_CLK")) or (not block and pin == "CLK"):
                sinks["%s/%s" % (inst, pin)] = level
            else:
                strays.append("%s/%s" % (inst, pin))

    if root is None:
        problems.append("no net on port %s" % root_port)
    if not gates:
        problems.append("no %s in the layout" % gate_master)
    off_level = sorted(sink for sink, level in sinks.items() if level != GATE_LEVELS)
    if off_level:
        problems.append("%d sinks not behind %d gates (%s)"
                        % (len(off_level), GATE_LEVELS,
                           ", ".join("%s at %d" % (sink, sinks[sink]) for sink in off_level[:3])))
    if strays:
        problems.append("%s reaches %d other pins (%s)" % (root_port, len(strays), ", ".join(strays[:3])))

    # Unit gates first on the root
    misnamed = [name for name in first if not fnmatch.fnmatchcase(name, unit_pattern)]
    if len(first) != unit_count or misnamed:
        problems.append("%d gates first on %s, expected %d named %s%s"
                        % (len(first), root_port, unit_count, unit_pattern,
                           (" (" + ", ".join(sorted(misnamed)[:3]) + ")") if misnamed else ""))

    levels = {}
    for level in sinks.values():
        levels[level] = levels.get(level, 0) + 1
    always_on = sum(1 for gate in gates if re.search(r"_level_\d+$", gate))
    report.note("clock_gates", "%d %s: %d first on %s, %d always-on, %d others, %d off the %s tree"
                % (len(gates), gate_master, len(first), root_port, always_on,
                   len(gates) - len(first) - always_on, len(gates) - len(reached), root_port))
    report.note("clock_gates", "%d sinks of %s: %s" % (len(sinks), root_port, ", ".join(
        "%d at %d gate%s" % (levels[level], level, "" if level == 1 else "s") for level in sorted(levels)) or "none"))
    report.check("clock_gates", not problems,
                 "; ".join(problems) if problems else
                 "every sink behind %d gates, %d unit gates first, every test enable on %s"
                 % (GATE_LEVELS, len(first), SCAN_ENABLE_PORT))


# ============================================================================
# Self-test
# ============================================================================

def selftest(folder):
    """Each case must end as its file says: pass, or fail on the named check."""
    here = os.path.dirname(os.path.abspath(__file__))
    cases = []
    for line in open(os.path.join(folder, "cases.txt")):
        line = line.split("#")[0].strip()
        if line:
            cases.append(line.split())
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        subprocess.run([sys.executable, os.path.join(folder, "make_layouts.py"), work], check=True)
        for case in cases:
            layout, settings, expected = case[0], case[1], case[2]
            command = [sys.executable, os.path.abspath(__file__), "--def", os.path.join(work, layout),
                       "--settings", os.path.join(here, "..", "flow", "settings.tcl"),
                       "--lef", os.path.join(work, "standin.lef"), "--chains"]
            if settings != "-":
                command += ["--settings", os.path.join(folder, settings)]
            result = subprocess.run(command, capture_output=True, text=True)
            failed = re.findall(r"^FAIL\s+(\S+)", result.stdout, re.M)
            if expected == "pass":
                ok = result.returncode == 0 and not failed
            else:
                ok = result.returncode != 0 and failed == [expected]
            print("%s  %-28s %-26s expected %-20s got %s" % ("pass" if ok else "FAIL", layout, settings,
                                                             expected, " ".join(failed) or "pass"))
            if not ok:
                failures += 1
                print(result.stdout[-2000:] + result.stderr[-2000:])
    print("%d passed, %d failed" % (len(cases) - failures, failures))
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", action="store_true")
    parser.add_argument("--selftest")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.selftest)
    if not arguments.layout or not arguments.settings:
        parser.error("--def and --settings are needed")

    settings = read_settings(arguments.settings)
    lefs = [settings["TECH_LEF"], settings["SC_LEF"]]
    lefs += [os.path.join(settings["SRAM_DIR"], "lef", master + ".lef") for master in settings["SRAM_MASTERS"].split()]
    masters = read_lef(lefs + arguments.lef)
    layout = read_def(arguments.layout)
    if layout["die"] is None or not layout["rows"]:
        print("FAIL  read                   no die or rows in %s" % arguments.layout)
        return 1

    report = Report()
    check_settings(report, settings)
    check_layout(report, settings, layout, masters, arguments.chains)
    print("%d passed, %d failed" % (report.passed, len(report.failed)))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
