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

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: {out}, {moved} files from {args.rtl}")


if __name__ == "__main__":
    main()
