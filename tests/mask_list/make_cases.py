#!/usr/bin/env python3
"""Mask list cases."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from mask_list import kit_layer_files, read_layer_names  # noqa: E402

TOP = "chip"
LAYERS = ("ACTIVE", "GATE", "V0", "M1", "V1", "M2", "V2", "M3")


def layer_numbers(names):
    numbers = {}
    for key, (name, purpose) in sorted(names.items()):
        if purpose == "drawing":
            numbers.setdefault(name.upper(), key)
    return numbers


def unnamed_layer(names):
    return next((layer, 0) for layer in range(255, 0, -1) if (layer, 0) not in names)


class Chip:
    """A row of four inverters joined by M2 and M3 wires."""

    def __init__(self, numbers):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.layer = {name: self.layout.layer(*numbers[name]) for name in LAYERS}
        self.inverter = self.layout.create_cell("inv")
        shapes = self.inverter.shapes
        shapes(self.layer["ACTIVE"]).insert(db.Box(0, 40, 216, 230))
        for x in (54, 108, 162):
            shapes(self.layer["GATE"]).insert(db.Box(x - 8, 0, x + 8, 270))
        shapes(self.layer["V0"]).insert(db.Box(72, 126, 90, 144))
        shapes(self.layer["M1"]).insert(db.Box(63, 27, 99, 243))
        self.top = self.layout.create_cell(TOP)
        for column in range(4):
            self.place(column * 270)
        self.wire("M2", db.Box(63, 117, 873, 153))
        for x in (81, 351, 621, 891):
            self.wire("V1", db.Box(x - 9, 126, x + 9, 144))
        self.wire("M3", db.Box(333, 117, 369, 500))
        self.wire("V2", db.Box(342, 126, 360, 144))

    def place(self, x):
        self.top.insert(db.CellInstArray(self.inverter.cell_index(), db.Trans(x, 0)))

    def wire(self, layer, box):
        self.top.shapes(self.layer[layer]).insert(box)

    def write(self, path):
        self.layout.write(str(path))


def write_case(out, name, status, texts, change, options=""):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    Chip(numbers).write(folder / "base.gds")
    change(Chip(numbers), folder / "eco.gds")
    texts = [text.format(folder=folder) for text in texts]
    lines = [f"top {TOP}", f"status {status}", *(f"text {text}" for text in texts)]
    if options:
        lines.append(f"options {options.format(folder=folder)}")
    (folder / "expect").write_text("\n".join(lines) + "\n")
    written.append(folder)
    print(f"mask list cases: {name} written, expecting {status} with {'; '.join(texts)}", flush=True)


# Expected lines, with the layers named as the kit names them
def kit_name(name):
    return names[numbers[name]][0]


def changed(name, base_only, eco_only):
    layer, datatype = numbers[name]
    return f"{kit_name(name)} drawing {layer}/{datatype} new mask, polygons {base_only} only in base, {eco_only} only in ECO"


# Changes made in the ECO release
def metal_and_via(chip, path):
    chip.wire("M2", db.Box(603, 300, 1000, 336))
    chip.top.shapes(chip.layer["V1"]).clear()
    for x in (81, 351, 621):
        chip.wire("V1", db.Box(x - 9, 126, x + 9, 144))
    chip.wire("V1", db.Box(612, 309, 630, 327))
    chip.wire("M3", db.Box(603, 117, 639, 336))
    chip.write(path)


def cell_metal(chip, path):
    chip.inverter.shapes(chip.layer["M1"]).clear()
    chip.inverter.shapes(chip.layer["M1"]).insert(db.Box(63, 27, 99, 200))
    chip.write(path)


def split_wire(chip, path):
    chip.top.shapes(chip.layer["M2"]).clear()
    chip.wire("M2", db.Box(63, 117, 400, 153))
    chip.wire("M2", db.Box(400, 117, 873, 153))
    chip.write(path)


def added_gate(chip, path):
    chip.wire("GATE", db.Box(1100, 0, 1116, 270))
    chip.write(path)


def added_cell(chip, path):
    chip.place(1080)
    chip.write(path)


def unnamed(chip, path):
    chip.top.shapes(chip.layout.layer(*unnamed_layer(names))).insert(db.Box(0, 0, 100, 100))
    chip.write(path)


def renamed_top(chip, path):
    chip.top.name = TOP + "_eco"
    chip.write(path)


def finer_grid(chip, path):
    chip.layout.dbu = 0.0005
    chip.write(path)


def broken_layer_file(chip, path):
    chip.write(path)
    path.with_name("layers.lyp").write_text("<layer-properties>\n")


def unchanged(chip, path):
    chip.write(path)


def not_gds(chip, path):
    path.write_text("not a GDS file\n")


parser = argparse.ArgumentParser(description="Write small GDS pairs for the mask list.")
parser.add_argument("--out", required=True)
parser.add_argument("--layers-from", action="append", default=[])
arguments = parser.parse_args()

# Take the layer numbers from the kit by name
names = read_layer_names([Path(path) for path in arguments.layers_from] or kit_layer_files())
numbers = layer_numbers(names)
missing = [name for name in LAYERS if name not in numbers]
if missing:
    sys.exit(f"FAIL mask list cases: the kit names no drawing layer {' '.join(missing)}")

# Write each case with its expectation
out = Path(arguments.out)
written = []
metal_masks = " ".join(sorted(kit_name(name) for name in ("M2", "M3", "V1")))
write_case(out, "metal_and_via", "pass", [f"masks needed: {metal_masks}", changed("M2", 0, 1), changed("V1", 1, 1)],
           metal_and_via)
write_case(out, "cell_metal", "pass", [f"masks needed: {kit_name('M1')}", changed("M1", 4, 4)], cell_metal)
write_case(out, "split_wire", "pass", ["masks needed: none"], split_wire)
write_case(out, "unchanged", "pass", ["masks needed: none"], unchanged)
write_case(out, "added_gate", "fail", [f"base layer {kit_name('GATE')} drawing"], added_gate)
write_case(out, "added_cell", "fail", [f"base layer {kit_name('ACTIVE')} drawing", f"base layer {kit_name('V0')} drawing"],
           added_cell)
write_case(out, "unnamed_layer", "fail", ["has no name in the kit"], unnamed)
write_case(out, "missing_top", "fail", [f"has no cell {TOP}"], renamed_top)
write_case(out, "unreadable", "fail", ["eco {folder}/eco.gds: "], not_gds)
write_case(out, "finer_grid", "fail", ["database units differ"], finer_grid)
write_case(out, "broken_layer_file", "fail", ["layer names: "], broken_layer_file,
           "--layers-from {folder}/layers.lyp")
(out / "cases").write_text("".join(f"{folder.name}\n" for folder in written))
