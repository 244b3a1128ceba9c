#!/usr/bin/env python3
# ============================================================================
# eco_image.py : picture of an ECO layout with the cells that it added
# ============================================================================

"""Draw the ECO layout from its instance dump (scripts/units_dump.tcl), the
cells that the start's dump lacks in red, enlarged so that they show at the
picture's scale, every other cell in grey and the memories outlined."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from units_image import read_dump

ADDED = 0xD62728
KEPT = 0xC8C8C8
MARK = 0.9  # um of margin around each added cell


def draw(die, instances, added, image, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    kept_layer, added_layer = layout.layer(1, 0), layout.layer(2, 0)
    outline, label = layout.layer(100, 0), layout.layer(103, 0)

    for inst in instances.values():
        box = db.DBox(*inst.box)
        if inst.kind == "BLOCK":
            top.shapes(outline).insert(box)
        elif inst.name in added:
            top.shapes(added_layer).insert(box.enlarged(MARK, MARK))
        else:
            top.shapes(kept_layer).insert(box)
    top.shapes(outline).insert(db.DBox(*die))
    x0, y0, x1, y1 = die
    note = f"{len(added)} cells added by the ECO (red, drawn {MARK} um larger); start cells grey; memories outlined."
    top.shapes(label).insert(db.DText(note, db.DTrans(db.DVector(x0, y0 - 3.5))))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", "1"),
                       ("apply-text-trans", "false"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour, width, dither in ((kept_layer, KEPT, 0, 0), (added_layer, ADDED, 0, 0),
                                         (outline, 0x000000, 2, 1), (label, 0x000000, 0, 0)):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="instance dump of the start layout")
    parser.add_argument("eco", help="instance dump of the ECO layout")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    _, start = read_dump(args.start)
    die, eco = read_dump(args.eco)
    added = {name for name, inst in eco.items() if name not in start and inst.kind != "BLOCK"}
    if not added:
        print("IMAGE FAIL the ECO layout has no cell that the start lacks")
        return 1
    draw(die, eco, added, args.image, args.width)
    print(f"IMAGE {len(added)} added cells drawn in {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
