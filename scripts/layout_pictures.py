#!/usr/bin/env python3
# ============================================================================
# layout_pictures.py   Placement and congestion pictures of the layout
# ============================================================================
#
# Paints two PNG pictures from the layout's own files, without a viewer:
#
#   placement   from a DEF: die, SRAMs, the standard cells coloured by unit
#               and the pins on the die's edges coloured by interface;
#               no wires are drawn
#   congestion  from the global route's guides: for each gcell, the guide
#               spans that cross it on Metal2 to Metal5 against the tracks
#               that the gcell has on those layers, after the flow's layer
#               adjustments; gcell edges that the router reported as
#               overflowing are marked, and the SRAMs outlined
#
# The colours are listed with --legend. Pictures are written whole or not at
# all; any line of the inputs that cannot be read stops the script.

import argparse
import re
import struct
import sys
import zlib

import numpy

UNITS = [
    ("lane 0", r"^u_predictor\.g_lane\[0\]\.", (230, 159, 0)),
    ("lane 1", r"^u_predictor\.g_lane\[1\]\.", (86, 180, 233)),
    ("lane 2", r"^u_predictor\.g_lane\[2\]\.", (0, 158, 115)),
    ("lane 3", r"^u_predictor\.g_lane\[3\]\.", (204, 121, 167)),
    ("history file", r"^u_predictor\.u_history\.", (213, 0, 0)),
    ("entropy decoder", r"^u_decoder\.", (0, 90, 200)),
    ("register bank", r"^u_regbank\.", (120, 60, 160)),
    ("other predictor logic", r"^u_predictor\.", (150, 150, 110)),
]
OTHER_CELLS = ("repair, clock and other cells", (200, 200, 200))
SKIPPED_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")
NEW_CELL = (0, 0, 0)
SPARE_CELL = (0, 0, 0)
SPARE_PREFIX = "spare_"
GATE_MASTER = "sg13g2_slgcp_1"
GATE_CELL = (255, 0, 200)
REGION_EDGE = (60, 60, 60)
SRAM_FILL = (90, 90, 90)
SRAM_EDGE = (20, 20, 20)
DIE_EDGE = (0, 0, 0)
BACKGROUND = (255, 255, 255)

PIN_GROUPS = [
    ("stream ports", r"^(s_code|s_resid|s_prev|m_resid|m_sample)_", (230, 120, 0)),
    ("AXI4-Lite and irq", r"^(s_axil_|irq$)", (120, 60, 160)),
    ("clocks and resets", r"^(clk|reg_clk|rst_n|reg_rst_n)$", (213, 0, 0)),
    ("scan ports", r"^scan_", (0, 120, 60)),
]

