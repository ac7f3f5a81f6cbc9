#!/usr/bin/env python3
"""SLVT share of a netlist."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"(\w+)_ASAP7_75t_(SL|L|R)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"(\w+)\s+\S+\s*\(.*\)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire|assign)\b")


def count_cells(path):
    """Count the instances of each module of a netlist by cell name."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "escaped", text)
    modules = {}
    cells = None
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            cells = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            cells = modules.setdefault(statement.split()[1].split("(")[0], {})
            continue
        if cells is None:
            raise ValueError(f"statement {number} lies outside a module: {statement[:60]}")
        if DECLARATION.match(statement):
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            raise ValueError(f"statement {number} is not understood: {statement[:60]}")
        cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1
    if not modules:
        raise ValueError("no module found")
    return modules


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage and check the SLVT share.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module to count, by default the last one of the netlist")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the hardened blocks it holds")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        modules = count_cells(arguments.netlist)
        top = arguments.top or list(modules)[-1]
        for block in arguments.blocks:
            modules.update(count_cells(block))
    except (OSError, ValueError) as error:
        print(f"FAIL vt_share: {error}")
        return 1
    if top not in modules:
        print(f"FAIL vt_share: no module {top} in {arguments.netlist}")
        return 1

    # Count a module's cells, and those of the blocks below it when asked
    def flavours(module, into_blocks, seen=()):
        counts = dict.fromkeys(FLAVOURS, 0)
        for cell, number in modules[module].items():
            if cell in modules:
                if cell in seen:
                    raise ValueError(f"module {cell} holds itself")
                if into_blocks:
                    for flavour, below in flavours(cell, True, (*seen, module)).items():
                        counts[flavour] += number * below
                continue
            match = CELL.fullmatch(cell)
            if match and PHYSICAL.match(match.group(1)):
                continue
            if match:
                counts[match.group(2)] += number
            elif not cell.startswith("fakeram"):
                raise ValueError(f"cell {cell} of {module} has no threshold flavour and is no memory")
        return counts

    print(f"vt_share: {arguments.netlist}, {top}")
    good = True
    scopes = [("own cells", False)]
    if any(cell in modules for cell in modules[top]):
        scopes.append(("with blocks", True))
    for scope, into_blocks in scopes:
        try:
            counts = flavours(top, into_blocks)
        except ValueError as error:
            print(f"FAIL vt_share: {error}")
            return 1
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL vt_share: {top} {scope}: no standard cell counted")
            good = False
            continue
        share = 100.0 * counts["SL"] / total
        listing = ", ".join(f"{FLAVOURS[flavour]} {counts[flavour]}" for flavour in FLAVOURS)
        print(f"vt_share: {top} {scope}: {listing}, {total} cells, SLVT share {share:.2f} %")
        if share > arguments.limit:
            print(f"FAIL vt_share: {top} {scope}: SLVT share {share:.2f} % is over {arguments.limit:g} %")
            good = False

    print(f"vt_share: {top} {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
