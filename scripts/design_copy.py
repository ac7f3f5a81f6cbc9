#!/usr/bin/env python3
"""Write a stepping's design description, with its RTL in a patched copy."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base's design description")
    parser.add_argument("rtl", help="the folder that holds the patched copy of rtl/")
    parser.add_argument("out", help="the stepping's design description")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="a clock's period and target in ns, for a speed grade")
    parser.add_argument("--sdc-dir", help="the folder of a speed grade's constraints")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    moved = 0

    # Point the design's and the bench's RTL files at the copy
    def copied(names):
        nonlocal moved
        files = []
        for name in names:
            if name.startswith("rtl/"):
                copy = pathlib.Path(args.rtl) / name[len("rtl/"):]
                if not copy.is_file():
                    sys.exit(f"design_copy: {copy} is missing")
                name = str(copy)
                moved += 1
            files.append(name)
        return files

    design["files"] = copied(design["files"])
    if "bench" in design:
        design["bench"]["files"] = copied(design["bench"]["files"])
    if not moved:
        sys.exit(f"design_copy: {args.design} names no file under rtl/")

    # A speed grade's clock periods
    for item in args.period:
        clock, _, value = item.partition("=")
        matched = [entry for entry in design.get("clocks", []) if entry.get("port") == clock]
        if not matched or not value:
            sys.exit(f"design_copy: {args.design} has no clock {clock}, or no period is given")
        for entry in matched:
            entry["period_ns"] = float(value)
            entry["target_ns"] = float(value)

    # A speed grade's constraints
    if args.sdc_dir:
        flow = design.get("flow", {})
        sdcs = []
        for name in flow.get("sdc", []):
            copy = pathlib.Path(args.sdc_dir) / pathlib.Path(name).name
            if not copy.is_file():
                sys.exit(f"design_copy: {copy} is missing")
            sdcs.append(str(copy))
        if not sdcs:
            sys.exit(f"design_copy: {args.design} names no constraints")
        flow["sdc"] = sdcs

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: {out}, {moved} files from {args.rtl}")


if __name__ == "__main__":
    main()
