#!/usr/bin/env python3
"""Spare cell list of a level."""

import argparse
import hashlib
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

# Spare cells are named spare_g<group>_<function> at the start of the name,
# so that live registers such as u_stream_in.spare_valid stay out
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)")
TIE_CLASSES = ("TIEHIGH", "TIELOW")


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL spare list: {message}", flush=True)
    return 1


# Cell outputs and tie cells from the LEF
def read_lef(paths):
    outputs = {}
    ties = set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                outputs[macro] = []
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and any(word in TIE_CLASSES for word in words):
                ties.add(macro)
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and "OUTPUT" in words:
                outputs[macro].append(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return outputs, ties


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ParseError("FLOW_HOME is not set and no --lef was given")
    paths = sorted((Path(flow_home) / "platforms" / "asap7" / "lef").glob("asap7sc7p5t_28_*.lef"))
    if not paths:
        raise ParseError(f"no standard cell LEF under {flow_home}/platforms/asap7/lef")
    return paths


# DEF sections
def section(text, name, path):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", Path(path).read_text())
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise ParseError(f"{path} has no DESIGN or UNITS DISTANCE MICRONS statement")

    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", entry)
        if not match:
            raise ParseError(f"unparsed component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master, place and (int(place[1]), int(place[2]), place[3]))

    nets = []
    for entry in section(text, "NETS", path).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+)((?:\s*\([^()]*\))*)", entry)
        if not match:
            raise ParseError(f"unparsed net in {path}: {' '.join(entry.split())[:80]}")
        pins = []
        for connection in re.findall(r"\(([^()]*)\)", match[2]):
            words = connection.split()
            if len(words) < 2:
                raise ParseError(f"unparsed connection of net {match[1]} in {path}: ({connection})")
            pins.append((words[0], words[1]))
        nets.append(pins)
    return design[1], int(units[1]), components, nets


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a level from its final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, the kit's standard cells by default")
    parser.add_argument("--design", help="design that the DEF must hold")
    parser.add_argument("--check-used", type=int, help="number of spare gates that must be in use")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    print(f"spare list: reading {arguments.def_file}", flush=True)
    try:
        outputs, ties = read_lef(arguments.lef or kit_lefs())
        design, units, components, nets = read_def(arguments.def_file)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        return fail(str(error))
    if arguments.design and design != arguments.design:
        return fail(f"{Path(arguments.def_file).name} holds design {design}, not {arguments.design}")
    print(f"spare list: {design}, {len(components)} components, {len(nets)} nets, "
          f"{len(outputs)} cells in the LEF", flush=True)

    # Find the spare cells
    spares = {}
    for name, (master, place) in components.items():
        if not name.replace("\\", "").startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.fullmatch(name.replace("\\", ""))
        if not match:
            return fail(f"{name} does not follow spare_g<group>_<function>")
        if master not in outputs:
            return fail(f"master {master} of {name} is in no LEF")
        if not outputs[master]:
            return fail(f"master {master} of {name} has no output pin")
        if not place:
            return fail(f"{name} is not placed")
        spares[name] = (master, place, match[1], match[2])
    if not spares:
        return fail(f"{Path(arguments.def_file).name} has no spare cell (no instance named {SPARE_PREFIX}...)")

    # Count the pins that each spare output drives
    loads = Counter()
    for pins in nets:
        for instance, pin in pins:
            if instance in spares and pin in outputs[spares[instance][0]]:
                loads[instance] += len(pins) - 1

    # Write the list
    rows = [("instance", "master", "x_um", "y_um", "orient", "group", "function", "state", "loads")]
    decimals = math.ceil(math.log10(units))
    for name, (master, (x, y, orientation), group, function) in sorted(spares.items()):
        state = "tie" if master in ties else "used" if loads[name] else "free"
        rows.append((name, master, f"{x / units:.{decimals}f}", f"{y / units:.{decimals}f}", orientation,
                     group, function, state, str(loads[name])))
    states = Counter(row[7] for row in rows[1:])
    functions = Counter(row[6] for row in rows[1:])
    groups = sorted({row[5] for row in rows[1:]})
    tie_loads = sum(loads[name] for name, spare in spares.items() if spare[0] in ties)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(out, "w") as stream:
        stream.write(f"# generated by scripts/spare_list.py from {Path(arguments.def_file).name} "
                     f"(sha256 {sha256(arguments.def_file)}), design {design}\n")
        for row in rows:
            stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        stream.write(f"groups: {len(groups)} ({' '.join(groups)})\n")
        stream.write(f"cells by function: {', '.join(f'{function} {count}' for function, count in sorted(functions.items()))}\n")
        stream.write(f"free: {states['free']}\n")
        stream.write(f"used: {states['used']}\n")
        stream.write(f"tie: {states['tie']}, driving {tie_loads} pins\n")
    print(f"spare list: {len(spares)} spare cells in {len(groups)} groups, {states['used']} used, "
          f"{states['free']} free, {states['tie']} tie cells driving {tie_loads} pins, list in {out}", flush=True)

    if arguments.check_used is not None and states["used"] != arguments.check_used:
        return fail(f"{states['used']} spare gates are used, {arguments.check_used} expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
