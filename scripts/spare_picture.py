#!/usr/bin/env python3
"""Draw a level's spare cells, free and used, from its DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files giving the cells' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the cells' sizes
    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))

    # Read the die, the places and the nets of the spares' outputs
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = re.findall(r"- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", components)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    driven = set(re.findall(r"\( (spare_g\d+_\w+) (?:Y|H|L) \)", nets))
    print(f"spare picture: {len(places)} cells, {len(driven)} spare outputs on a net")

    # Draw the die, the macros and the spares
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(["die", "macro", "free", "used"])}
    for edge in (db.DBox(die[0], die[1], die[2], die[1] + 0.2), db.DBox(die[0], die[3] - 0.2, die[2], die[3]),
                 db.DBox(die[0], die[1], die[0] + 0.2, die[3]), db.DBox(die[2] - 0.2, die[1], die[2], die[3])):
        top.shapes(layers["die"]).insert(edge)
    counts = {"free": 0, "used": 0}
    for name, master, x, y in places:
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if width > 5 and height > 5:
            top.shapes(layers["macro"]).insert(box)
        elif name.startswith("spare_g") and not re.search(r"_tie(hi|lo)$", name):
            kind = "used" if name in driven else "free"
            counts[kind] += 1
            top.shapes(layers[kind]).insert(box.enlarged(0.3, 0.3))
    if not counts["free"] + counts["used"]:
        print("FAIL spare picture: no spare cell in the DEF")
        return 1

    # Render it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": ("#000000", "#000000", 0), "macro": ("#808080", "#d8d8d8", 0),
               "free": ("#2060c0", "#2060c0", 0), "used": ("#d02020", "#d02020", 0)}
    for kind, (frame, fill, pattern) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"spare picture: {counts['used']} used and {counts['free']} free spare gates drawn into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
