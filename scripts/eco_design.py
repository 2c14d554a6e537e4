#!/usr/bin/env python3
# ============================================================================
# eco_design.py   Design description of a patched copy of the sources
# ============================================================================
"""Rewrite a design description so that its files name a patched copy.

The sign-off command reads paths from the project's root. The ECO's copy of
the frozen sources lies under its build folder, so each RTL, bench and data
path of the patched description gets that folder in front.
"""

import argparse
import json
import os
import sys


def prefixed(prefix, path):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="patched design.json in the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [prefixed(args.prefix, f) for f in design["files"]]
    design["inc"] = [prefixed(args.prefix, f) for f in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = [prefixed(args.prefix, f) for f in bench[key]]
        # The bench includes its parts by their path from the root, and
        # reads its cases from a folder that a plusarg names
        bench["inc"] = [args.prefix] + bench["inc"]
        bench["plusargs"] = [f"{p} +cases={prefixed(args.prefix, 'tests/cases')}"
                             for p in bench.get("plusargs", [])]
    for path in design["files"] + (bench or {}).get("files", []):
        if not os.path.exists(path):
            sys.exit(f"eco_design: {path} is missing from the patched copy")
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
