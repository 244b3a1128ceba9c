#!/usr/bin/env python3
# ============================================================================
# leakage.py : standard-cell leakage by threshold class and unit
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

from units_image import CLOCK_TREE, REPAIR, UNASSIGNED, UNITS, assign_units, class_of, read_dump

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORNERS = ("TT", "SS")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CLASSES = (("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SLVT", "_ASAP7_75t_SL"))
SWAP_TO = "RVT"

# Cells that carry no logic. The kit's Liberty has no view of them, so
# they are counted apart and any figure Liberty does give them is shown.
PHYSICAL = ("TAPCELL_ASAP7_75t_", "FILLER_ASAP7_75t_", "FILLERxp5_ASAP7_75t_")
MEMORIES = ("fakeregfile_", "fakeram_")
TIE_CELLS = ("TIEHI", "TIELO")

# Spare cells and their tie cells, a group of their own (flow/spares.plan)
SPARES = "spares"
SPARE_PREFIX = "spare_"

# The two registers of every sync_2ff instance
SYNCHRONISER = re.compile(r"(^|\.)u_\w*_sync\d*\.(first_stage|q)\$")

POWER_PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
MICRO = 1e6


class Failure(Exception):
    pass


def relative(path):
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, ROOT) if absolute.startswith(ROOT + os.sep) else path


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    return path


def threshold_of(master):
    for name, suffix in CLASSES:
        if master.endswith(suffix):
            return name
    return None


def with_threshold(master, threshold):
    for _, suffix in CLASSES:
        if master.endswith(suffix):
            return master[:-len(suffix)] + dict(CLASSES)[threshold]
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
LEAKAGE_OPEN = re.compile(r"\bleakage_power\s*\(")
CELL_LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:\s*([^;]*);", re.M)
UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([munpf]?)W\s*\"?\s*;", re.M)
CONDITION = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)\s*;", re.M)


