#!/usr/bin/env python3
# ============================================================================
# gds_threshold_diff.py : ECO GDS against its start, threshold swaps only
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import traceback

import klayout.db as db

THRESHOLD_LAYERS = {"97/0", "98/0"}
STANDARD_CELL    = re.compile(r"(.+_ASAP7_75t)_(SL|L|R)")
SHOWN            = 5


class CheckError(Exception):
    pass


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


def split_name(name):
    match = STANDARD_CELL.fullmatch(name)
    return (match[1], match[2]) if match else (name, None)


def first_few(items):
    items = list(items)
    shown = "; ".join(items[:SHOWN])
    return shown + (f"; ... {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def swap_text(classes):
    return ", ".join(f"{pair} {count:,}" for pair, count in sorted(classes.items()))


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{label} {path}: unreadable GDS ({str(error).splitlines()[0]})")

        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{label} {path}: {len(tops)} top cells, one expected")
        self.top = tops[0]
        self.layers = {layer_name(self.layout.get_info(index)): index for index in self.layout.layer_indexes()}
        self.shapes = self.own_shapes()
        self.instances, self.repeats, self.instance_count = self.placements()
        if not self.instance_count or not self.shapes:
            raise CheckError(f"{label} {path}: top cell {self.top.name} is empty "
                             f"({self.instance_count} instances, {self.shape_count()} own shapes)")

    # Own shapes of the top, as text with their properties
    def own_shapes(self):
        shapes = {}
        for layer, index in self.layers.items():
            container = self.top.shapes(index)
            keys = [str(shape) for shape in container.each(db.Shapes.SAll & ~db.Shapes.STexts)]
            keys += [f"{shape} font={shape.text_font}" for shape in container.each(db.Shapes.STexts)]
            if len(keys) != container.size():
                raise CheckError(f"{self.label} {self.path}: {container.size() - len(keys)} shapes "
                                 f"of an unknown kind on {layer}")
            if keys:
                shapes[layer] = keys
        return shapes

    def shape_count(self):
        return sum(len(keys) for keys in self.shapes.values())

    # Instances by function and placement. The placement text holds the
    # transformation, any array and the properties (the instance name).
    # Instances sharing function and placement are kept apart as repeats.
    def placements(self):
        cells = {f"cell_index={cell.cell_index()}": (split_name(cell.name)[0], cell.name)
                 for cell in self.layout.each_cell()}
        instances = {}
        repeats = collections.defaultdict(list)
        count = 0
        for instance in self.top.each_inst():
            text = instance.to_s()
            index, _, placement = text.partition(" ")
            if index not in cells or not placement:
                raise CheckError(f"{self.label} {self.path}: instance not understood: {text}")
            base, name = cells[index]
            key = (base, placement)
            if key in instances:
                repeats[key].append(name)
            else:
                instances[key] = name
            count += 1
        return instances, repeats, count

    def summary(self):
        return (f"{self.label} {self.path}: top {self.top.name}, {self.instance_count:,} instances, "
                f"{self.shape_count():,} own shapes on {len(self.shapes)} layers, database unit {self.layout.dbu} um")


# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

def compare_top(start, eco):
    problems = []
    if start.top.name != eco.top.name:
        problems.append(f"top cell name {start.top.name} against {eco.top.name}")
    if start.layout.dbu != eco.layout.dbu:
        problems.append(f"database unit {start.layout.dbu} against {eco.layout.dbu}")
    if start.top.bbox() != eco.top.bbox():
        problems.append(f"top bounding box {start.top.bbox()} against {eco.top.bbox()}")
    count = len(problems)

    for layer in sorted(set(start.shapes) | set(eco.shapes)):
        start_keys = sorted(start.shapes.get(layer, []))
        eco_keys = sorted(eco.shapes.get(layer, []))
        if start_keys == eco_keys:
            continue
        start_only = collections.Counter(start_keys) - collections.Counter(eco_keys)
        eco_only = collections.Counter(eco_keys) - collections.Counter(start_keys)
        missing = sum(start_only.values())
        extra = sum(eco_only.values())
        count += missing + extra
        problems.append(f"top shapes on {layer}: {missing} only in start, {extra} only in eco; "
                        + first_few([f"start {key}" for key in start_only] + [f"eco {key}" for key in eco_only]))
    return problems, count


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def placed_names(side, key):
    return sorted(([side.instances[key]] if key in side.instances else []) + side.repeats.get(key, []))


def compare_instances(start, eco):
    repeated = start.repeats.keys() | eco.repeats.keys()
    single = [(key, name) for key, name in start.instances.items() if key not in repeated]
    pairs = collections.Counter((name, eco.instances.get(key)) for key, name in single)
    start_only = [f"{name} {key[1]}" for key, name in single if key not in eco.instances]
    eco_only = [f"{eco.instances[key]} {key[1]}"
                for key in eco.instances.keys() - start.instances.keys() - repeated]
    for pair in [pair for pair in pairs if pair[1] is None]:
        del pairs[pair]

    # Instances sharing function and placement pair up in name order
    for key in repeated:
        start_names = placed_names(start, key)
        eco_names = placed_names(eco, key)
        matched = min(len(start_names), len(eco_names))
        pairs.update(zip(start_names[:matched], eco_names[:matched]))
        start_only += [f"{name} {key[1]}" for name in start_names[matched:]]
        eco_only += [f"{name} {key[1]}" for name in eco_names[matched:]]

    problems = []
    if start_only or eco_only:
        problems.append(f"instances: {len(start_only)} only in start, {len(eco_only)} only in eco; "
                        + first_few([f"start {text}" for text in start_only] + [f"eco {text}" for text in eco_only]))
    return problems, len(start_only) + len(eco_only), pairs


# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

def drawn(cell, index):
    return index is not None and not cell.bbox(index).empty()


# The region is filled by insert, because one made straight from the
# iterator reports the count of the whole layout's instances.
def flat_region(cell, index):
    region = db.Region()
    if drawn(cell, index):
        region.insert(cell.begin_shapes_rec(index))
    return region


# Labels are compared as sets, because the kit's L and SL cells repeat some
# pin labels (AO21x1 and 17 others) that the R cells carry once.
def flat_labels(cell, index):
    return {str(text) for text in db.Texts(cell.begin_shapes_rec(index))} if drawn(cell, index) else set()


def compare_cells(start, eco, pairs):
    problems = []
    area_unit = start.layout.dbu ** 2
    for start_name, eco_name in sorted(pairs):
        start_cell = start.layout.cell(start_name)
        eco_cell = eco.layout.cell(eco_name)
        skipped = THRESHOLD_LAYERS if start_name != eco_name else set()
        for layer in sorted((set(start.layers) | set(eco.layers)) - skipped):
            start_index = start.layers.get(layer)
            eco_index = eco.layers.get(layer)
            difference = flat_region(start_cell, start_index) ^ flat_region(eco_cell, eco_index)
            if not difference.is_empty():
                problems.append(f"{start_name} -> {eco_name} on {layer}: XOR {difference.area() * area_unit:.6f} um2 "
                                f"in {plural(difference.count(), 'polygon')}")
            start_labels = flat_labels(start_cell, start_index)
            eco_labels = flat_labels(eco_cell, eco_index)
            if start_labels != eco_labels:
                problems.append(f"{start_name} -> {eco_name} labels on {layer}: "
                                + first_few([f"start {text}" for text in sorted(start_labels - eco_labels)]
                                        + [f"eco {text}" for text in sorted(eco_labels - start_labels)]))
    return problems


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(start_path, eco_path):
    began = time.monotonic()
    for label, path in (("start", start_path), ("eco", eco_path)):
        if not os.path.isfile(path):
            raise CheckError(f"{label} {path}: no such file")

    start = Side("start", start_path)
    print(f"GDSDIFF {start.summary()}", flush=True)
    eco = Side("eco", eco_path)
    print(f"GDSDIFF {eco.summary()}", flush=True)

    failures = collections.Counter()
    top_problems, failures["top shapes"] = compare_top(start, eco)
    for line in top_problems:
        print(f"GDSDIFF {line}")
    if not top_problems:
        print(f"GDSDIFF top {start.top.name}: bounding box {start.top.bbox()} and "
              f"{start.shape_count():,} own shapes on {len(start.shapes)} layers equal")

    instance_problems, failures["instances"], pairs = compare_instances(start, eco)
    for line in instance_problems:
        print(f"GDSDIFF {line}")

    classes = collections.Counter()
    standard = 0
    for (start_name, eco_name), count in pairs.items():
        start_class = split_name(start_name)[1]
        if start_class:
            standard += count
        if start_name != eco_name:
            classes[f"{start_class}->{split_name(eco_name)[1]}"] += count
    swaps = sum(classes.values())
    print(f"GDSDIFF instances: {sum(pairs.values()):,} matched, {standard:,} of them standard cells, "
          f"{swaps:,} swapped")
    if classes:
        print(f"GDSDIFF swaps: {swap_text(classes)}")

    cell_problems = compare_cells(start, eco, pairs)
    failures["cells"] = len(cell_problems)
    for line in cell_problems[:4 * SHOWN]:
        print(f"GDSDIFF cell {line}")
    if len(cell_problems) > 4 * SHOWN:
        print(f"GDSDIFF cell differences: {len(cell_problems) - 4 * SHOWN} more")
    swapped_pairs = sum(start_name != eco_name for start_name, eco_name in pairs)
    print(f"GDSDIFF cells: {swapped_pairs} swapped pairs compared outside {', '.join(sorted(THRESHOLD_LAYERS))}, "
          f"{len(pairs) - swapped_pairs} kept cells compared on every layer")

    elapsed = time.monotonic() - began
    failed = {section: count for section, count in failures.items() if count}
    if failed:
        counts = ", ".join(f"{section} {count:,}" for section, count in failed.items())
        print(f"GDSDIFF FAIL {plural(sum(failed.values()), 'difference')} ({counts}) in {elapsed:.1f} s")
        return False
    print(f"GDSDIFF PASS {swaps:,} swaps ({swap_text(classes) or 'none'}) in {elapsed:.1f} s")
    return True


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def write_top(layout, top, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.select_cell(top.cell_index())
    layout.write(path, options)


def self_test(start_path, work, kit_dir):
    os.makedirs(work, exist_ok=True)
    layout = db.Layout()
    layout.read(start_path)
    top = layout.top_cell()
    kits = {}
    for threshold in ("L", "R", "SL"):
        kits[threshold] = db.Layout()
        kits[threshold].read(os.path.join(kit_dir, f"asap7sc7p5t_28_{threshold}_220121a.gds"))
    site = round(0.054 / layout.dbu)
    added = set()

    def twin(name, threshold):
        target = f"{split_name(name)[0]}_{threshold}"
        if layout.has_cell(target):
            return layout.cell(target).cell_index()
        cell = layout.create_cell(target)
        cell.copy_tree(kits[threshold].cell(target))
        added.add(target)
        return cell.cell_index()

    # Instances by threshold class
    by_class = collections.defaultdict(list)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        threshold = split_name(name)[1]
        if threshold:
            by_class[threshold].append((name, instance))

    # Swaps: the first of every LVT master, a spread of others, some SLVT and
    # the few RVT cells back to LVT
    lvt_cells = by_class["L"]
    picks = {}
    masters = set()
    for number, (name, _) in enumerate(lvt_cells):
        if name not in masters:
            masters.add(name)
            picks[number] = "R"
    stride = max(1, len(lvt_cells) // 400)
    for number in range(0, len(lvt_cells), stride):
        picks.setdefault(number, "SL" if number % (20 * stride) == 0 else "R")
    targets = [(lvt_cells[number][1], threshold) for number, threshold in sorted(picks.items())]
    targets += [(instance, "L") for _, instance in by_class["R"][:5]]

    swapped = []
    classes = collections.Counter()
    for instance, threshold in targets:
        name = layout.cell(instance.cell_index).name
        instance.cell_index = twin(name, threshold)
        classes[f"{split_name(name)[1]}->{threshold}"] += 1
        swapped.append((instance, layout.cell(instance.cell_index).name))
    swaps = len(swapped)

    eco_path = os.path.join(work, "eco.gds")
    write_top(layout, top, eco_path)
    print(f"SELFTEST {eco_path}: {swaps} swaps ({swap_text(classes)})", flush=True)

    def variant(case):
        return os.path.join(work, f"{case}.gds")

    # Moved and flipped logic cell, not swapped
    name, instance = next((name, instance) for number, (name, instance) in enumerate(lvt_cells)
                          if number not in picks and not name.startswith(("FILLER", "TAPCELL")))
    placement = instance.trans
    instance.trans = db.Trans(db.Vector(site, 0)) * placement
    write_top(layout, top, variant("moved"))
    instance.trans = db.Trans(placement.rot, not placement.is_mirror(), placement.disp)
    write_top(layout, top, variant("flipped"))
    instance.trans = placement
    print(f"SELFTEST moved and flipped: {name} at {placement}, move {site} dbu", flush=True)

    # Wires of the top
    metal3 = top.shapes(layout.find_layer(30, 0))
    shape = next(iter(metal3.each()))
    shape.transform(db.Trans(4, 0))
    write_top(layout, top, variant("wire_shifted"))
    shape.transform(db.Trans(-4, 0))

    metal2 = top.shapes(layout.find_layer(20, 0))
    saved = db.Shapes()
    shape = next(iter(metal2.each()))
    saved.insert(shape)
    metal2.erase(shape)
    write_top(layout, top, variant("wire_removed"))
    metal2.insert(saved)

    # A swapped master replaced by another function of the same size
    sizes = collections.defaultdict(list)
    for cell in kits["R"].each_cell():
        sizes[cell.bbox().to_s()].append(cell.name)
    candidates = []
    for instance, new_name in swapped:
        if new_name in added and new_name.endswith("_R"):
            candidates += [(instance, new_name, name) for name in sizes[kits["R"].cell(new_name).bbox().to_s()]
                           if split_name(name)[0] != split_name(new_name)[0]]
    instance, new_name, other = candidates[0]
    original = instance.cell_index
    instance.cell_index = twin(other, "R")
    write_top(layout, top, variant("other_function"))
    instance.cell_index = original

    cell = layout.cell(new_name)
    cell.clear()
    cell.copy_tree(kits["R"].cell(other))
    write_top(layout, top, variant("other_layout"))
    cell.clear()
    cell.copy_tree(kits["R"].cell(new_name))

    # Threshold layers outside a swap
    lvt_layer = layout.layer(98, 0)
    marker = top.shapes(lvt_layer).insert(instance.bbox())
    write_top(layout, top, variant("top_lvt"))
    top.shapes(lvt_layer).erase(marker)

    common = collections.Counter(name for name, instance in by_class["L"]).most_common(1)[0][0]
    kept = layout.cell(common)
    saved = db.Shapes()
    saved.insert(kept.shapes(lvt_layer))
    kept.shapes(lvt_layer).clear()
    write_top(layout, top, variant("kept_cell_lvt"))
    kept.shapes(lvt_layer).insert(saved)

    # Bad files
    with open(eco_path, "rb") as source, open(variant("truncated"), "wb") as target:
        target.write(source.read(1 << 20))
    empty = db.Layout()
    empty.dbu = layout.dbu
    write_top(empty, empty.create_cell(top.name), variant("empty"))
    if os.path.exists(variant("missing")):
        os.remove(variant("missing"))
    print(f"SELFTEST other function: {other} in place of {new_name}, {kept.name} without 98/0", flush=True)

    cases = [
        ("swapped", eco_path, f"GDSDIFF PASS {swaps:,} swaps ({swap_text(classes)})"),
        ("itself", start_path, "GDSDIFF PASS 0 swaps (none)"),
        ("moved", variant("moved"), "(instances 2)"),
        ("flipped", variant("flipped"), "(instances 2)"),
        ("wire_shifted", variant("wire_shifted"), "(top shapes 2)"),
        ("wire_removed", variant("wire_removed"), "(top shapes 1)"),
        ("other_function", variant("other_function"), "(instances 2)"),
        ("other_layout", variant("other_layout"), "(cells "),
        ("top_lvt", variant("top_lvt"), "(top shapes 1)"),
        ("kept_cell_lvt", variant("kept_cell_lvt"), "(cells 1)"),
        ("missing", variant("missing"), "no such file"),
        ("truncated", variant("truncated"), "unreadable GDS"),
        ("empty", variant("empty"), "is empty"),
    ]

    # Two checks at a time
    def run(case):
        began = time.monotonic()
        result = subprocess.run([sys.executable, os.path.abspath(__file__), start_path, case[1]],
                                capture_output=True, text=True)
        return result, time.monotonic() - began

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(run, cases))

    wrong = []
    for (case, path, expected), (result, elapsed) in zip(cases, results):
        lines = [line for line in result.stdout.splitlines() if line.startswith("GDSDIFF")]
        last = lines[-1] if lines else ""
        passing = expected.startswith("GDSDIFF PASS")
        verdict = "PASS" if passing else "FAIL"
        good = (result.returncode == 0) == passing and last.startswith(f"GDSDIFF {verdict}") and expected in last
        print(f"SELFTEST case {case}: expected {verdict}, exit {result.returncode}, {elapsed:.1f} s, "
              f"{'as expected' if good else 'WRONG'}")
        for line in lines:
            print(f"    {line}")
        for line in result.stderr.splitlines()[-5:]:
            print(f"    stderr: {line}")
        if not good:
            wrong.append(case)

    if wrong:
        print(f"SELFTEST FAIL {len(wrong)} of {len(cases)} cases wrong: {', '.join(wrong)}")
        return False
    print(f"SELFTEST PASS {len(cases)} cases")
    return True


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pass only if an ECO GDS differs from its start GDS "
                                                 "in nothing but threshold swaps of standard cells.")
    parser.add_argument("start", help="start GDS (or, with --self-test, the GDS to build cases from)")
    parser.add_argument("eco", help="ECO GDS (or, with --self-test, the work folder)")
    parser.add_argument("--self-test", action="store_true",
                        help="build swapped and damaged copies of START in the work folder and check them")
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "gds"),
                        help="folder of the kit's cell GDS files, for --self-test")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            passed = self_test(arguments.start, arguments.eco, arguments.kit_dir)
        else:
            passed = check(arguments.start, arguments.eco)
    except CheckError as error:
        print(f"GDSDIFF FAIL {error}")
        passed = False
    except Exception as error:
        traceback.print_exc()
        print(f"{'SELFTEST' if arguments.self_test else 'GDSDIFF'} FAIL error: {error}")
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
