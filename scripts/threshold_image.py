#!/usr/bin/env python3
# ============================================================================
# threshold_image.py : picture of a layout's cells by threshold voltage
# ============================================================================

"""Draw a layout from its instance dump (scripts/units_dump.tcl) with each
standard cell coloured by its threshold voltage and the memories outlined."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from units_image import read_dump

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COLOURS = {"R": 0x9ECAE1, "L": 0xE6550D, "SL": 0x7A0177}
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def draw(die, instances, image, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("thresholds")
    layers = {flavour: layout.layer(index + 1, 0) for index, flavour in enumerate(COLOURS)}
    outline, label = layout.layer(100, 0), layout.layer(103, 0)

    counts = {flavour: 0 for flavour in COLOURS}
    for inst in instances.values():
        box = db.DBox(*inst.box)
        if inst.kind == "BLOCK":
            top.shapes(outline).insert(box)
            continue
        match = FLAVOUR.search(inst.master)
        if not match:
            raise ValueError(f"{inst.name}: {inst.master} has no threshold suffix")
        counts[match[1]] += 1
        top.shapes(layers[match[1]]).insert(box)
    top.shapes(outline).insert(db.DBox(*die))

    x0, y0, x1, y1 = die
    total = sum(counts.values())
    note = ", ".join(f"{NAMES[flavour]} {count} ({100.0 * count / total:.1f}%)"
                     for flavour, count in counts.items() if count)
    top.shapes(label).insert(db.DText(f"cells by threshold: {note}; memories outlined",
                                      db.DTrans(db.DVector(x0, y0 - 3.5))))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", "1"),
                       ("apply-text-trans", "false"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    shown = [(layers[flavour], colour, 0, 0) for flavour, colour in COLOURS.items()]
    for layer, colour, width, dither in shown + [(outline, 0x000000, 2, 1), (label, 0x000000, 0, 0)]:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colour
        node.frame_color = colour
        node.width = width
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    box = db.DBox(x0 - 1.0, y0 - 6.0, x1 + 1.0, y1 + 1.0)
    height_px = int(round(width_px * box.height() / box.width()))
    view.save_image_with_options(image, width_px, height_px, 0, 0, 0, box, False)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="instance dump of the layout")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    die, instances = read_dump(args.dump)
    if die is None or not instances:
        print(f"IMAGE FAIL {args.dump} has no die or no instance")
        return 1
    counts = draw(die, instances, args.image, args.width)
    print("IMAGE " + ", ".join(f"{NAMES[flavour]} {count}" for flavour, count in counts.items())
          + f" drawn in {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
