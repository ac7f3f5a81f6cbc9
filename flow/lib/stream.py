# GDS merge

import re
import sys

import klayout.db as db

allowed = re.compile(allow_empty) if allow_empty else None

# Read the DEF with the LEF views
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: {def_file} read, {len(top.called_cells())} cells placed")

# Empty the placed cells, so that each takes its layout from one GDS file
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# Fill the cells from the GDS files, the first file that holds a cell wins
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, merge)
    print(f"stream: {path} merged")

# Stop on a placed cell that no file filled, unless it may stay empty
# An empty macro is a black box, which the checks draw from its LEF pins.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    missing.sort()
    print(f"stream: cells without a layout: {' '.join(missing)}")
    sys.exit(1)

# Write the top cell and what it places, without a date, so that a rebuild
# gives the same file
keep = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"stream: {out_file} written, {len(keep)} cells")
