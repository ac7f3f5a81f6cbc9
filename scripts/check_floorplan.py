#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

BOUNDS_HEADER = ["level", "bound", "value", "unit", "source"]


# Read one bound of a sign-off level from the bounds table
# A missing or doubled row, or a value that is no number, raises ValueError.
def read_bound(path, level, name, unit):
    rows = []
    header = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != BOUNDS_HEADER:
                raise ValueError(f"{path}:{number} is no header {' '.join(BOUNDS_HEADER)}")
            continue
        if len(fields) != len(BOUNDS_HEADER):
            raise ValueError(f"{path}:{number} has {len(fields)} fields, not {len(BOUNDS_HEADER)}")
        if fields[0] == level and fields[1] == name:
            rows.append((number, fields))
    if len(rows) != 1:
        raise ValueError(f"{path} has {len(rows)} rows of {name} for {level}, not 1")
    number, fields = rows[0]
    if fields[3] != unit:
        raise ValueError(f"{path}:{number} gives {name} in {fields[3]}, not {unit}")
    try:
        value = float(fields[2])
    except ValueError:
        raise ValueError(f"{path}:{number} has no number for {name}: '{fields[2]}'")
    if not math.isfinite(value) or value <= 0:
        raise ValueError(f"{path}:{number} has no positive {name}: '{fields[2]}'")
    return value


TOP_UTILIZATION_BOUND = 50.0
TOP_FENCES = ("result_path", "tag_fifo")

failures = []


def report(name, ok, detail):
    status = "ok" if ok else "FAIL"
    print(f"check_floorplan: {status} {name}: {detail}")
    if not ok:
        failures.append(name)