def library_files(directory, corner):
    files = []
    for family in FAMILIES:
        for threshold, _ in CLASSES:
            pattern = os.path.join(directory, f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise Failure(f"expected one {family} {threshold} Liberty at {corner}, found {len(found)}: "
                              f"{' '.join(os.path.basename(path) for path in found) or pattern}")
            files.append(found[0])
    return files


def cell_figure(path, cell, body):
    """The leakage of a cell in the file's unit, or None, and whether the
    cell states it as cell_leakage_power. Where it does not, its
    leakage_power groups without a when condition are summed over their
    supply pins."""
    stated = CELL_LEAKAGE.findall(body)
    if len(stated) > 1:
        raise Failure(f"{path}: {cell} states cell_leakage_power {len(stated)} times")
    if stated:
        try:
            return float(stated[0]), True
        except ValueError:
            raise Failure(f"{path}: {cell} has an unparsed cell_leakage_power '{stated[0].strip()}'")

    groups = LEAKAGE_GROUP.findall(body)
    if len(groups) != len(LEAKAGE_OPEN.findall(body)):
        raise Failure(f"{path}: {cell} has a leakage_power group that could not be parsed")
    by_pin = {}
    for group in groups:
        attributes = {}
        for statement in group.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.fullmatch(r"(value|when|related_pg_pin)\s*:\s*(.+)", statement, flags=re.S)
            if not match:
                raise Failure(f"{path}: {cell} has an unparsed leakage_power line '{statement}'")
            attributes[match[1]] = match[2].strip().strip('"')
        if "value" not in attributes:
            raise Failure(f"{path}: {cell} has a leakage_power group without a value")
        if "when" in attributes:
            continue
        pin = attributes.get("related_pg_pin", "")
        if pin in by_pin:
            raise Failure(f"{path}: {cell} has two leakage_power groups without a condition for pin '{pin}'")
        try:
            by_pin[pin] = float(attributes["value"])
        except ValueError:
            raise Failure(f"{path}: {cell} has an unparsed leakage value '{attributes['value']}'")
    return (sum(by_pin.values()) if by_pin else None), False


def read_liberty(path):
    """{cell: leakage in W or None} of one Liberty file, the cells that
    state cell_leakage_power, and the file's unit and nominal voltage and
    temperature."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    units = UNIT.findall(text)
    if len(units) != 1:
        raise Failure(f"{path}: expected one leakage_power_unit, found {len(units)}")
    scale = float(units[0][0]) * POWER_PREFIX[units[0][1]]
    conditions = CONDITION.findall(text)
    if sorted(key for key, _ in conditions) != ["temperature", "voltage"]:
        raise Failure(f"{path}: expected one nom_voltage and one nom_temperature")
    conditions = dict(conditions)
    header = (f"{units[0][0]}{units[0][1]}W", f"{float(conditions['voltage']):g} V",
              f"{float(conditions['temperature']):g} C")

    heads = list(CELL_HEAD.finditer(text))
    if not heads:
        raise Failure(f"{path}: no cell")
    if LEAKAGE_OPEN.search(text, 0, heads[0].start()) or CELL_LEAKAGE.search(text, 0, heads[0].start()):
        raise Failure(f"{path}: leakage stated outside a cell")
    cells, stating = {}, set()
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        figure, stated = cell_figure(path, head[1], text[head.end():end])
        cells[head[1]] = None if figure is None else figure * scale
        if stated:
            stating.add(head[1])
    return cells, stating, header


def read_corner(directory, corner):
    files = library_files(directory, corner)
    cells, origin, headers, stating = {}, {}, set(), set()
    for path in files:
        found, stated, header = read_liberty(path)
        headers.add(header)
        stating |= stated
        for cell, figure in found.items():
            if cell in cells:
                raise Failure(f"{cell} is in both {origin[cell]} and {os.path.basename(path)}")
            cells[cell] = figure
            origin[cell] = os.path.basename(path)
    if len(headers) != 1:
        raise Failure(f"the {corner} Liberty files differ in unit or conditions: {sorted(headers)}")
    return cells, {"files": files, "header": headers.pop(), "stating": len(stating)}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------


def read_components(path):
    """[(name, master)] of the COMPONENTS section of a DEF file."""
    with open(need(path, "DEF file")) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    components = []
    for statement in section[2].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"- (\S+) (\S+)( \+ .*)?", statement)
        if not match:
            raise Failure(f"{path}: unparsed component '{statement[:80]}'")
        components.append((match[1], match[2]))
    if len(components) != int(section[1]):
        raise Failure(f"{path}: COMPONENTS says {section[1]}, found {len(components)}")
    return components


def read_targets(path, layout):
    """Held and active power at TT and SS from a targets report."""
    with open(need(path, "targets report")) as handle:
        text = handle.read()

    def only(pattern, what):
        found = re.findall(pattern, text, flags=re.M)
        if len(found) != 1:
            raise Failure(f"{path}: expected one {what} line, found {len(found)}")
        return found[0]

    database = only(r"^DATABASE \w+, (\S+)", "DATABASE")
    named = os.path.join(ROOT, database)
    if not os.path.exists(named) or not os.path.samefile(named, layout):
        raise Failure(f"{path} measured {database}, not {relative(layout)}")
    note = only(r"^NOTE held_power_ratio .*$", "NOTE held_power_ratio")
    power = {}
    for corner in CORNERS:
        match = re.search(rf"; {corner} held ([\d.]+) mW over active ([\d.]+) mW(;|$)", note)
        if not match:
            raise Failure(f"{path}: no {corner} held and active power in the NOTE held_power_ratio line")
        power[corner] = (float(match[1]), float(match[2]))
    value, verdict = only(r"^TARGET held_power_ratio ([\d.]+) \S+ (PASS|FAIL)$", "TARGET held_power_ratio")
    ratio = {"TT": float(value), "SS": float(only(r"^FIGURE held_power_ratio_ss ([\d.]+)$", "FIGURE held_power_ratio_ss"))}
    return power, ratio, verdict


class Layout:
    def __init__(self, label, def_path, units_path, targets_path):
        self.label = label
        self.def_path = def_path
        self.power, self.ratio, self.verdict = read_targets(targets_path, def_path)

        components = read_components(def_path)
        _, dumped = read_dump(need(units_path, "units dump"))
        assign_units(dumped)

        self.memories = {}
        self.physical = {}
        self.cells = []
        for name, master in components:
            if master.startswith(MEMORIES):
                self.memories[master] = self.memories.get(master, 0) + 1
            elif master.startswith(PHYSICAL):
                self.physical[master] = self.physical.get(master, 0) + 1
            else:
                self.cells.append((name, master))

        # The dump must describe exactly this layout.
        logic = dict(self.cells)
        dumped_logic = {name: inst.master for name, inst in dumped.items() if inst.kind != "BLOCK"}
        dumped_memories = sum(1 for inst in dumped.values() if inst.kind == "BLOCK")
        differing = sorted(set(logic) ^ set(dumped_logic))
        differing += sorted(name for name in set(logic) & set(dumped_logic) if logic[name] != dumped_logic[name])
        if differing:
            raise Failure(f"{units_path} and {def_path} differ in {len(differing)} cells, such as {differing[0]}")
        if dumped_memories != sum(self.memories.values()):
            raise Failure(f"{units_path} has {dumped_memories} memories, {def_path} {sum(self.memories.values())}")

        self.dumped = dumped

    def measure(self, libraries):
        self.rows = []
        for name, master in self.cells:
            threshold = threshold_of(master)
            if threshold is None:
                raise Failure(f"{def_path}: {name} is a {master}, which has no threshold class")
            leakage = {}
            for corner in CORNERS:
                if master not in libraries[corner]:
                    raise Failure(f"{master} ({name}) is not in the {corner} Liberty")
                if libraries[corner][master] is None:
                    raise Failure(f"{master} ({name}) has no leakage figure in the {corner} Liberty")
                leakage[corner] = libraries[corner][master]
            inst = self.dumped[name]
            group = SPARES if name.startswith(SPARE_PREFIX) else class_of(inst)
            synchroniser = bool(SYNCHRONISER.search(name))
            self.rows.append({"name": name, "master": master, "threshold": threshold, "group": group,
                              "hold": inst.how == REPAIR and name.startswith("hold"),
                              "synchroniser": synchroniser,
                              "kept": group == CLOCK_TREE or master.startswith("ICG") or synchroniser,
                              "leakage": leakage})

        self.physical_leakage = {}
        for master in self.physical:
            self.physical_leakage[master] = {corner: ("not in Liberty" if master not in libraries[corner]
                                                      else "no figure" if libraries[corner][master] is None
                                                      else libraries[corner][master])
                                             for corner in CORNERS}

        self.room = {"room_all": self.swapped(libraries, lambda row: True),
                     "room_kept": self.swapped(libraries, lambda row: not row["kept"])}

    def swapped(self, libraries, eligible):
        """Leakage with every eligible LVT or SLVT cell made RVT where the
        RVT master exists at both corners."""
        total = {corner: 0.0 for corner in CORNERS}
        moved = missing = 0
        for row in self.rows:
            figure = row["leakage"]
            if row["threshold"] != SWAP_TO and eligible(row):
                target = with_threshold(row["master"], SWAP_TO)
                if all(libraries[corner].get(target) is not None for corner in CORNERS):
                    figure = {corner: libraries[corner][target] for corner in CORNERS}
                    moved += 1
                else:
                    missing += 1
            for corner in CORNERS:
                total[corner] += figure[corner]
        return total, moved, missing

    def summary(self, select=lambda row: True):
        rows = [row for row in self.rows if select(row)]
        counts = {threshold: sum(1 for row in rows if row["threshold"] == threshold) for threshold, _ in CLASSES}
        leakage = {corner: sum(row["leakage"][corner] for row in rows) for corner in CORNERS}
        return len(rows), counts, leakage


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def micro(value):
    return f"{value * MICRO:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "-"


def groups_of(layout):
    order = [name for _, name, _ in UNITS] + [CLOCK_TREE, REPAIR, UNASSIGNED, SPARES]
    present = {row["group"] for row in layout.rows}
    return [name for name in order if name in present]


def report(layouts, libraries_used, out, table, reference=None):
    single = len(layouts) == 1
    print("# Standard-cell leakage, generated by scripts/leakage.py", file=out)
    print("# Figure per cell: Liberty cell_leakage_power, or where a cell gives none, its leakage_power", file=out)
    print("# groups without a when condition (state-independent), not the timer's state-dependent leakage.", file=out)
    for corner in CORNERS:
        unit, voltage, temperature = libraries_used[corner]["header"]
        print(f"# {corner} Liberty, {voltage}, {temperature}, leakage_power_unit {unit}, "
              f"cells stating cell_leakage_power {libraries_used[corner]['stating']}: "
              + " ".join(os.path.basename(path) for path in libraries_used[corner]["files"]), file=out)
    print("# Cells: DEF COMPONENTS. Memories (fakeregfile_*, fakeram_*) are left out, taps and fillers", file=out)
    print("# counted apart. Leakage in uW.", file=out)

    def line(*fields):
        print("LEAKAGE " + " ".join(str(field) for field in fields), file=out)

    def compare(key, values, ratio=True):
        """One LEAKAGE line with a value per layout, and after/before."""
        if single:
            fields = [values[0]]
        else:
            fields = [f"{layout.label} {value}" for layout, value in zip(layouts, values)]
        if not single and ratio:
            before, after = (float(str(value).rstrip("%")) for value in values)
            fields.append(f"after/before {after / before:.4f}" if before else "after/before -")
        line(key, *fields)

    for layout in layouts:
        memories = ", ".join(f"{master} {count}" for master, count in sorted(layout.memories.items()))
        line("layout", *([] if single else [layout.label]), relative(layout.def_path), "cells", len(layout.rows),
             "memories left out", sum(layout.memories.values()), f"({memories})")

    # Totals and classes
    totals = [layout.summary() for layout in layouts]
    compare("cells", [count for count, _, _ in totals], ratio=False)
    for corner in CORNERS:
        compare(f"total {corner}", [micro(leakage[corner]) for _, _, leakage in totals])
    for threshold, _ in CLASSES:
        selected = [layout.summary(lambda row, threshold=threshold: row["threshold"] == threshold)
                    for layout in layouts]
        compare(f"class {threshold} cells", [count for count, _, _ in selected], ratio=False)
        compare(f"class {threshold} cell_share",
                [percent(count, total[0]) for (count, _, _), total in zip(selected, totals)], ratio=False)
        for corner in CORNERS:
            compare(f"class {threshold} {corner}", [micro(leakage[corner]) for _, _, leakage in selected])
    compare("slvt_share", [percent(counts["SLVT"], count) for count, counts, _ in totals], ratio=False)

    # Spares beside the rest
    if reference or any(row["group"] == SPARES for layout in layouts for row in layout.rows):
        print("# spares: the spare cells and their tie cells (spare_*); without_spares: every other cell", file=out)
        parts = (("spares", lambda row: row["group"] == SPARES), ("without_spares", lambda row: row["group"] != SPARES))
        for key, select in parts:
            figures = [layout.summary(select) for layout in layouts]
            compare(f"{key} cells", [count for count, _, _ in figures], ratio=False)
            for threshold, _ in CLASSES:
                selected = [layout.summary(lambda row, threshold=threshold, select=select:
                                           select(row) and row["threshold"] == threshold) for layout in layouts]
                compare(f"{key} class {threshold} cells", [count for count, _, _ in selected], ratio=False)
                for corner in CORNERS:
                    compare(f"{key} class {threshold} {corner}",
                            [micro(leakage[corner]) for _, _, leakage in selected])
            for corner in CORNERS:
                compare(f"{key} {corner}", [micro(leakage[corner]) for _, _, leakage in figures])
                compare(f"{key} {corner} of_total", [percent(leakage[corner], total[corner])
                                                     for (_, _, leakage), (_, _, total) in zip(figures, totals)],
                        ratio=False)
        if reference:
            name, figure, corner, limit = reference
            ratio = figures[-1][2][corner] * MICRO / figure
            line(f"without_spares {corner} reference", name, f"{figure:.3f}", "ratio", f"{ratio:.4f}",
                 "limit", f"{limit:.4f}", "PASS" if ratio <= limit else "FAIL")

    # Held power from the targets reports
    for corner in CORNERS:
        compare(f"held_power_ratio {corner}", [f"{layout.ratio[corner]:.4f}" for layout in layouts])
        if corner == "TT":
            compare("held_power_ratio verdict", [layout.verdict for layout in layouts], ratio=False)
        compare(f"held_mW {corner}", [f"{layout.power[corner][0]:.3f}" for layout in layouts])
        compare(f"leakage_of_held {corner}",
                [percent(leakage[corner] * 1e3, layout.power[corner][0])
                 for layout, (_, _, leakage) in zip(layouts, totals)], ratio=False)

    # Room left by a move to RVT
    print("# room_all: leakage with every LVT and SLVT cell made RVT where the RVT master exists", file=out)
    print("# room_kept: the same, with the clock tree, clock gates and synchroniser flip-flops kept", file=out)
    for key in ("room_all", "room_kept"):
        for corner in CORNERS:
            compare(f"{key} {corner}", [micro(layout.room[key][0][corner]) for layout in layouts])
            compare(f"{key} {corner} of_now", [percent(layout.room[key][0][corner], leakage[corner])
                                               for layout, (_, _, leakage) in zip(layouts, totals)], ratio=False)
        compare(f"{key} cells_moved", [layout.room[key][1] for layout in layouts], ratio=False)
        compare(f"{key} without_rvt_master", [layout.room[key][2] for layout in layouts], ratio=False)
    compare("kept cells", [sum(1 for row in layout.rows if row["kept"]) for layout in layouts], ratio=False)
    compare("kept synchroniser_flops", [sum(1 for row in layout.rows if row["synchroniser"]) for layout in layouts],
            ratio=False)

    # Physical cells
    for layout in layouts:
        for master, count in sorted(layout.physical.items()):
            figures = layout.physical_leakage[master]
            shown = " ".join(f"{corner} " + (figures[corner] if isinstance(figures[corner], str)
                                             else micro(count * figures[corner]))
                             for corner in CORNERS)
            line("physical", *([] if single else [layout.label]), master, count, shown)

    # Units
    print("", file=out)
    names = []
    for layout in layouts:
        names += [name for name in groups_of(layout) if name not in names]
    header = ["unit"]
    for layout in layouts:
        prefix = "" if single else f"{layout.label}_"
        header += [f"{prefix}{field}" for field in ("cells", "LVT", "RVT", "SLVT", "TT_uW", "SS_uW", "SS_share")]
    if not single:
        header += ["TT_after/before", "SS_after/before"]
    print("\t".join(header), file=out)
    if table:
        table.write("# Standard-cell leakage by unit in uW, generated by scripts/leakage.py\n")
        table.write("\t".join(header) + "\n")

    def unit_row(title, select):
        fields = [title]
        figures = []
        for layout, (_, _, total) in zip(layouts, totals):
            count, counts, leakage = layout.summary(select)
            fields += [str(count)] + [str(counts[threshold]) for threshold, _ in CLASSES]
            fields += [micro(leakage["TT"]), micro(leakage["SS"]), percent(leakage["SS"], total["SS"])]
            figures.append(leakage)
        if not single:
            for corner in CORNERS:
                before, after = (leakage[corner] for leakage in figures)
                fields.append(f"{after / before:.4f}" if before else "-")
        print("\t".join(fields), file=out)
        if table:
            table.write("\t".join(fields) + "\n")

    for name in names:
        unit_row(name, lambda row, name=name: row["group"] == name)
        if name == REPAIR:
            unit_row(f"{REPAIR}: hold", lambda row: row["hold"])
    unit_row("total", lambda row: True)
    if SPARES in names:
        unit_row("total without spares", lambda row: row["group"] != SPARES)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


# ----------------------------------------------------------------------------
# Cells left below RVT
# ----------------------------------------------------------------------------


def stopped(layout, cells_path, out):
    """The recovery's cell table (flow/eco2.tcl) against the layout: the
    cells left below RVT by unit, with what stopped each and the worst
    setup slack through it before the recovery, in ps."""
    rows = {row["name"]: row for row in layout.rows}
    with open(need(cells_path, "cell table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "start", "final", "slack_ps", "stopped_by"]:
            raise Failure(f"{cells_path}: unexpected header {header}")
        table = {}
        for number, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Failure(f"{cells_path}:{number}: unparsed line")
            name, start, final, slack, stop = fields
            if name not in rows:
                raise Failure(f"{cells_path}:{number}: {name} is not a logic cell of {layout.def_path}")
            if rows[name]["master"] != final:
                raise Failure(f"{cells_path}:{number}: {name} is a {rows[name]['master']} in the layout, not {final}")
            table[name] = (float(slack), stop.split(" ")[0] if stop else "")

    groups = {}
    for row in layout.rows:
        if row["threshold"] == SWAP_TO:
            continue
        entry = groups.setdefault(row["group"], {"cells": 0, "setup": 0, "hold": 0, "kept": 0, "tie": 0,
                                                 "slacks": []})
        entry["cells"] += 1
        if row["name"] not in table:
            # The recovery tries logic cells only, so the tie cells stay too.
            if row["master"].startswith(TIE_CELLS):
                entry["tie"] += 1
            elif row["kept"]:
                entry["kept"] += 1
            else:
                raise Failure(f"{row['name']} is below RVT, neither kept, a tie cell nor in {cells_path}")
            continue
        slack, side = table[row["name"]]
        if side not in ("setup", "hold"):
            raise Failure(f"{cells_path}: {row['name']} is below RVT with no stop recorded")
        entry[side] += 1
        entry["slacks"].append(slack)

    print("# Cells left below RVT by unit: stopped by the setup or hold guard, kept by rule, or tie cells", file=out)
    print("# that the recovery does not try;", file=out)
    print("# slack: worst setup slack through the cell before the recovery, ps (min, median)", file=out)
    order = groups_of(layout)
    for group in order:
        if group not in groups:
            continue
        entry = groups[group]
        slacks = sorted(entry["slacks"])
        figures = f"slack {slacks[0]:.1f} {slacks[len(slacks) // 2]:.1f}" if slacks else "slack - -"
        print(f"LEAKAGE below_rvt {group} cells {entry['cells']} setup {entry['setup']} hold {entry['hold']} "
              f"kept {entry['kept']} tie {entry['tie']} {figures}", file=out)
    total = {key: sum(entry[key] for entry in groups.values()) for key in ("cells", "setup", "hold", "kept", "tie")}
    print(f"LEAKAGE below_rvt total cells {total['cells']} setup {total['setup']} hold {total['hold']} "
          f"kept {total['kept']} tie {total['tie']}", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--before", nargs=3, metavar=("DEF", "UNITS", "TARGETS"))
    parser.add_argument("--liberty-dir")
    parser.add_argument("--table")
    parser.add_argument("--cells", help="the recovery's cell table, for the cells left below RVT")
    parser.add_argument("--reference-uw", type=float, help="leakage of a reference level, to compare the "
                        "leakage without spares with")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--reference-corner", choices=CORNERS, default="SS")
    parser.add_argument("--reference-limit", type=float, default=1.05)
    arguments = parser.parse_args()
    reference = None
    if arguments.reference_uw is not None:
        if arguments.reference_uw <= 0:
            parser.error("--reference-uw must be positive")
        reference = (arguments.reference_name, arguments.reference_uw, arguments.reference_corner,
                     arguments.reference_limit)

    try:
        directory = arguments.liberty_dir
        if not directory:
            if not os.environ.get("FLOW_HOME"):
                raise Failure("FLOW_HOME is not set")
            directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        if not os.path.isdir(directory):
            raise Failure(f"no Liberty folder {directory}")
        layouts = []
        if arguments.before:
            layouts.append(Layout("before", *arguments.before))
        layouts.append(Layout("after" if arguments.before else "layout",
                              arguments.def_path, arguments.units, arguments.targets))

        libraries, files = {}, {}
        for corner in CORNERS:
            libraries[corner], files[corner] = read_corner(directory, corner)
        for layout in layouts:
            layout.measure(libraries)

        if arguments.table:
            with open(arguments.table, "w") as table:
                report(layouts, files, sys.stdout, table, reference)
        else:
            report(layouts, files, sys.stdout, None, reference)
        if arguments.cells:
            stopped(layouts[-1], arguments.cells, sys.stdout)
    except (Failure, OSError) as error:
        print(f"LEAKAGE ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