ROUTING_LAYERS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Cell sizes {master: (width, height)} and output pins {master: set}."""
    sizes = {}
    outputs = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                    outputs.setdefault(name, set())
                elif fields[:1] == ["SIZE"] and name:
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif fields[:1] == ["PIN"] and name:
                    pin = fields[1]
                elif fields[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[name].add(pin)
    if not sizes:
        raise PictureError("the LEF files give no cell sizes")
    return sizes, outputs


def read_netlist(path, outputs):
    """Drivers {net: cell} and loads {net: [cell]} of a flat Verilog netlist,
    clock pins left out, and the master of each cell."""
    with open(path) as source:
        text = source.read()
    drivers = {}
    loads = {}
    masters = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            if not net or pin in ("CLK", "A_CLK", "B_CLK"):
                continue
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    if not masters:
        raise PictureError(f"{path} holds no cells")
    return drivers, loads, masters


def attribute_units(masters, drivers, loads):
    """Unit of each cell: its name's, or else that of the nearest named cell
    in its fan-out, found by a search backwards from all named cells at once."""
    unit = {}
    for name in masters:
        label = unit_label(name)
        if label is not None:
            unit[name] = label
    inputs = {}
    for net, cells in loads.items():
        for cell in cells:
            inputs.setdefault(cell, []).append(net)
    frontier = list(unit)
    while frontier:
        following = []
        for cell in frontier:
            for net in inputs.get(cell, ()):
                driver = drivers.get(net)
                if driver is None or driver in unit or driver.startswith("clk"):
                    continue
                unit[driver] = unit[cell]
                following.append(driver)
        frontier = following
    return unit


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise PictureError(f"{path} has no rectangular DIEAREA")
    die = [int(value) / units for value in die.groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    components = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(text, start, end):
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not components:
        raise PictureError(f"{path} has no placed components")
    pins = []
    start = text.index("\nPINS")
    end = text.index("END PINS")
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ SPECIAL" in block:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not placed:
            raise PictureError(f"pin {name} is not placed")
        pins.append((name, int(placed.group(1)) / units, int(placed.group(2)) / units))
    return die, components, pins


def read_regions(path):
    """Placement regions {name: [(x0, y0, x1, y1)]} as global placement wrote them, in um."""
    regions = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise PictureError(f"cannot read the region line '{line.strip()}'")
            regions.setdefault(fields[0], []).append(tuple(float(value) for value in fields[1:]))
    if not regions:
        raise PictureError(f"{path} holds no region")
    return regions


def read_adjustments(settings):
    text = ""
    for path in settings:
        with open(path) as source:
            text += source.read()
    found = re.search(r"set ROUTE_ADJUSTMENTS \{(.*?)\}", text, re.S)
    tracks = re.search(r"set TRACKS \{(.*?)\}", text, re.S)
    if not found or not tracks:
        raise PictureError(f"{' '.join(settings)} give no ROUTE_ADJUSTMENTS or TRACKS")
    adjustments = dict((layer, float(value)) for layer, value in re.findall(r"(\w+)\s+([\d.]+)", found.group(1)))
    pitches = {}
    for layer, x_pitch, y_pitch in re.findall(r"(\w+)\s+([\d.]+)\s+([\d.]+)", tracks.group(1)):
        pitches[layer] = (float(x_pitch), float(y_pitch))
    return adjustments, pitches


def read_guides(path, units):
    """{net: [(layer, x0, y0, x1, y1)]} of the routing layers, in microns."""
    guides = {}
    net = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                guides.setdefault(net, [])
            elif fields in (["("], [")"]):
                continue
            elif len(fields) == 5 and net is not None:
                if fields[4] in ROUTING_LAYERS:
                    guides[net].append((fields[4],) + tuple(int(value) / units for value in fields[:4]))
            else:
                raise PictureError(f"{path}: unread line {line.strip()!r}")
    if not any(guides.values()):
        raise PictureError(f"{path} holds no guides")
    return guides


def read_overflow(path):
    boxes = []
    with open(path) as source:
        for line in source:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append(tuple(float(value) for value in found.groups()))
    return boxes


# ----------------------------------------------------------------------------
# Painting
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, die, scale, margin=12):
        self.x0, self.y0, x1, y1 = die
        self.scale = scale
        self.margin = margin
        self.width = int((x1 - self.x0) / scale) + 2 * margin
        self.height = int((y1 - self.y0) / scale) + 2 * margin
        self.pixels = numpy.full((self.height, self.width, 3), BACKGROUND, dtype=numpy.uint8)

    def box(self, x0, y0, x1, y1):
        col0 = int((x0 - self.x0) / self.scale) + self.margin
        col1 = max(int((x1 - self.x0) / self.scale) + self.margin, col0 + 1)
        row0 = self.height - 1 - (int((y1 - self.y0) / self.scale) + self.margin)
        row1 = self.height - 1 - (int((y0 - self.y0) / self.scale) + self.margin)
        return max(row0, 0), min(row1 + 1, self.height), max(col0, 0), min(col1, self.width)

    def fill(self, rect, colour):
        row0, row1, col0, col1 = self.box(*rect)
        self.pixels[row0:row1, col0:col1] = colour

    def outline(self, rect, colour, width=1):
        row0, row1, col0, col1 = self.box(*rect)
        self.pixels[row0:row0 + width, col0:col1] = colour
        self.pixels[row1 - width:row1, col0:col1] = colour
        self.pixels[row0:row1, col0:col0 + width] = colour
        self.pixels[row0:row1, col1 - width:col1] = colour

    def write(self, path):
        rows = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(self.height))
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                      chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def cell_rect(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def unit_label(name):
    for label, pattern, _colour in UNITS:
        if re.match(pattern, name):
            return label
    return None


def unit_colour(label):
    for name, _pattern, colour in UNITS:
        if name == label:
            return colour
    return OTHER_CELLS[1]


def paint_placement(die, components, pins, sizes, units, scale, path, new_cells=None, regions=None):
    canvas = Canvas(die, scale)
    macros = []
    marked = []
    gates = []
    unknown = set()
    for name, master, x, y, orient in components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        rect = cell_rect(sizes, master, x, y, orient)
        if master.startswith("RM_IHPSG13_"):
            macros.append(rect)
            continue
        if (new_cells is not None and name in new_cells) or name.startswith(SPARE_PREFIX):
            marked.append(rect)
            continue
        if master == GATE_MASTER:
            gates.append(rect)
            continue
        colour = unit_colour(units.get(name))
        if new_cells is not None:
            colour = tuple(255 - (255 - part) // 3 for part in colour)
        canvas.fill(rect, colour)
    if unknown:
        raise PictureError(f"no LEF size for {sorted(unknown)[:5]}")
    for rect in macros:
        canvas.fill(rect, SRAM_FILL)
        canvas.outline(rect, SRAM_EDGE, 2)

    # Spare cells, and cells that the start layout lacks, drawn at least 3
    # pixels wide
    for x0, y0, x1, y1 in marked:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half = max((x1 - x0) / 2, 1.5 * scale)
        canvas.fill((cx - half, cy - half, cx + half, cy + half), NEW_CELL)
    # Clock gates of both levels, drawn the same way
    for x0, y0, x1, y1 in gates:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half = max((x1 - x0) / 2, 1.5 * scale)
        canvas.fill((cx - half, cy - half, cx + half, cy + half), GATE_CELL)
    # Regions of the first placement, outlined
    for boxes in (regions or {}).values():
        for box in boxes:
            canvas.outline(box, REGION_EDGE, 1)
    canvas.outline(die, DIE_EDGE, 2)
    # Pins as short bars across the die edge, 8 pixels long
    reach = 8 * scale
    for name, x, y in pins:
        colour = next((colour for _label, pattern, colour in PIN_GROUPS if re.match(pattern, name)), None)
        if colour is None:
            continue
        x0, y0, x1, y1 = die
        if abs(x - x0) < reach:
            rect = (x0 - 3 * scale, y - scale, x0 + reach, y + scale)
        elif abs(x1 - x) < reach:
            rect = (x1 - reach, y - scale, x1 + 3 * scale, y + scale)
        elif abs(y - y0) < reach:
            rect = (x - scale, y0 - 3 * scale, x + scale, y0 + reach)
        else:
            rect = (x - scale, y1 - reach, x + scale, y1 + 3 * scale)
        canvas.fill(rect, colour)
    canvas.write(path)


def congestion_colour(ratio):
    # White at no use, yellow at half, orange at 80% and red at or over 100%
    stops = [(0.0, (255, 255, 255)), (0.5, (255, 230, 90)), (0.8, (245, 140, 30)), (1.0, (200, 0, 0))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def paint_congestion(die, components, sizes, guides, overflow, adjustments, pitches, gcell, scale, path):
    x0, y0, x1, y1 = die
    # The guides lie on the router's gcell grid, whose origin they give
    first = next(box for boxes in guides.values() for box in boxes)
    origin_x = x0 + (first[1] - x0) % gcell
    origin_y = y0 + (first[2] - y0) % gcell
    columns = int((x1 - origin_x) / gcell) + 2
    rows = int((y1 - origin_y) / gcell) + 2
    usage = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for boxes in guides.values():
        # A net counts once in each gcell that one of its wires crosses into,
        # on each layer; guides over one gcell alone hold pins and vias
        crossed = {layer: set() for layer in ROUTING_LAYERS}
        for layer, gx0, gy0, gx1, gy1 in boxes:
            c0 = int(round((gx0 - origin_x) / gcell))
            c1 = int(round((gx1 - origin_x) / gcell)) - 1
            r0 = int(round((gy0 - origin_y) / gcell))
            r1 = int(round((gy1 - origin_y) / gcell)) - 1
            if ROUTING_LAYERS[layer] == "H" and c1 > c0:
                crossed[layer].update((r0, column) for column in range(c0, c1 + 1))
            elif ROUTING_LAYERS[layer] == "V" and r1 > r0:
                crossed[layer].update((row, c0) for row in range(r0, r1 + 1))
        for layer, cells in crossed.items():
            grid = usage[ROUTING_LAYERS[layer]]
            for row, column in cells:
                grid[row, column] += 1
    capacity = {"H": 0.0, "V": 0.0}
    for layer, direction in ROUTING_LAYERS.items():
        pitch = pitches[layer][0] if direction == "V" else pitches[layer][1]
        capacity[direction] += gcell / pitch * (1.0 - adjustments.get(layer, 0.0))
    ratio = numpy.maximum(usage["H"] / capacity["H"], usage["V"] / capacity["V"])
    canvas = Canvas(die, scale)
    for row in range(rows):
        for column in range(columns):
            left = origin_x + column * gcell
            bottom = origin_y + row * gcell
            if left >= x1 or bottom >= y1:
                continue
            rect = (max(left, x0), max(bottom, y0), min(left + gcell, x1), min(bottom + gcell, y1))
            canvas.fill(rect, congestion_colour(ratio[row, column]))
    for name, master, x, y, orient in components:
        if master.startswith("RM_IHPSG13_"):
            canvas.outline(cell_rect(sizes, master, x, y, orient), SRAM_EDGE, 2)
    for box in overflow:
        canvas.outline(box, (0, 0, 200), 2)
    canvas.outline(die, DIE_EDGE, 2)
    canvas.write(path)
    return ratio


def legend():
    lines = ["placement picture:"]
    for label, _pattern, colour in UNITS:
        lines.append(f"  {label}: rgb{colour}")
    lines.append(f"  {OTHER_CELLS[0]}: rgb{OTHER_CELLS[1]}")
    lines.append(f"  SRAMs: rgb{SRAM_FILL}, outlined")
    lines.append(f"  regions of the first placement (PLACE_REGIONS): outlined rgb{REGION_EDGE}")
    lines.append(f"  spare cells (names {SPARE_PREFIX}*): rgb{SPARE_CELL}, at least 3 pixels wide")
    lines.append(f"  clock gates ({GATE_MASTER}): rgb{GATE_CELL}, at least 3 pixels wide")
    lines.append(f"  with --start: cells that the start layout lacks rgb{NEW_CELL}, the other cells faded")
    for label, _pattern, colour in PIN_GROUPS:
        lines.append(f"  pins, {label}: rgb{colour}")
    lines.append("congestion picture: for each gcell the larger of the horizontal (Metal3, Metal5) and the "
                 "vertical (Metal2, Metal4) use against the tracks left after the layer adjustments, "
                 "blockages not deducted; white none, yellow 50%, orange 80%, red 100% or more; "
                 "blue boxes are the overflow that the router reported, black boxes SRAMs")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--netlist", help="flat netlist of the same layout, for the units of unnamed cells")
    parser.add_argument("--placement")
    parser.add_argument("--guides")
    parser.add_argument("--overflow")
    parser.add_argument("--regions", help="region boxes that global placement wrote")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow scripts that set TRACKS and ROUTE_ADJUSTMENTS")
    parser.add_argument("--congestion")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--scale", type=float, default=2.0, help="microns a pixel")
    parser.add_argument("--legend", action="store_true")
    parser.add_argument("--start", help="DEF of an ECO's start layout: cells that it lacks are marked")
    args = parser.parse_args()
    if args.legend:
        print(legend())
        return 0
    try:
        sizes, outputs = read_lef(args.lef)
        die, components, pins = read_def(args.def_file)
        if args.placement:
            drivers, loads, masters = read_netlist(args.netlist, outputs)
            units = attribute_units(masters, drivers, loads)
            new_cells = None
            if args.start:
                _die, start_components, _pins = read_def(args.start)
                new_cells = ({item[0] for item in components if not item[1].startswith(SKIPPED_MASTERS)}
                             - {item[0] for item in start_components})
            regions = read_regions(args.regions) if args.regions else {}
            paint_placement(die, components, pins, sizes, units, args.scale, args.placement, new_cells, regions)
            if new_cells is not None:
                print(f"pictures: {len(new_cells)} cells that the start layout lacks are marked")
            named = sum(1 for name in masters if unit_label(name) is not None)
            counts = {}
            for label in units.values():
                counts[label] = counts.get(label, 0) + 1
            print(f"pictures: placement {args.placement}, {len(components)} components, {len(pins)} pins, "
                  f"{len(masters)} netlist cells, {named} by name and {len(units) - named} by fan-out; "
                  + ", ".join(f"{label} {count}" for label, count in counts.items()))
        if args.congestion:
            with open(args.def_file) as source:
                units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", source.read(4000)).group(1))
            adjustments, pitches = read_adjustments(args.settings)
            guides = read_guides(args.guides, units)
            overflow = read_overflow(args.overflow) if args.overflow else []
            ratio = paint_congestion(die, components, sizes, guides, overflow, adjustments, pitches,
                                     args.gcell, args.scale, args.congestion)
            print(f"pictures: congestion {args.congestion}, {len(guides)} nets, "
                  f"gcells at 80% or more {100 * (ratio >= 0.8).mean():.2f}%, at 100% or more "
                  f"{100 * (ratio >= 1.0).mean():.2f}%, peak {100 * ratio.max():.0f}%, "
                  f"{len(overflow)} overflow boxes")
    except (OSError, ValueError, KeyError, PictureError) as error:
        print(f"pictures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
