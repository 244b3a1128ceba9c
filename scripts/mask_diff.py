#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : metal-only revision GDS against its base, by mask
# ============================================================================

import argparse
import collections
import concurrent.futures
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import traceback

import klayout.db as db

PLATFORM   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
PURPOSES   = {"drawing", "pin", "label", "net", "blockage"}
SHOWN      = 6


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map and process stack
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self, level, purpose):
        self.level = level
        self.purpose = purpose

    def name(self):
        return f"{self.level} {self.purpose}".strip()


class Stack:
    def __init__(self, platform, lowest):
        self.layers = {}
        order = []

        # Names from the KLayout layer properties
        properties = os.path.join(platform, "KLayout", "asap7.lyp")
        with open(properties) as handle:
            text = handle.read()
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
            words = match[3].split()
            purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
            level = " ".join(words[:-1] if purpose else words)
            self.layers[(int(match[1]), int(match[2]))] = Layer(level, purpose)
            order.append(level)
        if not self.layers:
            raise CheckError(f"no layer names in {properties}")

        # Layers that only the technology's LEF/DEF map names (die area, V0 label)
        technology = os.path.join(platform, "KLayout", "asap7.lyt")
        with open(technology) as handle:
            text = handle.read()
        for match in re.finditer(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", text):
            key = (int(match[2]), int(match[3]))
            if key not in self.layers:
                level, _, purpose = match[1].partition(".")
                self.layers[key] = Layer(level, purpose.lower())
                order.append(level)

        # Cut and routing layers from the tech LEF, bottom up
        lefs = glob.glob(os.path.join(platform, "lef", "*_tech_*.lef"))
        if len(lefs) != 1:
            raise CheckError(f"{len(lefs)} tech LEF files in {platform}/lef, one expected")
        stack = []
        name = None
        with open(lefs[0]) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "LAYER":
                    name = words[1]
                elif name and words[:1] == ["TYPE"] and words[1] in ("CUT", "ROUTING"):
                    stack.append(name)
                    name = None
                elif words[:1] == ["END"]:
                    name = None
        if "M1" not in stack:
            raise CheckError(f"no M1 among the routing layers of {lefs[0]}")

        # Every layer outside the LEF stack is a base layer and sits below it
        # in the order of the layer properties, so implant and marker layers
        # that the properties list after V9 never count as metal.
        base = list(dict.fromkeys(level for level in order if level not in stack))
        self.order = base + stack
        self.rank = {level: number for number, level in enumerate(self.order)}
        self.stack = stack
        if lowest not in stack:
            raise CheckError(f"lowest changeable layer {lowest} is none of {', '.join(stack)}")
        self.lowest = lowest

    def layer(self, key):
        return self.layers.get(key, Layer(f"{key[0]}/{key[1]}", "unknown"))

    def known(self, key):
        return key in self.layers

    def changeable(self, key):
        return self.known(key) and self.changeable_level(self.layer(key).level)

    def changeable_level(self, level):
        return self.rank.get(level, -1) >= self.rank[self.lowest]

    def sort_key(self, key):
        return (self.rank.get(self.layer(key).level, -1), key)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Shapes are keyed by geometry alone. Net names in the properties never reach
# a mask, and a renamed net must not show as a changed wire.
def shape_key(shape):
    if shape.is_box():
        return "b" + str(shape.box)
    if shape.is_path():
        return "p" + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "g" + str(shape.polygon)
    if shape.is_text():
        return "t" + str(shape.text)
    if shape.is_edge():
        return "e" + str(shape.edge)
    if shape.is_edge_pair():
        return "d" + str(shape.edge_pair)
    if shape.is_point():
        return "x" + str(shape.point)
    raise CheckError(f"shape of an unknown kind: {shape}")


# Placements of an instance, arrays expanded so that an array element can
# never stand in for a moved single instance
def placements(instance):
    if instance.is_complex():
        base = instance.cplx_trans
        single = ("c", str(base))
    else:
        base = instance.trans
        single = ("s", base.rot, base.disp.x, base.disp.y)
    if not instance.is_regular_array():
        return [single]
    keys = []
    for first in range(instance.na):
        for second in range(instance.nb):
            offset = instance.a * first + instance.b * second
            if instance.is_complex():
                keys.append(("c", str(db.ICplxTrans(offset) * base)))
            else:
                moved = db.Trans(offset) * base
                keys.append(("s", moved.rot, moved.disp.x, moved.disp.y))
    return keys


def digest(items):
    return hashlib.sha1(repr(items).encode()).digest()


class Side:
    def __init__(self, label, path, top_name=None):
        self.label = label
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{label} GDS {path}: unreadable ({str(error).splitlines()[0]})")

        tops = self.layout.top_cells()
        names = sorted(cell.name for cell in tops)
        if top_name is None and len(tops) != 1:
            raise CheckError(f"{label} GDS {path}: {len(tops)} top cells ({', '.join(names[:SHOWN])}), one expected")
        if top_name is not None and not self.layout.has_cell(top_name):
            raise CheckError(f"{label} GDS {path}: no cell {top_name} ({', '.join(names[:SHOWN])} at the top)")
        if top_name is not None and names != [top_name]:
            raise CheckError(f"{label} GDS {path}: top cells {', '.join(names[:SHOWN])}, only {top_name} expected")
        self.top = tops[0]
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[index] = (info.layer, info.datatype)

        self.cells()
        self.top_content()

    # Content of every cell below the top, per layer: a digest of its own
    # shapes and its placed children, and its shape count, children included.
    # Names stay out of the digest, so a renamed cell of the same content
    # matches and a changed one under its old name does not.
    def cells(self):
        self.content = {}
        self.full = {}
        self.names = {}
        self.by_digest = {}
        top_index = self.top.cell_index()
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index == top_index:
                continue
            cell = self.layout.cell(cell_index)
            own = collections.defaultdict(list)
            for index, key in self.keys.items():
                own[key] = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            children = collections.defaultdict(list)
            counts = collections.Counter({key: len(shapes) for key, shapes in own.items()})
            for instance in cell.each_inst():
                places = placements(instance)
                for key, (child_digest, count) in self.content[instance.cell_index].items():
                    children[key] += [(child_digest, place) for place in places]
                    counts[key] += count * len(places)
            content = {}
            for key in sorted(set(own) | set(children)):
                if own[key] or children[key]:
                    content[key] = (digest((own[key], sorted(children[key]))), counts[key])
            self.content[cell_index] = content
            self.full[cell_index] = digest(sorted((key, value[0]) for key, value in content.items()))
            self.names.setdefault(self.full[cell_index], cell.name)
            self.by_digest[self.full[cell_index]] = content

    def top_content(self):
        self.shapes = {}
        for index, key in self.keys.items():
            shapes = collections.Counter(shape_key(shape) for shape in self.top.shapes(index).each())
            if shapes:
                self.shapes[key] = shapes

        self.instances = collections.Counter()
        self.named = {}
        full = self.full
        for instance in self.top.each_inst():
            cell_digest = full[instance.cell_index]
            for place in placements(instance):
                self.instances[(cell_digest, place)] += 1
                self.named[(cell_digest, place)] = instance.property(1)

    def layer_keys(self):
        found = set(self.shapes)
        for content in self.content.values():
            found |= set(content)
        return found

    def summary(self):
        count = sum(self.instances.values())
        shapes = sum(sum(counter.values()) for counter in self.shapes.values())
        return (f"{self.label:7} {self.path}: top {self.top.name}, {count:,} placements of "
                f"{len(self.content)} cells, {shapes:,} own shapes, {len(self.keys)} layers")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def place_text(place):
    if place[0] == "c":
        return place[1]
    return f"{db.Trans(place[1], False, place[2], place[3])}"


def compare(stack, start, changed):
    problems = []
    if start.layout.dbu != changed.layout.dbu:
        raise CheckError(f"database units differ: {start.layout.dbu} and {changed.layout.dbu} um")
    for side in (start, changed):
        unknown = sorted(key for key in side.layer_keys() if not stack.known(key))
        if unknown:
            problems.append(f"{side.label} GDS holds layers outside the layer map: "
                            + ", ".join(f"{key[0]}/{key[1]}" for key in unknown))

    removed = collections.Counter()
    added = collections.Counter()

    # Own shapes of the top
    for key in set(start.shapes) | set(changed.shapes):
        before = start.shapes.get(key, collections.Counter())
        after = changed.shapes.get(key, collections.Counter())
        removed[key] += sum((before - after).values())
        added[key] += sum((after - before).values())

    # Placements that match in content and transformation drop out whole,
    # and the rest are compared layer by layer.
    gone = start.instances - changed.instances
    new = changed.instances - start.instances
    per_layer = []
    for side, placed in ((start, gone), (changed, new)):
        layers = collections.Counter()
        for (cell_digest, place), number in placed.items():
            for key, (layer_digest, count) in side.by_digest[cell_digest].items():
                layers[(key, layer_digest, count, place)] += number
        per_layer.append(layers)
    for (key, _, count, _), number in (per_layer[0] - per_layer[1]).items():
        removed[key] += count * number
    for (key, _, count, _), number in (per_layer[1] - per_layer[0]).items():
        added[key] += count * number

    # Cell definitions of one name and other content
    edited = []
    start_cells = {start.layout.cell(index).name: index for index in start.content}
    changed_cells = {changed.layout.cell(index).name: index for index in changed.content}
    for name in sorted(start_cells.keys() & changed_cells.keys()):
        before = start.content[start_cells[name]]
        after = changed.content[changed_cells[name]]
        layers = sorted({key for key in before.keys() | after.keys() if before.get(key) != after.get(key)},
                        key=stack.sort_key)
        if layers:
            edited.append((name, layers))
    only = (sorted(start_cells.keys() - changed_cells.keys()), sorted(changed_cells.keys() - start_cells.keys()))

    moves = []
    for side, placed, word in ((start, gone, "start"), (changed, new, "change")):
        for (cell_digest, place), number in sorted(placed.items(), key=lambda item: str(item[0][1])):
            name = side.named.get((cell_digest, place))
            moves.append(f"{word:6} {side.names[cell_digest]} {place_text(place)}"
                         + (f" ({name})" if name else "") + (f" x{number}" if number > 1 else ""))

    differing = sorted({key for key in removed.keys() | added.keys() if removed[key] or added[key]},
                       key=stack.sort_key)
    return {"problems": problems, "removed": removed, "added": added, "layers": differing,
            "gone": sum(gone.values()), "new": sum(new.values()), "moves": moves,
            "edited": edited, "only": only}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def levels(stack, keys):
    return list(dict.fromkeys(stack.layer(key).level for key in keys))


def report(stack, start, changed, result, elapsed):
    print(f"MASKS {start.summary()}")
    print(f"MASKS {changed.summary()}")
    print(f"MASKS placements: {result['gone']:,} only in the start, {result['new']:,} only in the change")
    for line in result["moves"][:SHOWN]:
        print(f"MASKS   {line}")
    if len(result["moves"]) > SHOWN:
        print(f"MASKS   ... {len(result['moves']) - SHOWN} more")
    for name, layers in result["edited"]:
        print(f"MASKS cell {name} defined differently on " + ", ".join(stack.layer(key).name() for key in layers))
    for word, names in zip(("start", "change"), result["only"]):
        if names:
            print(f"MASKS cells only in the {word}: " + ", ".join(names[:SHOWN])
                  + (f" ... {len(names) - SHOWN} more" if len(names) > SHOWN else ""))
    for problem in result["problems"]:
        print(f"MASKS error: {problem}")

    present = start.layer_keys() | changed.layer_keys()
    drawn = levels(stack, sorted(present, key=stack.sort_key))
    print("MASKS fixed layers: " + ", ".join(level for level in drawn if not stack.changeable_level(level)))
    print("MASKS changeable layers: " + ", ".join(level for level in drawn if stack.changeable_level(level)))
    print(f"MASKS layers differing, lowest changeable layer {stack.lowest}:")
    print(f"MASKS   {'Layer':18} {'GDS':>7} {'Removed':>9} {'Added':>9}  Mask")
    for key in result["layers"]:
        kind = "metal" if stack.changeable(key) else "BASE"
        print(f"MASKS   {stack.layer(key).name():18} {key[0]:>3}/{key[1]:<3} {result['removed'][key]:>9,} "
              f"{result['added'][key]:>9,}  {kind}")
    if not result["layers"]:
        print("MASKS   none")
    print(f"MASKS compared in {elapsed:.1f} s")

    base = [key for key in result["layers"] if not stack.changeable(key)]
    if base or result["problems"]:
        named = ", ".join(levels(stack, base)) if base else "no base layer"
        count = len(result["problems"])
        extra = f" ({count} error{'s' if count > 1 else ''})" if count else ""
        print(f"MASKS FAIL: {named}{extra}")
        return False
    named = ", ".join(levels(stack, result["layers"])) or "no layer differs"
    print(f"MASKS PASS: {named}")
    return True


def check(arguments):
    began = time.monotonic()
    for label, path in (("start", arguments.start), ("changed", arguments.changed)):
        if not os.path.isfile(path):
            raise CheckError(f"{label} GDS {path}: no such file")
    stack = Stack(arguments.platform, arguments.lowest)
    start = Side("start", arguments.start, arguments.top)
    changed = Side("changed", arguments.changed, arguments.top or start.top.name)
    result = compare(stack, start, changed)
    return report(stack, start, changed, result, time.monotonic() - began)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


def site_width(platform, dbu):
    for path in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*_R_*.lef"))):
        with open(path) as handle:
            match = re.search(r"SITE\s+asap7sc7p5t\b.*?SIZE\s+([\d.]+)\s+BY", handle.read(), re.S)
        if match:
            return round(float(match[1]) / dbu)
    raise CheckError(f"no asap7sc7p5t site in the cell LEFs of {platform}")


def cell_levels(stack, layout, cell):
    found = []
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            found.append((info.layer, info.datatype))
    return set(levels(stack, sorted(found, key=stack.sort_key)))


def self_test(arguments):
    work = os.path.realpath(arguments.work) if arguments.work else tempfile.mkdtemp(prefix="mask_diff.")
    if os.path.commonpath([work, REPOSITORY]) == REPOSITORY:
        raise CheckError(f"work folder {work} is inside the repository, copies must go elsewhere")
    os.makedirs(work, exist_ok=True)
    stack = Stack(arguments.platform, arguments.lowest)

    layout = db.Layout()
    layout.read(arguments.changed)
    top = layout.top_cell()
    site = site_width(arguments.platform, layout.dbu)
    print(f"SELFTEST copies of {arguments.changed} in {work}, placement site {site} dbu", flush=True)

    def path(case):
        return os.path.join(work, f"{case}.gds")

    # Instances to move: a logic cell and a via from M1 to M2
    logic = via = None
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if (logic is None and "_ASAP7_75t_" in cell.name and not cell.name.startswith(("FILLER", "TAP", "DECAP"))
                and "Active" in cell_levels(stack, layout, cell)):
            logic = instance
        if via is None and cell_levels(stack, layout, cell) == {"M1", "V1", "M2"}:
            via = instance
        if logic and via:
            break
    logic_cell = layout.cell(logic.cell_index)
    base_levels = {level for level in cell_levels(stack, layout, logic_cell)
                   if stack.rank[level] < stack.rank[arguments.lowest]}
    print(f"SELFTEST logic cell {logic_cell.name} at {logic.trans}, base layers {', '.join(sorted(base_levels))}")
    print(f"SELFTEST via {layout.cell(via.cell_index).name} at {via.trans}", flush=True)
    cases = [("itself", arguments.changed, arguments.changed, "PASS", set(), "no layer differs")]

    # One placement site to the right
    placement = logic.trans
    logic.trans = db.Trans(db.Vector(site, 0)) * placement
    write(layout, path("cell_moved"))
    logic.trans = placement
    cases.append(("cell_moved", arguments.start, path("cell_moved"), "FAIL", base_levels, ""))

    placement = via.trans
    via.trans = db.Trans(db.Vector(site, 0)) * placement
    write(layout, path("via_moved"))
    via.trans = placement
    cases.append(("via_moved", arguments.start, path("via_moved"), "PASS", {"M1", "V1", "M2"}, ""))

    # Turned in place, magnified, and made an array of two
    center = logic.bbox().center()
    placement = logic.trans
    logic.trans = db.Trans(db.Trans.R180, db.Vector(2 * center.x, 2 * center.y)) * placement
    write(layout, path("cell_turned"))
    logic.trans = placement
    cases.append(("cell_turned", arguments.start, path("cell_turned"), "FAIL", base_levels, ""))

    logic.cplx_trans = db.ICplxTrans(2.0, 0.0, False, placement.disp)
    write(layout, path("cell_magnified"))
    logic.trans = placement
    cases.append(("cell_magnified", arguments.start, path("cell_magnified"), "FAIL", base_levels, ""))

    step = db.Vector(logic_cell.bbox().width(), 0)
    array = top.insert(db.CellInstArray(logic.cell_index, placement, step, db.Vector(0, 0), 2, 1))
    logic_saved = db.CellInstArray(logic.cell_index, placement)
    top.erase(logic)
    write(layout, path("cell_array"))
    top.erase(array)
    logic = top.insert(logic_saved)
    cases.append(("cell_array", arguments.start, path("cell_array"), "FAIL", base_levels, ""))

    # Cell definitions renamed and edited
    old_name = logic_cell.name
    layout.rename_cell(logic_cell.cell_index(), old_name + "_SPARE")
    write(layout, path("cell_renamed"))
    layout.rename_cell(logic_cell.cell_index(), old_name)
    cases.append(("cell_renamed", arguments.changed, path("cell_renamed"), "PASS", set(), "no layer differs"))

    active = layout.find_layer(11, 0)
    saved = db.Shapes()
    saved.insert(logic_cell.shapes(active))
    logic_cell.shapes(active).clear()
    write(layout, path("cell_edited"))
    logic_cell.shapes(active).insert(saved)
    cases.append(("cell_edited", arguments.start, path("cell_edited"), "FAIL", {"Active"}, ""))

    # Shapes of the top
    metal3 = top.shapes(layout.layer(30, 0))
    wire = metal3.insert(db.Box(0, 0, 72, 2000))
    write(layout, path("wire_added"))
    metal3.erase(wire)
    cases.append(("wire_added", arguments.start, path("wire_added"), "PASS", {"M3"}, ""))

    stray = top.shapes(layout.layer(63, 0))
    marker = stray.insert(db.Box(0, 0, 1000, 1000))
    write(layout, path("unknown_layer"))
    stray.erase(marker)
    cases.append(("unknown_layer", arguments.start, path("unknown_layer"), "FAIL", {"63/0"}, "1 error"))

    # Hierarchy: a second top cell and a renamed top
    extra = layout.create_cell("STRAY")
    extra.shapes(active).insert(db.Box(0, 0, 1000, 1000))
    write(layout, path("second_top"))
    layout.delete_cell(extra.cell_index())
    cases.append(("second_top", arguments.start, path("second_top"), "FAIL", set(), "top cells STRAY"))

    top_name = top.name
    layout.rename_cell(top.cell_index(), top_name + "_b1")
    write(layout, path("top_renamed"))
    layout.rename_cell(top.cell_index(), top_name)
    cases.append(("top_renamed", arguments.start, path("top_renamed"), "FAIL", set(), f"no cell {top_name}"))

    # Unreadable file
    with open(arguments.changed, "rb") as source, open(path("truncated"), "wb") as target:
        target.write(source.read(1 << 20))
    cases.append(("truncated", arguments.start, path("truncated"), "FAIL", set(), "unreadable"))

    # Two checks at a time
    def run(case):
        began = time.monotonic()
        command = [sys.executable, os.path.abspath(__file__), case[1], case[2], "--lowest", arguments.lowest,
                   "--platform", arguments.platform]
        result = subprocess.run(command, capture_output=True, text=True)
        return result, time.monotonic() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(run, cases))

    wrong = []
    for (case, _, _, verdict, expected, message), (result, elapsed) in zip(cases, results):
        lines = [line for line in result.stdout.splitlines() if line.startswith("MASKS")]
        last = lines[-1] if lines else ""
        named = set(re.split(r",\s*", last.partition(": ")[2].split(" (")[0]))
        good = ((result.returncode == 0) == (verdict == "PASS") and last.startswith(f"MASKS {verdict}:")
                and expected <= named and message in last)
        wanted = ", ".join(sorted(expected)) or message
        print(f"SELFTEST case {case:15} expected {verdict} ({wanted}): "
              f"exit {result.returncode}, {elapsed:.1f} s, {'as expected' if good else 'WRONG'}")
        for line in lines[-4:] if good else lines:
            print(f"    {line}")
        for line in result.stderr.splitlines()[-5:]:
            print(f"    stderr: {line}")
        if not good:
            wrong.append(case)

    if not arguments.work:
        shutil.rmtree(work)
    if wrong:
        print(f"SELFTEST FAIL {len(wrong)} of {len(cases)} cases wrong: {', '.join(wrong)}")
        return False
    print(f"SELFTEST PASS {len(cases)} cases")
    return True


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only revision's GDS with its base GDS mask "
                                                 "by mask. Only layers from the lowest changeable layer up may differ.")
    parser.add_argument("start", help="GDS of the base revision")
    parser.add_argument("changed", help="GDS of the metal-only revision")
    parser.add_argument("--lowest", default="M1", help="lowest layer a metal-only change may alter (default M1)")
    parser.add_argument("--top", help="top cell name (default: the single top cell of the start GDS)")
    parser.add_argument("--platform", default=PLATFORM, help="platform folder with KLayout/ and lef/")
    parser.add_argument("--self-test", action="store_true",
                        help="compare damaged copies of CHANGED with START and judge the verdicts")
    parser.add_argument("--work", help="folder for the self-test's copies, outside the repository "
                                       "(default: a temporary folder, removed afterwards)")
    arguments = parser.parse_args()

    word = "SELFTEST" if arguments.self_test else "MASKS"
    try:
        passed = self_test(arguments) if arguments.self_test else check(arguments)
    except CheckError as error:
        print(f"{word} FAIL: {error}")
        passed = False
    except Exception as error:
        traceback.print_exc()
        print(f"{word} FAIL: error {error}")
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
