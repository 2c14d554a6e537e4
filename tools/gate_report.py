#!/usr/bin/env python3
# ============================================================================
# gate_report.py   Counterexamples of a gate proof, as text
# ============================================================================
"""Usage: gate_report.py REPORT_JSON"""

import json
import sys
import textwrap

SHOWN = 4


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as source:
        report = json.load(source)

    counted = report.get("counted", {})
    print(f"proof: {report.get('verdict')}, outputs {counted.get('outputs_compared')}, "
          f"macro pins {counted.get('box_pins_compared')}, register bits {counted.get('stores')}")
    if report.get("why"):
        print(f"proof: {report['why']}")

    differences = (report.get("comparison") or {}).get("differences") or []
    for difference in differences[:SHOWN]:
        print(f"proof: {difference['golden']} differs in frame {difference.get('frames')}")
    if len(differences) > SHOWN:
        print(f"proof: {len(differences) - SHOWN} more points differ")

    # The checker's guess at the register values that decide a point, when
    # it makes one
    for point in ((report.get("diagnosis") or {}).get("failing") or [])[:SHOWN]:
        golden, candidate = (point.get("values") or ["?", "?"])[:2]
        leaves = " ".join(f"{name}={value}" for name, value in sorted((point.get("leaves") or {}).items()))
        print(f"proof: {point['golden']} is {golden} in the open design and {candidate} behind the gate, with")
        print(textwrap.fill(leaves, width=110, initial_indent="    ", subsequent_indent="    "))


if __name__ == "__main__":
    main()
