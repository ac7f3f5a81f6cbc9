#!/usr/bin/env python3
"""Mask list of a metal-only ECO."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

WORKERS = 4

# Layers that a metal-only ECO may change
# V0 joins M1 to the cells' local interconnect (LIG, LISD) and is drawn only
# inside the cells, so it stays with the base layers. The router starts at
# V1, so a metal-only ECO changes M1 to M9 and V1 to V9 and nothing else.
METAL = re.compile(r"M[1-9]", re.IGNORECASE)
VIA = re.compile(r"V[1-9]", re.IGNORECASE)

failures = []
layouts = {}
plan = {}
numbers = {}
index_numbers = {}
children = {}
common = {}
top_name = ""


def fail(message):
    print(f"FAIL mask list: {message}", flush=True)
    failures.append(message)


def kind(name):
    if METAL.fullmatch(name):
        return "metal"
    if VIA.fullmatch(name):
        return "via"
    return "base"


# Layer names
def layer_properties_names(path):
    names = {}
    for entry in ElementTree.parse(path).iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and words:
            names.setdefault((int(source[1]), int(source[2])), (words[0], "_".join(words[1:]).lower() or "drawing"))
    return names


def technology_names(path):
    names = {}
    for layer_map in ElementTree.parse(path).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    return names


def read_layer_names(paths):
    names = {}
    for path in paths:
        root = ElementTree.parse(path).getroot().tag
        if root == "layer-properties":
            found = layer_properties_names(path)
        elif root == "technology":
            found = technology_names(path)
        else:
            raise ValueError(f"{path} is neither a KLayout layer properties nor a technology file")
        for key, value in found.items():
            names.setdefault(key, value)
    return names


def kit_layer_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ValueError("FLOW_HOME is not set and no --layers-from was given")
    folder = Path(flow_home) / "platforms" / "asap7" / "KLayout"
    files = sorted(folder.glob("*.lyp")) + sorted(folder.glob("*.lyt"))
    if not files:
        raise ValueError(f"{folder} holds no layer properties or technology file")
    return files


# Layouts
def read_layout(path, top):
    layout = db.Layout()
    layout.read(str(path))
    if not layout.has_cell(top):
        raise ValueError(f"has no cell {top}")
    return layout, layout.cell(top)


def flat_counts(layout, top):
    # Multiply each cell's shapes by its placements under the top cell
    placements = Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        count = placements[cell_index]
        if count:
            for instance in layout.cell(cell_index).each_inst():
                placements[instance.cell_index] += count * instance.cell_inst.size()
    counts = Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for cell_index, count in placements.items():
            counts[(info.layer, info.datatype)] += count * layout.cell(cell_index).shapes(layer_index).size()
    return {key: count for key, count in counts.items() if count}


def cells_under(layout, top):
    indexes = [top.cell_index(), *top.called_cells()]
    return {layout.cell_name(index): layout.cell(index) for index in indexes}


def placement_plan():
    # List the placements that only one release holds, in each cell that both
    # hold, grouped by the placed cell. Cells are numbered by name, so that
    # the placements of two layouts compare.
    cells = {side: cells_under(*layouts[side]) for side in layouts}
    for number, name in enumerate(sorted(cells["base"].keys() | cells["eco"].keys())):
        numbers[name] = number
    names = {number: name for name, number in numbers.items()}
    for side in layouts:
        index_numbers[side] = {cell.cell_index(): numbers[name] for name, cell in cells[side].items()}
    for name in cells["base"].keys() & cells["eco"].keys():
        children[name] = set.intersection(*({layouts[side][0].cell_name(index) for index in cells[side][name].each_child_cell()}
                                             for side in layouts))
        counts = {side: placements(side, cells[side][name]) for side in layouts}
        plan[name] = {side: {} for side in layouts}
        for side, other in (("base", counts["eco"]), ("eco", counts["base"])):
            for array, count in counts[side].items():
                extra = count - other.get(array, 0)
                if extra > 0:
                    plan[name][side].setdefault(names[array.cell_index], []).append((array, extra))


def placements(side, cell, child=None):
    side_numbers = index_numbers[side]
    if child is None:
        instances = cell.each_inst()
    else:
        parent = cell.cell_index()
        instances = (parent_instance.child_inst() for parent_instance in cell.layout().cell(child).each_parent_inst()
                     if parent_instance.parent_cell_index() == parent)
    result = Counter()
    for instance in instances:
        array = instance.cell_inst
        array.cell_index = side_numbers[array.cell_index]
        result[array] += 1
    return result


def common_placements(parent, child):
    if (parent, child) not in common:
        both = placements("base", layouts["base"][0].cell(parent), child)
        for array, count in plan[parent]["base"].get(child, []):
            both[array] -= count
        common[(parent, child)] = [(array, count) for array, count in both.items() if count > 0]
    return common[(parent, child)]


def same_shapes(base, eco):
    if base.size() == 0 and eco.size() == 0:
        return True
    base_polygons = db.Region(base)
    eco_polygons = db.Region(eco)
    base_polygons.merged_semantics = False
    eco_polygons.merged_semantics = False

    # The polygons compare as sets with their counts, so a swap of duplicated
    # polygons would go unseen here, and it changes no mask
    if base_polygons.count() != eco_polygons.count():
        return False
    if not (base_polygons.not_in(eco_polygons).is_empty() and eco_polygons.not_in(base_polygons).is_empty()):
        return False
    return Counter(db.Texts(base).each()) == Counter(db.Texts(eco).each())


def layer_changes(key):
    # Collect, for each release, the shapes of the top cell that are not
    # matched by the same shapes placed the same way in the other release.
    # Everything else is common to both, so the flat difference of the two
    # releases is the difference of these collections.
    indexes = {side: layouts[side][0].find_layer(db.LayerInfo(*key)) for side in layouts}
    changes = {}

    def empty():
        return {side: [db.Region(), db.Texts()] for side in layouts}

    def own_shapes(side, name):
        layout = layouts[side][0]
        if indexes[side] is None:
            return db.Shapes()
        return layout.cell(name).shapes(indexes[side])

    def flat_shapes(side, name):
        layout = layouts[side][0]
        cell = layout.cell(name)
        if indexes[side] is None or cell.bbox_per_layer(indexes[side]).empty():
            return None
        shapes = db.RecursiveShapeIterator(layout, cell, indexes[side])
        return db.Region(shapes), db.Texts(shapes)

    def add(target, polygons, texts, array, count):
        for trans in array.each_cplx_trans():
            for _ in range(count):
                target[0].insert(polygons.transformed(trans))
                target[1].insert(texts.transformed_icplx(trans))

    def cell_changes(name):
        if name in changes:
            return changes[name]
        result = empty()
        changed = False
        own = {side: own_shapes(side, name) for side in layouts}
        if not same_shapes(own["base"], own["eco"]):
            changed = True
            for side in layouts:
                result[side][0].insert(own[side])
                result[side][1].insert(db.Texts(own[side]))
        for side in layouts:
            for child, arrays in plan[name][side].items():
                shapes = flat_shapes(side, child)
                if shapes is None:
                    continue
                changed = True
                for array, count in arrays:
                    add(result[side], *shapes, array, count)
        for child in children[name]:
            child_changes = cell_changes(child)
            if child_changes is None:
                continue
            changed = True
            for side in layouts:
                for array, count in common_placements(name, child):
                    add(result[side], *child_changes[side], array, count)
        changes[name] = result if changed else None
        return changes[name]

    return cell_changes(top_name)


def difference(base, eco):
    base_counts = Counter(base.each())
    eco_counts = Counter(eco.each())
    return sum((base_counts - eco_counts).values()), sum((eco_counts - base_counts).values())


def clip(side, key, area):
    layout, top = layouts[side]
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    search = area if area.non_rectilinear().is_empty() else area.bbox()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, search, True)) & area


def compare_layer(key):
    start = time.time()
    changes = layer_changes(key)
    if changes is None:
        return key, (0, 0), (0, 0), False, time.time() - start
    (base_polygons, base_texts), (eco_polygons, eco_texts) = changes["base"], changes["eco"]
    texts = difference(base_texts, eco_texts)

    # Count the polygons that have no match in the other release. The common
    # ones cancel unless duplicates make the two counts of them differ, and
    # then every polygon is counted.
    base_polygons.merged_semantics = False
    eco_polygons.merged_semantics = False
    base_only = base_polygons.not_in(eco_polygons)
    eco_only = eco_polygons.not_in(base_polygons)
    if base_polygons.count() - base_only.count() == eco_polygons.count() - eco_only.count():
        polygons = (base_only.count(), eco_only.count())
    else:
        polygons = difference(base_polygons, eco_polygons)

    # Shapes common to both releases may still cover the unmatched ones, so
    # compare both releases in full within the area that those cover
    area = base_only ^ eco_only
    new_mask = not area.is_empty() and not (clip("base", key, area) ^ clip("eco", key, area)).is_empty()
    return key, polygons, texts, new_mask, time.time() - start


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the layers that an ECO release changes against its base release.")
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--eco", required=True, help="GDS of the ECO release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers-from", action="append", default=[],
                        help="KLayout layer properties or technology file that names the layers")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    start = time.time()

    # Read the layer names
    try:
        layer_files = [Path(path) for path in arguments.layers_from] or kit_layer_files()
        names = read_layer_names(layer_files)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        fail(f"layer names: {error}")
        return 1
    if not names:
        fail(f"no layer named in {', '.join(str(path) for path in layer_files)}")
        return 1
    print(f"mask list: {len(names)} layers named in {', '.join(path.name for path in layer_files)}", flush=True)

    # Read both releases
    for side, path in (("base", arguments.base), ("eco", arguments.eco)):
        read_start = time.time()
        try:
            layouts[side] = read_layout(path, arguments.top)
        except (OSError, RuntimeError, ValueError) as error:
            fail(f"{side} {path}: {str(error).splitlines()[0]}")
            continue
        layout, _ = layouts[side]
        print(f"mask list: {side} {path} read in {time.time() - read_start:.1f} s, "
              f"{layout.cells()} cells, dbu {layout.dbu:g} um", flush=True)
    if failures:
        return 1
    if layouts["base"][0].dbu != layouts["eco"][0].dbu:
        fail(f"database units differ, {layouts['base'][0].dbu:g} um in base and {layouts['eco'][0].dbu:g} um in ECO")
        return 1

    # Find the layers under each top cell
    present = {side: flat_counts(*layouts[side]) for side in layouts}
    keys = sorted(set(present["base"]) | set(present["eco"]))
    for key in keys:
        if key not in names:
            fail(f"layer {key[0]}/{key[1]} has no name in the kit")
        for side, other in (("base", "eco"), ("eco", "base")):
            if key in present[side] and key not in present[other]:
                print(f"mask list: layer {' '.join(names.get(key, ('unnamed',)))} {key[0]}/{key[1]} only in {side}",
                      flush=True)
    shapes = sum(present["base"].values()) + sum(present["eco"].values())
    print(f"mask list: {len(keys)} layers, {shapes} shapes after flattening both top cells", flush=True)

    # Compare the layers, the largest first
    global top_name
    plan_start = time.time()
    placement_plan()
    top_name = arguments.top
    order = sorted(keys, key=lambda key: -(present["base"].get(key, 0) + present["eco"].get(key, 0)))
    moved = sum(count for cell in plan.values() for group in ("base", "eco")
                for arrays in cell[group].values() for _, count in arrays)
    print(f"mask list: {moved} placements differ ({time.time() - plan_start:.1f} s)", flush=True)
    results = {}
    label = {key: names.get(key, ("unnamed", "-")) for key in keys}
    with multiprocessing.get_context("fork").Pool(min(WORKERS, len(order)) or 1) as pool:
        try:
            for key, polygons, texts, new_mask, seconds in pool.imap_unordered(compare_layer, order):
                results[key] = (polygons, texts, new_mask)
                state = "new mask" if new_mask else "same mask" if any(polygons) else "same"
                if any(polygons):
                    state += f", polygons {polygons[0]} only in base, {polygons[1]} only in ECO"
                if any(texts):
                    state += f", texts {texts[0]} only in base, {texts[1]} only in ECO"
                print(f"mask list: {' '.join(label[key])} {key[0]}/{key[1]} {state} ({seconds:.1f} s)", flush=True)
        except Exception as error:
            fail(f"comparison stopped: {type(error).__name__}: {error}")
            return 1

    # Write the list
    differing = [key for key in keys if results[key][2] or any(results[key][1])]
    rows = [("layer", "purpose", "gds", "kind", "polygons_base_only", "polygons_eco_only",
             "texts_base_only", "texts_eco_only", "mask")]
    for key in differing:
        polygons, texts, new_mask = results[key]
        name, purpose = label[key]
        rows.append((name, purpose, f"{key[0]}/{key[1]}", kind(name) if key in names else "base",
                     *map(str, polygons + texts), "new" if new_mask else "same"))
        if key in names and kind(name) == "base":
            fail(f"base layer {name} {purpose} {key[0]}/{key[1]} differs, "
                 f"{polygons[0] + texts[0]} shapes only in base, {polygons[1] + texts[1]} only in ECO")
    masks = sorted({label[key][0] for key in differing if results[key][2]})
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(out, "w") as stream:
        stream.write(f"# generated by scripts/mask_list.py from base {Path(arguments.base).name} "
                     f"(sha256 {sha256(arguments.base)}) and ECO {Path(arguments.eco).name} "
                     f"(sha256 {sha256(arguments.eco)}), top {arguments.top}\n")
        for row in rows:
            stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        stream.write(f"masks needed: {' '.join(masks) or 'none'}\n")
        stream.write(f"unchanged layers: {len(keys) - len(differing)}\n")
        rearranged = [f"{' '.join(label[key])} {key[0]}/{key[1]} "
                      f"({results[key][0][0]} only in base, {results[key][0][1]} only in ECO)"
                      for key in keys if key not in differing and any(results[key][0])]
        if rearranged:
            stream.write(f"same mask from other polygons: {', '.join(rearranged)}\n")
        for side, other in (("base", "eco"), ("eco", "base")):
            only = [f"{label[key][0]} {key[0]}/{key[1]}" for key in keys
                    if key in present[side] and key not in present[other]]
            if only:
                stream.write(f"layers only in {side}: {', '.join(only)}\n")
        stream.write(f"result: {'FAIL' if failures else 'pass'}\n")

    print(f"mask list: {len(differing)} of {len(keys)} layers differ, masks needed: {' '.join(masks) or 'none'}, "
          f"{time.time() - start:.1f} s, list in {out}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
