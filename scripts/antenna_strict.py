#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py   Antenna rules with diodes counted per layer
# ============================================================================

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECKS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
STDCELL_GDS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

# The kit's deck credits a diode to a net wherever on the net it sits, so a
# gate whose diode joins only on a higher metal passes. These edits credit a
# diode only on the layers up to which it is already joined, and the deck's
# own folder is named so that the copy finds its tables.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
]


def fail(message):
    print("antenna_strict: FAIL %s" % message)
    sys.exit(1)


def write_deck(folder):
    with open(os.path.join(DECKS, "antenna.drc")) as handle:
        text = handle.read()
    for old, new, count in EDITS:
        if text.count(old) != count:
            fail("the kit's antenna deck holds '%s' %d times, not %d" % (old, text.count(old), count))
        text = text.replace(old, new)

    lines = text.split("\n")
    folders = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(folders) != 1:
        fail("the kit's antenna deck sets script_dir %d times, not once" % len(folders))
    lines[folders[0]] = "  script_dir = '%s'" % DECKS

    deck = os.path.join(folder, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    return deck


def run_deck(gds, top, folder, threads, timeout, stock=False):
    os.makedirs(folder, exist_ok=True)
    name = "antenna_stock" if stock else "antenna_strict"
    deck = os.path.join(DECKS, "antenna.drc") if stock else write_deck(folder)
    report = os.path.abspath(os.path.join(folder, name + ".lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds),
               "-rd", "topcell=" + top, "-rd", "report=" + report, "-rd", "threads=%d" % threads]
    with open(os.path.join(folder, name + ".log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("the deck did not finish within %d s" % timeout)
    if result.returncode != 0:
        fail("the deck stopped with exit code %d" % result.returncode)
    return read_report(report)


def read_report(report):
    if not os.path.exists(report):
        fail("no report was written")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail("the report cannot be read: %s" % error)

    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        fail("the report lists no Ant.b rule")

    markers = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        markers.setdefault(rule, []).append(item.findtext("values/value") or "")
    return rules, markers


def gate_x(marker):
    """x of a marker's first polygon point, from 'polygon: (x,y;...'"""
    try:
        return float(marker.split("(", 1)[1].split(",", 1)[0])
    except (IndexError, ValueError):
        fail("marker '%s' cannot be read" % marker)


# ----------------------------------------------------------------------------
# Self-test layout
# ----------------------------------------------------------------------------

def write_probe(path):
    """Two inverters whose inputs carry a 144 um2 Metal2 plate, about 600
    times the gate area: one without a diode, one with a diode that joins
    only through Metal3."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(STDCELL_GDS)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top = layout.create_cell("antenna_probe")

    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    via2 = layout.layer(29, 0)
    metal3 = layout.layer(30, 0)

    def box(layer, x1, y1, x2, y2, dx):
        top.shapes(layer).insert(db.DBox(x1 + dx, y1, x2 + dx, y2))

    for dx, with_diode in ((0.0, False), (40.0, True)):
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(dx, 0.0)))
        box(via1, 0.37, 1.59, 0.56, 1.78, dx)
        box(metal2, 0.2, 1.4, 12.2, 13.4, dx)
        if with_diode:
            top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(dx + 20.0, 0.0)))
            px, py = 20.68, 2.38
            box(metal1, px - 0.15, py - 0.15, px + 0.15, py + 0.15, dx)
            box(via1, px - 0.095, py - 0.095, px + 0.095, py + 0.095, dx)
            box(metal2, px - 0.3, py - 0.3, px + 0.3, py + 0.3, dx)
            box(via2, px - 0.095, py - 0.095, px + 0.095, py + 0.095, dx)
            box(via2, 11.6, 12.8, 11.79, 12.99, dx)
            box(metal3, 11.5, py - 0.3, px + 0.3, 13.1, dx)

    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    # The strict deck must find both plates, the kit's deck only the one
    # without a diode; that shows the diode joins and the edits take effect
    if args.selftest:
        os.makedirs(args.out, exist_ok=True)
        gds = os.path.join(args.out, "antenna_probe.gds")
        write_probe(gds)
        for stock, wanted in ((False, [False, True]), (True, [False])):
            _, markers = run_deck(gds, "antenna_probe", args.out, 1, 600, stock)
            found = sorted({gate_x(marker) >= 40.0 for marker in markers.get("Ant.b_Metal2", [])})
            deck = "kit's" if stock else "strict"
            print("antenna_strict selftest: %s deck flags the plate %s" % (
                deck, " and ".join("with diode" if diode else "without diode" for diode in found)
                or "nowhere"))
            if found != wanted:
                fail("the %s deck did not flag the probe as expected" % deck)
        print("antenna_strict selftest: PASS")
        return

    if not args.gds or not args.top:
        parser.error("--gds and --top are needed")
    rules, markers = run_deck(args.gds, args.top, args.out, args.threads, args.timeout)
    checked = [rule for rule in rules if rule and rule.startswith("Ant.")]
    for rule in sorted(markers):
        print("antenna_strict: %-18s %d markers" % (rule, len(markers[rule])))
    total = sum(len(found) for found in markers.values())
    print("antenna_strict: %d markers in %d rules of %s" % (total, len(checked), args.gds))
    if total:
        fail("%d markers" % total)


if __name__ == "__main__":
    main()