# Read the flow settings
def read_setup(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            end = start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


# Read cell sizes, classes and pin boxes from LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"][pin].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


# Read the parts of a DEF that the checks need
def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        count_x, count_y = int(match.group(5)), int(match.group(6))
        step_x, step_y = int(match.group(7)) / units, int(match.group(8)) / units
        design["rows"].append((x, y, x + count_x * max(step_x, 0.054), y + 0.27 * count_y))

    design["components"] = {}
    for entry in section(text, "COMPONENTS").split(";"):
        region = re.search(r"\+ REGION (\S+)", entry)
        region = region.group(1) if region else None
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2),
                "x": int(match.group(4)) / units,
                "y": int(match.group(5)) / units,
                "orient": match.group(6),
                "region": region,
            }
        else:
            match = re.search(r"- (\S+) (\S+)", entry)
            if match:
                design["components"][match.group(1).replace("\\", "")] = {
                    "master": match.group(2), "x": None, "y": None, "orient": None, "region": region}

    design["regions"] = {}
    for entry in section(text, "REGIONS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            corners = [int(value) / units for value in re.findall(r"-?\d+", entry.split("+")[0][match.end():])]
            design["regions"][match.group(1)] = [tuple(corners[index:index + 4]) for index in range(0, len(corners) - 3, 4)]

    # Take group members as region members, as does a DEF written with GROUPS
    for entry in section(text, "GROUPS").split(";"):
        match = re.match(r"\s*- (\S+)(.*?)\+ REGION (\S+)", entry, re.S)
        if not match:
            continue
        for pattern in match.group(2).split():
            pattern = pattern.replace("\\", "")
            for name in fnmatch.filter(design["components"], pattern) if "*" in pattern else [pattern]:
                if name in design["components"]:
                    design["components"][name]["region"] = match.group(3)

    design["pins"] = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            offsets = [int(value) for value in layer.group(2, 3, 4, 5)]
            pin["layer"] = layer.group(1)
            pin["box"] = ((x + offsets[0]) / units, (y + offsets[1]) / units,
                          (x + offsets[2]) / units, (y + offsets[3]) / units)
        design["pins"][match.group(1).replace("\\", "")] = pin

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT( \+ PARTIAL [\d.]+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        design["blockages"].append((match.group(1) is not None,
                                    tuple(int(value) / units for value in match.group(2, 3, 4, 5))))

    design["nets"] = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        terms = [(inst.replace("\\", ""), pin.replace("\\", ""))
                 for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][match.group(1).replace("\\", "")] = terms
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Place a macro pin box by the instance's orientation
def placed_box(component, macro, box):
    width, height = macro["size"]
    x1, y1, x2, y2 = box
    orient = component["orient"]
    if orient in ("FN", "MY"):
        x1, x2 = width - x2, width - x1
    elif orient in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif orient in ("S", "R180"):
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    return (component["x"] + x1, component["y"] + y1, component["x"] + x2, component["y"] + y2)


def signal_pin_boxes(component, macro):
    boxes = []
    for pin, shapes in macro["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        for layer, box in shapes:
            boxes.append((pin, placed_box(component, macro, box)))
    return boxes


def by_index(names, keyword):
    keyed = []
    for name in names:
        match = re.search(keyword + r"\D{0,3}(\d+)", name, re.I)
        keyed.append((int(match.group(1)) if match else -1, name))
    return [name for index, name in sorted(keyed)]


# Check the start utilization of the floorplan
def check_utilization(design, macros, settings):
    rows = design["rows"]
    if not rows:
        report("utilization", False, "no rows in the floorplan")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            report("utilization", False, f"no LEF for {component['master']}")
            return
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif not macro["class"].startswith("CORE WELLTAP") and not macro["class"].startswith("ENDCAP"):
            cell_area += area
    target = float(settings.get("CORE_UTILIZATION", "nan"))
    utilization = 100.0 * cell_area / (core_area - macro_area)
    report("utilization", abs(utilization - 46.0) <= 1.0 and target == 46.0,
           f"{utilization:.1f}% of the core left after macros (setting {target:g}%, target 46 +/- 1)")
    return cell_area, core_area - macro_area


# Find the edge of a macro that its signal pins lie on
def pin_edge(component, macro):
    boxes = [box for pin, box in signal_pin_boxes(component, macro)]
    if not boxes:
        return None
    pin_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    pin_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    width, height = macro["size"]
    distances = {"west": pin_x - component["x"], "east": component["x"] + width - pin_x,
                 "south": pin_y - component["y"], "north": component["y"] + height - pin_y}
    return min(distances, key=distances.get)


# Check the keep-outs in front of each macro's pin edge
def check_keepouts(design, macros, masters, halo, noun):
    found = {master: [name for name, c in design["components"].items()
                      if c["master"] == master and c["x"] is not None] for master in masters}
    counts = ", ".join(f"{len(names)} {master}" for master, names in found.items())
    if not all(found.values()) or halo < 2.0:
        report("keepouts", False, f"{counts}, pin halo {halo} um (at least 2 um)")
        return
    cells = [(name, c) for name, c in design["components"].items()
             if c["x"] is not None and not macros[c["master"]]["class"].startswith("BLOCK")
             and not macros[c["master"]]["class"].startswith("CORE WELLTAP")]
    bad = []
    for master, names in found.items():
        macro = macros[master]
        for name in names:
            component = design["components"][name]
            low_x, low_y = component["x"], component["y"]
            high_x, high_y = low_x + macro["size"][0], low_y + macro["size"][1]
            edge = pin_edge(component, macro)
            keepout = {"west": (low_x - halo + 0.01, low_y, low_x, high_y),
                       "east": (high_x, low_y, high_x + halo - 0.01, high_y),
                       "south": (low_x, low_y - halo + 0.01, high_x, low_y),
                       "north": (low_x, high_y, high_x, high_y + halo - 0.01)}.get(edge)
            if keepout is None:
                bad.append(f"{name}: no signal pins")
                continue
            rows = [row for row in design["rows"] if overlaps(row, keepout)]
            placed = [other for other, c in cells
                      if overlaps((c["x"], c["y"], c["x"] + macros[c["master"]]["size"][0],
                                   c["y"] + macros[c["master"]]["size"][1]), keepout)]
            if rows or placed:
                bad.append(f"{name}: {len(rows)} rows, {len(placed)} cells in front of its {edge} edge")
    total = sum(len(names) for names in found.values())
    detail = f"{total} {noun}" + (f" ({counts})" if len(masters) > 1 else "")
    report("keepouts", not bad, f"{detail}, {halo} um clear of rows and cells in front of the pins"
           + ("; " + ", ".join(bad[:4]) if bad else ""))


# Check that macro pin edges face the right way
def check_orientation(design, macros, master, facing):
    die = design["die"]
    centre_x = (die[0] + die[2]) / 2
    names = [name for name, c in design["components"].items() if c["master"] == master]

    # Pins of a pair face each other: each lies nearer the pair's middle
    if facing == "each other" and names:
        mids = [design["components"][name]["x"] + macros[master]["size"][0] / 2 for name in names]
        centre_x = sum(mids) / len(mids)
        facing = "centre"
        label = "each other"
    else:
        label = facing
    bad = []
    for name in names:
        component = design["components"][name]
        macro = macros[master]
        if component["x"] is None:
            bad.append(f"{name} unplaced")
            continue
        boxes = [box for pin, box in signal_pin_boxes(component, macro)]
        pin_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        mid_x = component["x"] + macro["size"][0] / 2
        if facing == "centre":
            ok = abs(pin_x - centre_x) < abs(mid_x - centre_x)
        else:
            ok = pin_edge(component, macro) == facing
        if not ok:
            bad.append(f"{name} {component['orient']}")
    report(f"orientation {master}", bool(names) and not bad,
           f"{len(names)} placed, pins facing " + ("the centre" if label == "centre" else label) + ("; wrong: " + ", ".join(bad[:4]) if bad else ""))


# Check the start utilization of the top region
# The region runs from the core's west edge to one channel short of the first
# cluster. Every plain flop counts at its scan twin's size, as in the floorplan.
def check_top_utilization(design, macros, settings):
    blocks = settings.get("BLOCK_NAMES", "").split()
    margin = float(settings.get("CORE_MARGIN", "nan"))
    channel = float(settings.get("CHANNEL_WIDTH", "nan"))
    target = float(settings.get("TOP_UTILIZATION", "nan"))
    clusters = [c for c in design["components"].values() if c["master"] in blocks and c["x"] is not None]
    if not clusters or math.isnan(margin) or math.isnan(channel):
        report("utilization", False, f"{len(clusters)} {' '.join(blocks) or 'blocks'} placed, "
               f"core margin {margin}, channel {channel} um")
        return
    die = design["die"]
    low_x, low_y, high_y = die[0] + margin, die[1] + margin, die[3] - margin
    high_x = min(c["x"] for c in clusters) - channel
    region_area = (high_x - low_x) * (high_y - low_y)
    cell_area = 0.0
    sram_area = 0.0
    for component in design["components"].values():
        if component["master"] in blocks:
            continue
        master = component["master"]
        twin = re.match(r"DFFHQN(x\d+)(_ASAP7_75t_\w+)$", master)
        if twin and "SDFH" + twin.group(1) + twin.group(2) in macros:
            master = "SDFH" + twin.group(1) + twin.group(2)
        macro = macros.get(master)
        if macro is None:
            report("utilization", False, f"no LEF for {master}")
            return
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            sram_area += area
        elif not macro["class"].startswith(("CORE WELLTAP", "ENDCAP")):
            cell_area += area
    utilization = 100.0 * cell_area / (region_area - sram_area) if region_area > sram_area else float("inf")
    ok = utilization <= TOP_UTILIZATION_BOUND and target <= TOP_UTILIZATION_BOUND and abs(utilization - target) <= 1.0
    report("utilization", ok,
           f"{utilization:.1f}% of the top region ({high_x - low_x:.2f} x {high_y - low_y:.2f} um) left after "
           f"{sram_area:.1f} um2 of SRAMs, {cell_area:.1f} um2 of cells (setting {target:g}%, target "
           f"{target:g} +/- 1, at most {TOP_UTILIZATION_BOUND:g})")
    return cell_area, region_area - sram_area


# Report the start utilization with the spare cells of the placed layout
# The spares go in after global placement, so the start utilization leaves
# them out. This figure is reported beside it and judged by no bound.
def report_spares(placed, macros, start):
    if start is None:
        return
    cell_area, free_area = start
    spare_area = 0.0
    count = 0
    for name, component in placed["components"].items():
        if re.match(r"spare_g\d+_\w+$", name.replace("\\", "")):
            size = macros[component["master"]]["size"]
            spare_area += size[0] * size[1]
            count += 1
    print(f"check_floorplan: info utilization with the spares: {100.0 * (cell_area + spare_area) / free_area:.1f}% "
          f"({count} spare cells, {spare_area:.1f} um2)")


# Check that every member of a region is placed inside it
def check_fences(floorplan, placed, macros, required):
    members = {}
    for name, component in placed["components"].items():
        if component["region"]:
            members.setdefault(component["region"], []).append(name)
    for name in sorted(set(required) | set(placed["regions"]) | set(members)):
        boxes = placed["regions"].get(name, [])
        cells = members.get(name, [])
        outside = []
        for cell in cells:
            component = placed["components"][cell]
            if component["x"] is None:
                outside.append(cell)
                continue
            width, height = macros[component["master"]]["size"]
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if not any(box[0] >= fence[0] - 0.001 and box[1] >= fence[1] - 0.001 and box[2] <= fence[2] + 0.001
                       and box[3] <= fence[3] + 0.001 for fence in boxes):
                outside.append(cell)
        lost = [cell for cell, component in floorplan["components"].items()
                if component["region"] == name and cell in placed["components"]
                and placed["components"][cell]["region"] != name]
        area = ", ".join(f"{fence[0]:.2f},{fence[1]:.2f} to {fence[2]:.2f},{fence[3]:.2f}" for fence in boxes)
        area = f"{area} um" if boxes else "a region missing from the DEF"
        before = sum(1 for component in floorplan["components"].values() if component["region"] == name)
        detail = f"{len(cells) - len(outside)} of {len(cells)} cells inside {area} ({before} at the floorplan)"
        if outside:
            detail += f"; outside: {', '.join(outside[:3])}"
        if lost:
            detail += f"; {len(lost)} left the region after the floorplan, as {lost[0]}"
        report(f"fence {name}", bool(boxes) and bool(cells) and not outside and not lost, detail)


# Check that every signal pin is on its edge and supply pins on their layer
def check_pins(design, edge, supply_layer, max_layer):
    die = design["die"]
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    off_edge = []
    high = []
    supply_bad = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] is not None and pin["layer"] != supply_layer:
                supply_bad.append(name)
            continue
        count += 1
        box = pin["box"]
        if box is None:
            off_edge.append(name)
            continue
        on_edge = {"south": box[1] <= die[1] + 0.01, "west": box[0] <= die[0] + 0.01}[edge]
        if not on_edge:
            off_edge.append(name)
        if layers.index(pin["layer"]) > layers.index(max_layer):
            high.append(name)
    report("pin edge", count > 0 and not off_edge,
           f"{count} signal pins on the {edge} edge" + ("; off: " + ", ".join(off_edge[:5]) if off_edge else ""))
    report("pin layers", not high, f"signal pins at or below {max_layer}" + ("; above: " + ", ".join(high[:5]) if high else ""))
    supply = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    report("supply pins", bool(supply) and not supply_bad, f"{len(supply)} supply pin shapes on {supply_layer}")


# Check the routing layer settings
def check_layers(settings, top_layer):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report("routing layers", low in ("M1", "M2") and high == top_layer,
           f"signal routing {low} to {high} (M1 to {top_layer} allowed)")


# Trace the scan chains from their input ports
def check_chains(design, macros, settings, block_masters):
    chains = re.findall(r"\{(\S+) (\S+) ([^\s}]+)[^}]*\}", settings.get("SCAN_CHAINS", ""))
    driver_of = {}
    loads_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    components = design["components"]

    # Repair may pass a chain through a pair of clock inverters, as CKINVDC
    def is_buffer(inst):
        master = components[inst]["master"]
        return master.startswith(("BUF", "INV", "CKINV", "HB"))

    def next_net(inst, pin_out):
        return net_of.get((inst, pin_out))

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in components.items() if c["master"].startswith("DFFHQN")]
    asynchronous = [name for name, c in components.items() if c["master"].startswith("DFFASR")]
    seen = {}
    lengths = []
    broken = []
    for scan_in, scan_out, clock in chains:
        net = net_of.get(("PIN", scan_in))
        length = 0
        ended = False
        steps = 0
        while net and steps < 10 * len(components):
            steps += 1

            # Follow buffers from this net to the next scan input
            targets = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads_of.get(current, []):
                    if inst == "PIN" and pin == scan_out:
                        targets.append(("end", None))
                    elif inst in flops and pin == "SI":
                        targets.append(("flop", inst))
                    elif components.get(inst, {}).get("master") in block_masters and pin.startswith("scan_in"):
                        targets.append(("block", (inst, pin.replace("scan_in", "scan_out"))))
                    elif inst in components and is_buffer(inst) and pin == "A":
                        pending.append(next_net(inst, "Y"))
            if len(targets) != 1:
                break
            kind, target = targets[0]
            if kind == "end":
                ended = True
                break
            if kind == "flop":
                seen[target] = seen.get(target, 0) + 1
                length += 1
                net = next_net(target, "QN")
            else:
                net = next_net(*target)
        if not ended:
            broken.append(scan_in)
        lengths.append(length)
    twice = [name for name, count in seen.items() if count > 1]
    missing = [name for name in flops if name not in seen]
    expected = {"tte_cluster": 2}.get(settings.get("_level"), len(chains))
    balanced = bool(lengths)
    for clock in {chain[2] for chain in chains}:
        group = [length for chain, length in zip(chains, lengths) if chain[2] == clock]
        balanced = balanced and max(group) - min(group) <= max(1, 0.02 * max(group))
    detail = f"{len(chains)} chains of {lengths} flops, {len(flops)} scan flops"
    if not balanced:
        detail += "; chains of one clock differ by over 2%"
    if broken:
        detail += "; broken: " + ", ".join(broken)
    if missing:
        detail += f"; {len(missing)} off every chain, as {missing[0]}"
    if twice:
        detail += f"; {len(twice)} on two chains"
    if plain:
        detail += f"; {len(plain)} flops without scan, as {plain[0]}"
    if asynchronous:
        detail += f"; {len(asynchronous)} reset synchronizer flops left off, as no scan flop has an asynchronous reset"
    report("scan chains", len(chains) == expected and not broken and not missing and not twice
           and not plain and balanced and len(flops) > 0, detail)

    # Scan enable reaches every scan flop through a buffer tree
    enable = settings.get("SCAN_ENABLE_PORT", "scan_en")
    reached = set()
    widest = 0
    port_net = net_of.get(("PIN", enable))
    port_loads = [term for term in loads_of.get(port_net, []) if term[0] != "PIN"]
    buffers = [inst for inst, pin in port_loads if inst in components and is_buffer(inst)]
    pending = [port_net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        loads = [term for term in loads_of.get(net, []) if term[0] != "PIN"]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if inst in components and is_buffer(inst) and pin == "A":
                pending.append(next_net(inst, "Y"))
            else:
                reached.add((inst, pin))
    unreached = [name for name in flops if (name, "SE") not in reached]
    gates = [name for name, c in components.items() if c["master"].startswith("ICG")]
    open_gates = [name for name in gates if (name, "SE") not in reached]
    limit = int(settings.get("SCAN_ENABLE_MAX_LOADS", "0"))
    report("scan enable", not unreached and not open_gates and buffers and 0 < widest <= limit,
           f"{enable} reaches {len(flops) - len(unreached)} of {len(flops)} scan flops and "
           f"{len(gates) - len(open_gates)} of {len(gates)} clock gates through buffers, "
           f"widest net {widest} loads (at most {limit})")


# Check lane request registers against the bank pins
def check_lane_distance(design, macros, settings, bounds, bound_level):
    try:
        bound = read_bound(bounds, bound_level, "lane_bank", "um")
    except (OSError, ValueError) as error:
        report("bounds", False, f"no lane_bank bound for {bound_level}: {error}")
        return
    pattern = settings.get("LANE_REQUEST_PATTERN", "")
    master = settings.get("BANK_MASTER", "")
    requests = {}
    for name, component in design["components"].items():
        match = re.search(pattern, name) if pattern else None
        if match and component["x"] is not None:
            requests.setdefault(match.group(1), []).append(component)
    banks = [(name, c) for name, c in design["components"].items() if c["master"] == master]
    if not requests or not banks:
        report("lane to bank", False, f"{len(requests)} lanes found by '{pattern}', {len(banks)} banks")
        return
    worst = (0.0, "", "")
    for bank, component in banks:
        boxes = [box for pin, box in signal_pin_boxes(component, macros[master])
                 if pin.startswith(("addr_in", "ce_in", "we_in"))]
        pin_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        pin_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        for lane, registers in requests.items():
            for register in registers:
                size = macros[register["master"]]["size"]
                distance = abs(register["x"] + size[0] / 2 - pin_x) + abs(register["y"] + size[1] / 2 - pin_y)
                if distance > worst[0]:
                    worst = (distance, lane, bank)
    report("lane to bank", worst[0] <= bound,
           f"{len(requests)} lanes, {len(banks)} banks, longest {worst[0]:.1f} um (lane {worst[1]} to {worst[2]}), "
           f"bound {bound:g} um for {bound_level}")


# Check the channels between hardened blocks
def check_channels(design, macros, block_master, limit):
    names = by_index([name for name, c in design["components"].items() if c["master"] == block_master], "cluster")
    if len(names) < 2:
        report("channels", False, f"{len(names)} {block_master} placed")
        return
    width = macros[block_master]["size"][0]
    gaps = []
    ordered = sorted(names, key=lambda name: design["components"][name]["x"])
    for west, east in zip(ordered, ordered[1:]):
        gaps.append(design["components"][east]["x"] - design["components"][west]["x"] - width)
    report("channels", all(0 <= gap <= limit for gap in gaps),
           f"{len(gaps)} channels between {block_master}, " + ", ".join(f"{gap:.2f}" for gap in gaps)
           + f" um (at most {limit:g})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tte_cluster", "lazulite_tte"])
    parser.add_argument("--setup", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--bound-level", required=True)
    args = parser.parse_args()

    print(f"check_floorplan: {args.level}, floorplan {args.floorplan}, placed {args.placed}, "
          f"bounds of {args.bound_level} from {args.bounds}")
    settings = read_setup(args.setup)
    settings["_level"] = args.level
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + [path for path in args.lef if os.path.exists(path)]
    macros = read_lefs(lefs)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    missing = {c["master"] for c in placed["components"].values()} - set(macros)
    if missing:
        report("views", False, "no LEF for " + ", ".join(sorted(missing)))
        return 1

    if args.level == "tte_cluster":
        report_spares(placed, macros, check_utilization(floorplan, macros, settings))
        check_keepouts(placed, macros, [settings.get("BANK_MASTER", "")],
                       float(settings.get("BANK_PIN_HALO", "0")), "banks")
        check_orientation(placed, macros, settings.get("BANK_MASTER", ""), "centre")
        check_pins(placed, "south", "M6", "M6")
        check_layers(settings, "M6")
        check_chains(placed, macros, settings, set())
        check_lane_distance(placed, macros, settings, args.bounds, args.bound_level)
    else:
        report_spares(placed, macros, check_top_utilization(floorplan, macros, settings))
        check_keepouts(placed, macros, [settings.get("SAMPLE_BUFFER_MASTER", ""), settings.get("RESULT_QUEUE_MASTER", "")],
                       float(settings.get("SRAM_PIN_HALO", "0")), "SRAMs")
        check_orientation(placed, macros, settings.get("SAMPLE_BUFFER_MASTER", ""), "each other")
        check_orientation(placed, macros, settings.get("RESULT_QUEUE_MASTER", ""), "east")
        check_fences(floorplan, placed, macros, TOP_FENCES)
        check_pins(placed, "west", "M9", "M7")
        check_layers(settings, "M7")
        check_chains(placed, macros, settings, set(settings.get("BLOCK_NAMES", "").split()))
        check_channels(placed, macros, "tte_cluster", 12.0)

    if failures:
        print(f"check_floorplan: {args.level} FAILED: {', '.join(failures)}")
        return 1
    print(f"check_floorplan: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
