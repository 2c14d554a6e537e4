#!/usr/bin/env python3
# ============================================================================
# eco_splice.py   Routed touched nets spliced into the patched DEF
# ============================================================================
"""Write the ECO's final DEF: the patched DEF with the touched nets' wiring
taken from the scratch route.

Every other part of the patched DEF must equal the released DEF line for
line, nets included, so that no untouched wire can change unseen. A touched
net that the scratch route left without wiring fails unless it has fewer
than two pins.
"""

import argparse
import os
import re
import sys
import tempfile


class SpliceError(Exception):
    pass


def sections(path):
    """Header lines, net entries by name (in order), and the lines after NETS."""
    head, nets, tail = [], {}, []
    order = []
    state = "head"
    entry = None
    with open(path) as source:
        for line in source:
            if state == "head":
                head.append(line)
                if re.match(r"NETS \d+ ;", line):
                    state = "nets"
            elif state == "nets":
                if line.startswith("END NETS"):
                    state = "tail"
                    tail.append(line)
                elif line.startswith("    - "):
                    name = line.split()[1].replace("\\", "")
                    entry = [line]
                    nets[name] = entry
                    order.append(name)
                else:
                    if entry is None:
                        raise SpliceError(f"{path}: cannot read '{line.strip()}' in NETS")
                    entry.append(line)
            else:
                tail.append(line)
    if state != "tail":
        raise SpliceError(f"{path} has no complete NETS section")
    return head, nets, order, tail


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    return re.split(r" \+ | ;$", text)[0]


def pin_count(entry):
    return len(re.findall(r"\( [^()]+ \)", connections(entry)))


UPPER = re.compile(r"\b(Metal4|Metal5|TopMetal\d|Via3\w*|Via4\w*|TopVia\d\w*)\b")


def wiring(entry):
    """Routing lines of a net entry, from its ROUTED statement on."""
    for index, line in enumerate(entry):
        if "+ ROUTED" in line:
            return entry[index:]
    return []


def check_layers(name, lines):
    found = [line.strip() for line in lines if UPPER.search(line)]
    if found:
        raise SpliceError(f"{name} is routed above Metal3: {found[0]}")


def added_wiring(old_entry, new_entry):
    """Lines, length in um and layers of the wiring that a net gained, and the lines it lost."""
    text = lambda line: re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line).rstrip().rstrip(";").rstrip()
    old = {text(line) for line in wiring(old_entry)}
    new = [text(line) for line in wiring(new_entry)]
    added = [line for line in new if line not in old]
    length = 0
    layers = set()
    for line in added:
        via = re.search(r"\b(TopVia\d|Via\d)", line)
        match = re.match(r"(\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?", line)
        if via:
            layers.add(via.group(1))
            continue
        if not match:
            continue
        layers.add(match.group(1))
        if match.group(4):
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            length += abs(x1 - x0) + abs(y1 - y0)
    return added, length / 1000.0, sorted(layers), len(old - set(new))


def layer_use(entries):
    """Wire segments and vias of some net entries, each as its DEF text, by layer."""
    use = {}
    for entry in entries:
        for line in entry:
            match = re.search(r"(?:ROUTED|NEW) (\w+) \( [^)]*\)(?: \( [^)]*\))?(?: RECT \([^)]*\))? ?(\w+)?", line)
            if not match:
                continue
            layer, via = match.group(1), match.group(2)
            if via:
                name = re.match(r"(TopVia\d|Via\d)", via)
                key = name.group(1) if name else via
            else:
                key = layer
            text = re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line).rstrip().rstrip(";").rstrip()
            use.setdefault(key, []).append(text)
    return use


SELFTEST_HEAD = "VERSION 5.8 ;\nDESIGN top ;\n"
SELFTEST_NET = ("    - {name} ( u1 Y ) ( u2 A ){extra} + USE SIGNAL\n"
                "      + ROUTED {layer} ( 1000 2000 ) ( 5000 * ) ;\n")


def selftest_def(path, nets):
    with open(path, "w") as out:
        out.write(SELFTEST_HEAD + f"NETS {len(nets)} ;\n")
        for name, layer, extra in nets:
            text = SELFTEST_NET.format(name=name, layer=layer, extra=extra)
            if layer is None:
                text = text.split("\n")[0].replace(" + USE SIGNAL", " + USE SIGNAL ;") + "\n"
            out.write(text)
        out.write("END NETS\nEND DESIGN\n")


