#!/usr/bin/env python3
# ============================================================================
# spares_image.py : layout picture with the spare cells by kind
# ============================================================================

import argparse
import sys

import klayout.db as db

from check_spares import PLAN, SPARE_NAME, TIE, Failure, Plan, read_layout
from units_image import image_view, read_dump, show_layer

# Kinds in plan order, the tie cells last
COLOURS = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x2AB7CA, 0xF032E6, 0x8B5A00,
           0x808000, 0x000075, 0xFFD700]
TIE_COLOUR = 0x000000
OTHER = "other spare"
OTHER_COLOUR = 0x00FF00
CELL_COLOUR = 0xE3E3E3
MACRO_COLOUR = 0xB8B8B8

# The spares are a fraction of a micron wide and one row high, so each is
# drawn at least MARKER wide and GROW taller on both sides to stay visible
# at the picture's scale.
MARKER = 0.45
GROW   = 0.5
INSET_WIDTH = 36.0


class Cell:
    __slots__ = ("name", "master", "kind", "box")

    def __init__(self, name, master, kind, box):
        self.name, self.master, self.kind, self.box = name, master, kind, box


def read_cells(path):
    """Die and cells from a DEF file or a units dump (scripts/units_dump.tcl)."""
    if path.endswith(".def"):
        layout = read_layout(path)
        cells = []
        for name, (master, place) in layout.placed.items():
            box = layout.box(name)
            if box is None:
                raise Failure(f"{path}: {name} is not placed")
            kind = "BLOCK" if layout.macros[master].kind.startswith("BLOCK") else "CORE"
            cells.append(Cell(name, master, kind, box))
        return layout.die, cells
    die, instances = read_dump(path)
    if die is None:
        raise Failure(f"{path}: no die line")
    return die, [Cell(inst.name, inst.master, inst.kind, inst.box) for inst in instances.values()]


def kind_of(cell, kinds):
    match = SPARE_NAME.fullmatch(cell.name)
    if match and match[2] in kinds:
        return match[2]
    return OTHER if cell.name.startswith("spare_") else None


def draw(die, cells, plan, image, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")

    masters = {name: master for name, master, _, _ in plan.kinds}
    planned_kinds = set(masters) | {TIE}
    kinds = plan.kind_names() + [TIE, OTHER]
    colours = dict(zip(plan.kind_names(), COLOURS))
    colours[TIE] = TIE_COLOUR
    colours[OTHER] = OTHER_COLOUR
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
    standard = layout.layer(50, 0)
    macro_fill = layout.layer(51, 0)
    outline = layout.layer(100, 0)
    label = layout.layer(103, 0)

    # Cells
    counts = {kind: 0 for kind in kinds}
    spares = []
    for cell in cells:
        box = db.DBox(*cell.box)
        if cell.kind == "BLOCK":
            top.shapes(macro_fill).insert(box)
            top.shapes(outline).insert(box)
            continue
        kind = kind_of(cell, planned_kinds)
        if kind is None:
            top.shapes(standard).insert(box)
        else:
            counts[kind] += 1
            spares.append((cell.name, kind, box))
    for _, kind, box in spares:
        widen = max(0.0, (MARKER - box.width()) / 2)
        top.shapes(layers[kind]).insert(box.enlarged(widen, GROW))
    top.shapes(outline).insert(db.DBox(*die))

    # Memory labels
    for cell in sorted(cells, key=lambda item: item.name):
        if cell.kind != "BLOCK":
            continue
        x0, y0, x1, y1 = cell.box
        words = cell.name.split(".")[-1].replace("u_", "").split("_")
        text = db.DText("\n".join(words + [cell.master.split("_")[-1]]),
                        db.DTrans(db.DVector((x0 + x1) / 2, (y0 + y1) / 2)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(text)

    # Legend east of the die
    x0, y0, x1, y1 = die
    shown = [kind for kind in kinds if counts[kind] or kind in masters or kind == TIE]
    legend_x = x1 + 4.0
    row = min(6.0, (y1 - y0) / len(shown))
    for index, kind in enumerate(shown):
        top_y = y1 - index * row
        swatch = db.DBox(legend_x, top_y - 0.7 * row, legend_x + 5.0, top_y)
        top.shapes(layers[kind]).insert(swatch)
        top.shapes(outline).insert(swatch)
        master = masters.get(kind, plan.settings["tie_master"] if kind == TIE else "")
        text = db.DText(f"{kind} {master} {counts[kind]}".replace("  ", " "),
                        db.DTrans(db.DVector(legend_x + 6.5, top_y - 0.35 * row)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(text)

    # The first group at true size, enlarged below the legend
    planned = sorted(name for name, kind, _ in spares if kind != OTHER)
    if planned:
        prefix = f"spare_g{SPARE_NAME.fullmatch(planned[0])[1]}_"
        window = db.DBox()
        for name, kind, box in spares:
            if name.startswith(prefix) and kind != OTHER:
                window += box
        window = window.enlarged(0.6, 0.6)
        scale = min(INSET_WIDTH / window.width(), 4 * row / window.height())
        place = db.DCplxTrans(scale, 0, False, legend_x - window.left * scale,
                              y1 - len(shown) * row - 6.0 - window.top * scale)
        for cell in cells:
            box = db.DBox(*cell.box)
            if cell.kind != "BLOCK" and box.overlaps(window):
                box = (box & window).transformed(place)
                kind = kind_of(cell, planned_kinds)
                top.shapes(standard if kind is None else layers[kind]).insert(box)
        top.shapes(outline).insert(window.transformed(place))
        top.shapes(outline).insert(window)
        caption = db.DText(f"{prefix.rstrip('_')} at true size, {scale:.0f}x",
                           db.DTrans(db.DVector(legend_x, window.transformed(place).bottom - 2.5)))
        top.shapes(label).insert(caption)

    total = sum(counts.values())
    note = (f"{total} spare cells by kind, drawn {2 * GROW:g} um taller than they are and at least {MARKER:g} um wide. "
            "Memories grey, other cells faint.")
    top.shapes(label).insert(db.DText(note, db.DTrans(db.DVector(x0, y0 - 3.5))))

    view = image_view(layout)

    def show(layer, colour, width=0, dither=0):
        show_layer(view, layout, layer, colour, width, dither)

    # The last layer of the list is drawn on top. Dither pattern 1 leaves a
    # shape unfilled.
    # Narrow kinds go on top, so that a wide neighbour does not hide them.
    widths = {}
    for _, kind, box in spares:
        widths[kind] = max(widths.get(kind, 0.0), box.width())
    show(standard, CELL_COLOUR)
    show(macro_fill, MACRO_COLOUR)
    for kind in sorted(kinds, key=lambda kind: -widths.get(kind, 0.0)):
        show(layers[kind], colours[kind])
    show(outline, 0x000000, width=1, dither=1)
    show(label, 0x000000)

    box = db.DBox(x0 - 1.0, y0 - 6.0, legend_x + 40.0, y1 + 1.0)
    height_px = int(round(width_px * box.height() / box.width()))
    view.save_image_with_options(image, width_px, height_px, 0, 0, 0, box, False)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF file or units dump")
    parser.add_argument("--image", required=True)
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    try:
        plan = Plan(arguments.plan)
        die, cells = read_cells(arguments.layout)
    except (Failure, OSError, ValueError) as error:
        print(f"IMAGE FAIL {error}")
        return 1
    counts = draw(die, cells, plan, arguments.image, arguments.width)
    drawn = ", ".join(f"{kind} {count}" for kind, count in counts.items() if count)
    print(f"IMAGE spares {drawn or 'none'} drawn in {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
