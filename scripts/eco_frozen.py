#!/usr/bin/env python3
"""Check that an ECO left the macros, power grid, pins and outline as they were."""

import argparse
import collections
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_frozen: FAIL, {path} has no {name} section")
    return match.group(1)


def components(text, path):
    cells = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", entry)
        if not match:
            sys.exit(f"eco_frozen: FAIL, unparsed component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            sys.exit(f"eco_frozen: FAIL, component {name} in {path} is not placed")
        cells[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    return cells


def grid_shapes(text, path):
    # Count each wire and via of the supply nets, not their pin lists
    shapes = collections.Counter()
    for entry in section(text, "SPECIALNETS", path).split(";"):
        net = re.match(r"\s*- (\S+)", entry)
        if not net:
            continue
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
            shapes[(net.group(1), " ".join(part.split()))] += 1
    if not shapes:
        sys.exit(f"eco_frozen: FAIL, {path} has no supply wires")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=int, required=True, help="cells that may be added or moved")
    parser.add_argument("--macro", default="fakeram7_", help="prefix of the macro masters")
    parser.add_argument("--filler", default="FILLER", help="prefix of the filler masters")
    args = parser.parse_args()

    texts = {}
    for path in (args.start, args.eco):
        with open(path) as stream:
            texts[path] = stream.read()
    start, eco = texts[args.start], texts[args.eco]
    faults = []

    # Outline and pins
    for name, pattern in (("outline", r"^DIEAREA[^;]*;"), ("pins", None)):
        if pattern:
            before = re.search(pattern, start, re.M)
            after = re.search(pattern, eco, re.M)
            same = before and after and before.group(0) == after.group(0)
        else:
            same = " ".join(section(start, "PINS", args.start).split()) == " ".join(section(eco, "PINS", args.eco).split())
        print(f"eco_frozen: {name} {'unchanged' if same else 'CHANGED'}")
        if not same:
            faults.append(f"{name} changed")

    # Macros
    cells_start = components(start, args.start)
    cells_eco = components(eco, args.eco)
    macros = [name for name, cell in cells_start.items() if cell[0].startswith(args.macro)]
    if not macros:
        faults.append(f"no macro with a master named {args.macro}* in the start")
    for name in macros:
        if cells_eco.get(name) != cells_start[name]:
            faults.append(f"macro {name} moved or changed: {cells_start[name]} to {cells_eco.get(name)}")
    print(f"eco_frozen: {len(macros)} macros checked")

    # Power grid
    grid_start = grid_shapes(start, args.start)
    grid_eco = grid_shapes(eco, args.eco)
    lost = sum((grid_start - grid_eco).values())
    gained = sum((grid_eco - grid_start).values())
    print(f"eco_frozen: {sum(grid_start.values())} supply shapes, {lost} lost, {gained} gained")
    if lost or gained:
        faults.append(f"power grid changed: {lost} shapes lost, {gained} gained")

    # Count the cells added, removed and moved, fill aside
    def logic(cells):
        return {name: cell for name, cell in cells.items() if not cell[0].startswith(args.filler)}
    logic_start = logic(cells_start)
    logic_eco = logic(cells_eco)
    added = sorted(set(logic_eco) - set(logic_start))
    removed = sorted(set(logic_start) - set(logic_eco))
    moved = sorted(name for name in set(logic_start) & set(logic_eco)
                   if logic_start[name][2:] != logic_eco[name][2:])
    changed = sorted(name for name in set(logic_start) & set(logic_eco)
                     if logic_start[name][0] != logic_eco[name][0])
    print(f"eco_frozen: {len(added)} cells added, {len(moved)} moved, {len(changed)} resized, {len(removed)} removed")
    touched = len(added) + len(moved) + len(changed) + len(removed)
    print(f"eco_frozen: {touched} cells added, moved, resized or removed, limit {args.limit}")
    if touched > args.limit:
        faults.append(f"{touched} cells added, moved, resized or removed, over {args.limit}")

    for fault in faults:
        print(f"eco_frozen: fault, {fault}")
    if faults:
        print(f"FAIL eco_frozen: {faults[0]} ({len(faults)} faults)")
        sys.exit(1)
    print("PASS eco_frozen")


if __name__ == "__main__":
    main()