def selftest():
    """A good splice passes; a wire above Metal3, a changed untouched net
    and a changed wire of a net that only gained pins are each refused."""
    cases = [
        ("good", "Metal2", "Metal2", "Metal3", True),
        ("touched net on Metal4", "Metal2", "Metal2", "Metal4", False),
        ("untouched net changed", "Metal2", "Metal3", "Metal3", False),
        ("gained net's wire changed", "Metal3", "Metal2", "Metal3", False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for title, gained_wire, other_wire, new_layer, good in cases:
            base = os.path.join(work, "base.def")
            patched = os.path.join(work, "patched.def")
            routed = os.path.join(work, "routed.def")
            selftest_def(base, [("held", "Metal2", ""), ("gained", "Metal2", ""), ("moved", "Metal2", "")])
            selftest_def(patched, [("held", other_wire, ""), ("gained", gained_wire, " ( u3 B )"),
                                   ("moved", None, " ( u4 A )")])
            selftest_def(routed, [("moved", new_layer, " ( u4 A )"), ("branch", "Metal2", "")])
            with open(os.path.join(work, "nets.txt"), "w") as out:
                out.write("gained gained u3 B\nmoved rerouted\n")
            with open(os.path.join(work, "taps.txt"), "w") as out:
                out.write("gained branch Metal2 0 0 10 10\n")
            args = argparse.Namespace(base=base, patched=patched, routed=routed,
                                      nets=os.path.join(work, "nets.txt"),
                                      taps=os.path.join(work, "taps.txt"),
                                      out=os.path.join(work, "out.def"), report=None)
            try:
                splice(args)
                accepted = True
            except SpliceError as error:
                accepted = False
                print(f"eco_splice: {title}: refused ({error})")
            if accepted != good:
                print(f"eco_splice: {title}: {'accepted' if accepted else 'refused'}, expected otherwise")
                failures += 1
    print(f"eco_splice: self-test {'failed' if failures else 'passed'}, {len(cases)} cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="released DEF")
    parser.add_argument("--patched", required=True, help="patched DEF, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="touched nets, one a line with its kind")
    parser.add_argument("--taps", required=True, help="branch net of each net that gained pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="layers of the touched nets before and after")
    if "--selftest" in sys.argv[1:]:
        sys.exit(selftest())
    args = parser.parse_args()
    try:
        splice(args)
    except (SpliceError, OSError) as error:
        sys.exit(f"eco_splice: {error}")


def splice(args):
    kinds = {}
    for line in open(args.nets):
        fields = line.split()
        if len(fields) < 2 or fields[1] not in ("new", "gained", "rerouted"):
            raise SpliceError(f"{args.nets}: cannot read '{line.strip()}'")
        kinds[fields[0]] = fields[1]
    touched = set(kinds)
    branches = {}
    for line in open(args.taps):
        fields = line.split()
        if len(fields) != 7:
            raise SpliceError(f"{args.taps}: cannot read '{line.strip()}'")
        branches[fields[0]] = fields[1]
    base_head, base_nets, _, base_tail = sections(args.base)
    head, nets, order, tail = sections(args.patched)
    _, routed_nets, _, _ = sections(args.routed)

    # Everything but the touched nets as released
    strip = lambda lines: [l for l in lines if not re.match(r"NETS \d+ ;", l)]
    if strip(head) != strip(base_head):
        raise SpliceError("the patched DEF differs from the released one ahead of NETS")
    if tail != base_tail:
        raise SpliceError("the patched DEF differs from the released one after NETS")
    for name, entry in base_nets.items():
        if name in touched:
            continue
        if nets.get(name) != entry:
            raise SpliceError(f"untouched net {name} differs from the released DEF")
    added = [name for name in order if name not in base_nets]
    if not set(added) <= touched:
        raise SpliceError(f"nets {sorted(set(added) - touched)} are new but not touched")

    # Touched nets from the scratch route, below Metal4
    unrouted = []
    for name in sorted(touched):
        if kinds[name] == "gained":
            # The released wiring stays as it is, and the branch is added
            if wiring(nets[name]) != wiring(base_nets[name]):
                raise SpliceError(f"{name} gained pins but its wiring differs from the released DEF")
            if name not in branches or branches[name] not in routed_nets:
                raise SpliceError(f"{name} has no routed branch")
            branch = routed_nets[branches[name]]
            branch_lines = wiring(branch)
            if not branch_lines:
                raise SpliceError(f"the branch of {name} is not routed")
            check_layers(name, branch_lines)
            entry = nets[name][:-1] + [nets[name][-1].rstrip().rstrip(";").rstrip() + "\n"]
            entry += [line.replace("+ ROUTED", "NEW", 1) if index == 0 else line
                      for index, line in enumerate(branch_lines)]
            nets[name] = entry
            continue
        if name not in routed_nets:
            raise SpliceError(f"the scratch route has no net {name}")
        entry = routed_nets[name]
        if connections(entry) != connections(nets[name]):
            raise SpliceError(f"{name} has other pins in the scratch route")
        check_layers(name, wiring(entry))
        if not wiring(entry) and pin_count(entry) >= 2:
            unrouted.append(name)
        nets[name] = entry
    if unrouted:
        raise SpliceError(f"{len(unrouted)} touched nets left unrouted: {' '.join(unrouted)}")

    before = layer_use(base_nets[n] for n in touched if n in base_nets)
    after = layer_use(nets[n] for n in touched)
    if args.report:
        with open(args.report, "w") as out:
            out.write("layer      before   after  kept  (segments and vias of the touched nets)\n")
            changed = []
            for layer in sorted(set(before) | set(after)):
                old, new = before.get(layer, []), after.get(layer, [])
                kept = len(set(old) & set(new))
                out.write(f"{layer:9s} {len(old):7d} {len(new):7d} {kept:5d}\n")
                if sorted(old) != sorted(new):
                    changed.append(layer)
            out.write(f"layers changed: {' '.join(changed)}\n\n")
            out.write("net                         kind      added  removed  length (um)  layers added\n")
            for name in sorted(touched):
                lines, length, layers, removed = added_wiring(base_nets.get(name, []), nets[name])
                out.write(f"{name:27s} {kinds[name]:9s} {len(lines):5d}  {removed:7d}  "
                          f"{length:11.1f}  {' '.join(layers)}\n")

    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(nets[name])
        out.writelines(tail)
    print(f"eco_splice: {len(touched)} touched nets spliced, {len(added)} of them new, "
          f"{len(base_nets) - len(touched & set(base_nets))} nets as released")


if __name__ == "__main__":
    main()
