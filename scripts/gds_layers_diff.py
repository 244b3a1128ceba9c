#!/usr/bin/env python3
# ============================================================================
# gds_layers_diff.py : the mask layers on which two GDS of one block differ
# ============================================================================

"""Compares the top cells of two GDS files of the same block: the top's
own shapes layer by layer, and its instances (standard cells, fill, vias
and macros) by cell name and placement. Every layer that an added or
removed shape or instance draws on is a mask that the change touches. The
layer names come from the platform's KLayout layer properties.

A report, not a check: it prints the layers and exits 0, or 1 if it
cannot read its inputs."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms", "asap7", "KLayout", "asap7.lyp")


def layer_names(path):
    """GDS layer/datatype to a name such as 'M1 drawing'."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(match[1]), int(match[2]))] = match[3]
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


class Top:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.shapes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            keys = collections.Counter(str(shape) for shape in self.top.shapes(index).each())
            if keys:
                self.shapes[(info.layer, info.datatype)] = keys
        self.instances = collections.Counter(
            (self.layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in self.top.each_inst())
        self.cells = {self.layout.cell(inst.cell_index).name: inst.cell_index for inst in self.top.each_inst()}

    def cell_layers(self, name):
        """Layers that a cell draws on, its children included."""
        cell = self.layout.cell(self.cells[name])
        found = set()
        for index in self.layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = self.layout.get_info(index)
                found.add((info.layer, info.datatype))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="KLayout layer properties")
    arguments = parser.parse_args()
    try:
        names = layer_names(arguments.layers)
        start, changed = Top(arguments.start), Top(arguments.changed)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"GDSLAYERS cannot compare: {error}")
        return 1

    def name(layer):
        return names.get(layer, f"{layer[0]}/{layer[1]}")

    touched = collections.defaultdict(lambda: [0, 0, 0])
    for layer in set(start.shapes) | set(changed.shapes):
        before, after = start.shapes.get(layer, collections.Counter()), changed.shapes.get(layer, collections.Counter())
        removed, added = sum((before - after).values()), sum((after - before).values())
        if removed or added:
            touched[layer][0] += removed
            touched[layer][1] += added
    removed_instances = start.instances - changed.instances
    added_instances = changed.instances - start.instances
    for counter, layout in ((removed_instances, start), (added_instances, changed)):
        for (cell, _), count in counter.items():
            for layer in layout.cell_layers(cell):
                touched[layer][2] += count

    print(f"GDSLAYERS {arguments.start} -> {arguments.changed}")
    print(f"GDSLAYERS top instances: {sum(removed_instances.values())} only in the start, "
          f"{sum(added_instances.values())} only in the change")
    for (cell, trans), count in sorted((removed_instances + added_instances).items())[:12]:
        side = "start" if (cell, trans) in removed_instances else "change"
        print(f"GDSLAYERS   {side:6} {cell} {trans}")
    for layer in sorted(touched):
        removed, added, instances = touched[layer]
        print(f"GDSLAYERS layer {name(layer):20} {layer[0]}/{layer[1]}: top shapes {removed} removed, {added} added; "
              f"{instances} changed instances draw on it")
    drawn = sorted({name(layer).split()[0] for layer in touched})
    print(f"GDSLAYERS masks touched: {', '.join(drawn) if drawn else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
