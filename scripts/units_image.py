#!/usr/bin/env python3
# ============================================================================
# units_image.py : placement picture and region table by unit
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------


def image_view(layout):
    """A view of the whole layout on white, with no grid and plain text, and
    no layer shown yet."""
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-color", "#000000"), ("text-font", "0"), ("default-font-size", "1"),
                       ("apply-text-trans", "false"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    return view


def show_layer(view, layout, layer, colour, width=0, dither=0):
    """Draws a layer on top of those shown so far."""
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

# Listed in data-flow order, which also settles ties between units.
UNITS = [
    ("u_input",                    "input",           0x17BECF),
    ("u_datapath.u_deskew0",       "deskew0",         0x1F4FBF),
    ("u_datapath.u_deskew1",       "deskew1",         0x7FA8F0),
    ("u_datapath.u_equalizer0",    "equalizer0",      0xD62728),
    ("u_datapath.u_equalizer1",    "equalizer1",      0xFF9A90),
    ("u_datapath.u_coefficients0", "coefficients0",   0x8C4B2B),
    ("u_datapath.u_coefficients1", "coefficients1",   0xD2A27C),
    ("u_datapath.u_timing_loop0",  "timing_loop0",    0x6A3D9A),
    ("u_datapath.u_timing_loop1",  "timing_loop1",    0xBBA0DC),
    ("u_datapath.u_expected0",     "expected0",       0x1E7A1E),
    ("u_datapath.u_expected1",     "expected1",       0x98DF8A),
    ("u_datapath.u_branch_metric", "branch_metric",   0xBCBD22),
    ("u_datapath.u_acs",           "acs",             0xFF7F0E),
    ("u_datapath.u_exchange",      "exchange",        0xE377C2),
    ("u_traceback",                "traceback",       0xFFD700),
    ("u_survivor_memory",          "survivor_memory", 0x9E5A00),
    ("u_sample_delay",             "sample_delay",    0x006D6F),
    ("u_delay_memory",             "delay_memory",    0x5FD3C8),
    ("u_zone_apply",               "zone_apply",      0xFF00FF),
    ("u_zone",                     "zone",            0x202020),
    ("u_zone_memory",              "zone_memory",     0x8080C0),
    ("u_ahb",                      "ahb",             0xFF1493),
]
PREFIXES = {prefix: index for index, (prefix, _, _) in enumerate(UNITS)}

CLOCK_TREE = "clock tree"
REPAIR     = "repair buffers"
UNASSIGNED = "unassigned"
GREYS = {CLOCK_TREE: 0x707070, REPAIR: 0xC0C0C0, UNASSIGNED: 0x00FF00}

REPAIR_NAMES = ("hold", "rebuffer", "split", "input", "output", "load_slew")

# ----------------------------------------------------------------------------
# Dump reader
# ----------------------------------------------------------------------------


class Instance:
    __slots__ = ("name", "master", "kind", "box", "unit", "how", "loads", "drivers")

    def __init__(self, name, master, kind, box):
        self.name = name
        self.master = master
        self.kind = kind
        self.box = box
        self.unit = None
        self.how = None
        self.loads = []
        self.drivers = []

    @property
    def area(self):
        x0, y0, x1, y1 = self.box
        return (x1 - x0) * (y1 - y0)


def read_dump(path):
    die = None
    instances = {}
    nets = []
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "inst":
                name, master, kind = fields[1:4]
                box = tuple(float(value) for value in fields[4:8])
                instances[name] = Instance(name, master, kind, box)
            elif fields[0] == "net":
                nets.append((fields[2].split(), fields[3].split()))
    for drivers, loads in nets:
        driving = [instances[name] for name in drivers if name in instances]
        loaded = [instances[name] for name in loads if name in instances]
        for driver in driving:
            driver.loads.extend(loaded)
        for load in loaded:
            load.drivers.extend(driving)
    return die, instances


# ----------------------------------------------------------------------------
# Unit of each instance
# ----------------------------------------------------------------------------


def unit_by_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_datapath" and len(parts) > 2:
        return PREFIXES.get(parts[0] + "." + parts[1])
    return PREFIXES.get(parts[0])


def shares_of(start, neighbours, known, shares):
    stack = [(start, False)]
    while stack:
        inst, expanded = stack.pop()
        if not expanded:
            if inst.name in shares:
                continue
            shares[inst.name] = None
            stack.append((inst, True))
            for other in neighbours(inst):
                if other.name not in shares and known(other) is None:
                    stack.append((other, False))
            continue
        total = {}
        counted = 0
        for other in neighbours(inst):
            unit = known(other)
            if unit is not None:
                part = {unit: 1.0}
            else:
                part = shares.get(other.name)
            if not part:
                continue
            counted += 1
            for key, value in part.items():
                total[key] = total.get(key, 0.0) + value
        shares[inst.name] = {key: value / counted for key, value in total.items()} if counted else {}
    return shares[start.name]


def strongest(part):
    if not part:
        return None
    best = max(part.values())
    return min(unit for unit, value in part.items() if value >= best - 1e-9)


# A cell without a unit in its name takes the unit that gets the largest
# share of its loads. Every load pin counts equally, and an unnamed load
# passes its own shares on. Cells that reach no named cell this way take
# the shares of their drivers instead.
def assign_units(instances):
    for inst in instances.values():
        unit = unit_by_name(inst.name)
        if unit is not None:
            inst.unit, inst.how = unit, "name"
        elif inst.name.startswith("clkbuf"):
            inst.how = CLOCK_TREE
        elif inst.name.startswith(REPAIR_NAMES):
            inst.how = REPAIR

    # Shares pass through unnamed logic and buffers and stop at the first
    # cell whose unit its name gives.
    def stop(inst):
        return inst.unit if inst.how == "name" else None

    forward = {}
    backward = {}
    for inst in instances.values():
        if inst.how is not None:
            continue
        unit = strongest(shares_of(inst, lambda cell: cell.loads, stop, forward))
        if unit is not None:
            inst.unit, inst.how = unit, "loads"
            continue
        unit = strongest(shares_of(inst, lambda cell: cell.drivers, stop, backward))
        if unit is not None:
            inst.unit, inst.how = unit, "drivers"
        else:
            inst.how = UNASSIGNED


def class_of(inst):
    if inst.unit is not None and inst.how in ("name", "loads", "drivers"):
        return UNITS[inst.unit][1]
    return inst.how


# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------


def weighted_quantile(pairs, fraction):
    pairs = sorted(pairs)
    total = sum(weight for _, weight in pairs)
    running = 0.0
    for value, weight in pairs:
        running += weight
        if running >= fraction * total:
            return value
    return pairs[-1][0]


def region_table(die, instances, out):
    width, height = die[2] - die[0], die[3] - die[1]
    thirds = ("west", "centre", "east")
    halves = ("south", "north")
    classes = [name for _, name, _ in UNITS] + [CLOCK_TREE, REPAIR, UNASSIGNED]
    members = {name: [] for name in classes}
    for inst in instances.values():
        if inst.kind != "BLOCK":
            members[class_of(inst)].append(inst)

    counts = {}
    for inst in instances.values():
        if inst.kind != "BLOCK":
            counts[inst.how] = counts.get(inst.how, 0) + 1
    total = sum(counts.values())
    print("# cells %d by %s" % (total, ", ".join(
        "%s %d (%.1f%%)" % (key, value, 100.0 * value / total) for key, value in counts.items())), file=out)

    print("\t".join(["unit", "cells", "named", "area_um2", "centroid_x", "centroid_y",
                     "box80_x0", "box80_y0", "box80_x1", "box80_y1",
                     "third", "third_share", "half", "half_share", "slvt", "slvt_share"]), file=out)
    for name in classes:
        cells = members[name]
        if not cells:
            continue
        area = sum(inst.area for inst in cells)
        centres = [((inst.box[0] + inst.box[2]) / 2, (inst.box[1] + inst.box[3]) / 2, inst.area)
                   for inst in cells]
        cx = sum(x * a for x, _, a in centres) / area
        cy = sum(y * a for _, y, a in centres) / area
        xs = [(x, a) for x, _, a in centres]
        ys = [(y, a) for _, y, a in centres]
        box = [weighted_quantile(xs, 0.1), weighted_quantile(ys, 0.1),
               weighted_quantile(xs, 0.9), weighted_quantile(ys, 0.9)]
        by_third = [0.0, 0.0, 0.0]
        by_half = [0.0, 0.0]
        for x, y, a in centres:
            by_third[min(2, int(3 * (x - die[0]) / width))] += a
            by_half[min(1, int(2 * (y - die[1]) / height))] += a
        third = max(range(3), key=lambda index: by_third[index])
        half = max(range(2), key=lambda index: by_half[index])
        named = sum(1 for inst in cells if inst.how == "name")
        slvt = sum(1 for inst in cells if inst.master.endswith("_ASAP7_75t_SL"))
        print("\t".join([name, str(len(cells)), str(named), "%.1f" % area, "%.1f" % cx, "%.1f" % cy]
                        + ["%.1f" % value for value in box]
                        + [thirds[third], "%.0f" % (100 * by_third[third] / area),
                           halves[half], "%.0f" % (100 * by_half[half] / area),
                           str(slvt), "%.1f" % (100.0 * slvt / len(cells))]), file=out)

    print("\t".join(["memory", "master", "x0", "y0", "x1", "y1"]), file=out)
    for inst in sorted(instances.values(), key=lambda cell: cell.name):
        if inst.kind == "BLOCK":
            print("\t".join([inst.name, inst.master] + ["%.1f" % value for value in inst.box]), file=out)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def draw(die, instances, image, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")

    classes = [(name, colour) for _, name, colour in UNITS] + list(GREYS.items())
    layers = {}
    for number, (name, colour) in enumerate(classes, start=1):
        layers[name] = (layout.layer(number, 0), colour)
    outline = layout.layer(100, 0)
    macro_fill = layout.layer(101, 0)
    guide = layout.layer(102, 0)
    label = layout.layer(103, 0)

    for inst in instances.values():
        if inst.kind == "BLOCK":
            top.shapes(macro_fill).insert(db.DBox(*inst.box))
            top.shapes(outline).insert(db.DBox(*inst.box))
        else:
            top.shapes(layers[class_of(inst)][0]).insert(db.DBox(*inst.box))
    top.shapes(outline).insert(db.DBox(*die))

    # Thirds and halves of the die
    x0, y0, x1, y1 = die
    for step in (1, 2):
        x = x0 + step * (x1 - x0) / 3
        top.shapes(guide).insert(db.DPath([db.DPoint(x, y0), db.DPoint(x, y1)], 0.15))
    y = (y0 + y1) / 2
    top.shapes(guide).insert(db.DPath([db.DPoint(x0, y), db.DPoint(x1, y)], 0.15))

    # Memory labels
    for inst in sorted(instances.values(), key=lambda cell: cell.name):
        if inst.kind != "BLOCK":
            continue
        bx0, by0, bx1, by1 = inst.box
        words = inst.name.split(".")[-1].replace("u_", "").split("_")
        size = inst.master.split("_")[-1]
        text = db.DText("\n".join(words + [size]), db.DTrans(db.DVector((bx0 + bx1) / 2, (by0 + by1) / 2)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(text)

    # Legend east of the die
    counts = {}
    for inst in instances.values():
        if inst.kind != "BLOCK":
            counts[class_of(inst)] = counts.get(class_of(inst), 0) + 1
    shown = [(name, colour) for name, colour in classes if counts.get(name)]
    legend_x = x1 + 4.0
    row = (y1 - y0) / len(shown)
    for index, (name, _) in enumerate(shown):
        top_y = y1 - index * row
        swatch = db.DBox(legend_x, top_y - 0.7 * row, legend_x + 5.0, top_y)
        top.shapes(layers[name][0]).insert(swatch)
        top.shapes(outline).insert(swatch)
        text = db.DText("%s %d" % (name, counts[name]), db.DTrans(db.DVector(legend_x + 6.5, top_y - 0.35 * row)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label).insert(text)
    note = "Cells by unit with their counts. Memories outlined, thin lines at the thirds and the half of the die."
    top.shapes(label).insert(db.DText(note, db.DTrans(db.DVector(x0, y0 - 3.5))))

    view = image_view(layout)

    def show(layer, colour, width=0, dither=0):
        show_layer(view, layout, layer, colour, width, dither)

    # The last layer of the list is drawn on top. Dither pattern 1 leaves a
    # shape unfilled.
    show(macro_fill, 0xF2F2F2)
    for name, (layer, colour) in layers.items():
        show(layer, colour)
    show(guide, 0x404040)
    show(outline, 0x000000, width=2, dither=1)
    show(label, 0x000000)

    right = legend_x + 40.0
    box = db.DBox(x0 - 1.0, y0 - 6.0, right, y1 + 1.0)
    height_px = int(round(width_px * box.height() / box.width()))
    view.save_image_with_options(image, width_px, height_px, 0, 0, 0, box, False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--image")
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--table")
    arguments = parser.parse_args()

    die, instances = read_dump(arguments.dump)
    assign_units(instances)
    if arguments.table:
        with open(arguments.table, "w") as out:
            region_table(die, instances, out)
    else:
        region_table(die, instances, sys.stdout)
    if arguments.image:
        draw(die, instances, arguments.image, arguments.width)


if __name__ == "__main__":
    main()
