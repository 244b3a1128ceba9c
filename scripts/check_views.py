#!/usr/bin/env python3
# ============================================================================
# check_views.py : checks of the hand-off views
# ============================================================================

import argparse
import filecmp
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSIONS = os.path.join(ROOT, "scripts", "check_views_timing.tcl")
CHECKS = ("lef", "liberty", "netlist", "sdc")

FORBIDDEN_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_SLACK = 0.0005
RESETS = ("rst_ch_n", "rst_fab_n")

# The model and the flat block are timed with the same budgets, the same
# derates and no driving cell. Their port slacks then differ only by the
# interpolation of the model's load axis at the 10 fF port load (under
# 0.5 ps seen) and by the rounding of its tables to 0.01 ps, so 2 ps is
# enough margin and far below any arc error that matters at the top.
TOLERANCE = 2.0

CORNERS = (("SS", "slow", "tdmr_ss.lib"), ("FF", "fast", "tdmr_ff.lib"))

# Port groups of the timing comparison, by name prefix. The clocks and
# scan_en have no budget, and the models carry no check on the resets.
GROUPS = (("afe_", "AFE"), ("fmt_hold", "fmt_hold"), ("sd_", "sd_"), ("ahb_", "AHB"),
          ("scan_in", "scan_in"), ("scan_out", "scan_out"))

SESSION_TIMEOUT = 900


class Unchecked(Exception):
    pass


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def need(path):
    if not os.path.isfile(path):
        raise Unchecked(f"{shown(path)} does not exist")
    return path


def read(path):
    with open(need(path)) as handle:
        return handle.read()


def summary(problems, otherwise):
    if not problems:
        return otherwise
    return "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")


# ----------------------------------------------------------------------------
# Ports of the RTL and of the interface document
# ----------------------------------------------------------------------------

def rtl_ports(path):
    """(name, direction, msb, lsb) of each port of module tdmr, msb None
    for a scalar."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    header = re.search(r"\bmodule\s+tdmr\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Unchecked(f"no module tdmr in {path}")
    ports = []
    direction = width = None
    for item in header[1].split(","):
        match = re.fullmatch(r"\s*(?:(input|output)\s+(?:logic\s+|wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?)?\s*(\w+)\s*",
                             item)
        if not match or (match[1] is None and direction is None):
            raise Unchecked(f"port declaration '{item.strip()}' of {path} not understood")
        if match[1]:
            direction = match[1]
            width = (int(match[3]), int(match[4])) if match[2] else (None, None)
        ports.append((match[5], direction, *width))
    return ports


def bits(port):
    name, _, msb, lsb = port
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_table(path):
    """Rows of the port table in section 2, by port name."""
    lines = read(path).splitlines()
    start = next((index for index, line in enumerate(lines[:-1])
                  if line.strip() == "2 Ports" and re.fullmatch(r"=+", lines[index + 1].strip())), None)
    if start is None:
        raise Unchecked(f"no section '2 Ports' in {path}")
    borders = [index for index in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        raise Unchecked(f"no port table in section 2 of {path}")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    spans[-1] = (spans[-1][0], None)

    def cells(line):
        return [line[low:high].strip() for low, high in spans]

    header = cells(lines[borders[0] + 1])
    for column in ("Port", "Edge", "Layer"):
        if column not in header:
            raise Unchecked(f"port table of {path} has no column {column}")
    rows = {}
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = dict(zip(header, cells(line)))
        if not row["Port"]:
            continue
        rows[row["Port"].strip("`")] = row
    return rows


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    """Size, pins and layers of the one macro in a LEF file."""
    macro = {"size": None, "pins": {}, "layers": set()}
    pin = layer = None
    inside = []
    for number, raw in enumerate(read(path).splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
                   "SHAPE") or (key == "ORIGIN" and words[1:] == ["0", "0"]):
            continue
        if key in ("UNITS", "PORT", "OBS") or (key in ("MACRO", "PIN") and len(words) == 2):
            inside.append((key, words[1] if key in ("MACRO", "PIN") else key))
            if key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif key == "END" and inside and words[1:] == ([] if inside[-1][0] in ("PORT", "OBS") else [inside[-1][1]]):
            inside.pop()
        elif key == "END" and words[1:] == ["LIBRARY"] and not inside:
            pass
        elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key in ("DIRECTION", "USE") and len(words) == 2 and inside and inside[-1][0] == "PIN":
            pin[key.lower()] = words[1]
        elif key == "LAYER" and len(words) == 2 and inside and inside[-1][0] in ("PORT", "OBS"):
            layer = words[1]
            macro["layers"].add(layer)
        elif key == "RECT" and len(words) == 5 and inside and inside[-1][0] in ("PORT", "OBS"):
            if inside[-1][0] == "PORT":
                pin["shapes"].append((layer, *map(float, words[1:])))
        else:
            raise Unchecked(f"{path}:{number}: line not understood: {raw.strip()}")
    if macro["size"] is None or inside:
        raise Unchecked(f"{path} gives no SIZE or ends inside {inside[-1][1] if inside else 'nothing'}")
    return macro


def die_size(path):
    """Width and height of the DIEAREA of a DEF file, in microns."""
    units = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match[1])
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise Unchecked(f"no DIEAREA with units in {path}")


def touches(shape, edge, width, height):
    _, x0, y0, x1, y1 = shape
    inside = x0 >= -EDGE_SLACK and y0 >= -EDGE_SLACK and x1 <= width + EDGE_SLACK and y1 <= height + EDGE_SLACK
    flush = {"west": abs(x0) <= EDGE_SLACK, "east": abs(x1 - width) <= EDGE_SLACK,
             "south": abs(y0) <= EDGE_SLACK, "north": abs(y1 - height) <= EDGE_SLACK}
    return inside and flush.get(edge, False)


def check_lef(args, ports, table):
    macro = read_lef(os.path.join(args.handoff, "tdmr.lef"))
    width, height = die_size(os.path.join(args.final, "tdmr.def"))
    results = []

    size = macro["size"]
    results.append(("outline", abs(size[0] - width) <= EDGE_SLACK and abs(size[1] - height) <= EDGE_SLACK,
                    f"SIZE {size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um"))

    # Signal pins
    problems = []
    expected = set()
    for port in ports:
        row = table.get(port[0])
        if row is None:
            problems.append(f"{port[0]} is not in the port table")
            continue
        for bit in bits(port):
            expected.add(bit)
            pin = macro["pins"].get(bit)
            if pin is None:
                problems.append(f"{bit} has no pin")
                continue
            if pin["direction"] != port[1].upper():
                problems.append(f"{bit} is {pin['direction']}, not {port[1].upper()}")
            if not pin["shapes"]:
                problems.append(f"{bit} has no shape")
            for shape in pin["shapes"]:
                if shape[0] != row["Layer"]:
                    problems.append(f"{bit} has a shape on {shape[0]}, not {row['Layer']}")
                if not touches(shape, row["Edge"], width, height):
                    problems.append(f"{bit} has a shape off the {row['Edge']} edge")
    extra = sorted(set(macro["pins"]) - expected - set(SUPPLIES))
    problems += [f"{name} is no port of the RTL" for name in extra]
    results.append(("signal pins", not problems, summary(problems, f"{len(expected)} pins on their edge and layer")))

    # Supply pins
    problems = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            problems.append(f"{name} missing or not USE {use}")
        elif any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"]):
            problems.append(f"{name} has shapes off {SUPPLY_LAYER}")
    results.append(("supply pins", not problems, summary(problems, f"VDD and VSS on {SUPPLY_LAYER}")))

    used = sorted(macro["layers"] & FORBIDDEN_LAYERS)
    results.append(("empty layers", not used,
                    f"shapes on {', '.join(used)}" if used else f"nothing on {', '.join(sorted(FORBIDDEN_LAYERS))}"))

    if args.reference_lef:
        try:
            results.append(compare_lef(macro, read_lef(args.reference_lef), args.reference_lef))
        except Unchecked as error:
            results.append(("reference", False, f"could not run: {error}"))
    return results


def pin_outline(pin):
    """Direction and shapes of a pin, the shapes rounded and sorted."""
    shapes = sorted((shape[0], *(round(value, 4) for value in shape[1:])) for shape in pin["shapes"])
    return pin["direction"], shapes


def compare_lef(macro, reference, path):
    """Every pin and the outline of the abstract against another grade's."""
    problems = []
    if macro["size"] != reference["size"]:
        problems.append("SIZE {:g} x {:g} um, not {:g} x {:g} um".format(*macro["size"], *reference["size"]))
    problems += [f"{name} is not in the reference" for name in sorted(set(macro["pins"]) - set(reference["pins"]))]
    problems += [f"{name} is missing" for name in sorted(set(reference["pins"]) - set(macro["pins"]))]
    for name in sorted(set(macro["pins"]) & set(reference["pins"])):
        (direction, shapes), (expected_direction, expected_shapes) = (pin_outline(macro["pins"][name]),
                                                                     pin_outline(reference["pins"][name]))
        if direction != expected_direction:
            problems.append(f"{name} is {direction}, not {expected_direction}")
        elif shapes != expected_shapes:
            where = ", ".join("{} {:g} {:g} {:g} {:g}".format(*shape) for shape in shapes[:2])
            problems.append(f"{name} has {where or 'no shape'}, not as in the reference")
    return ("reference", not problems,
            summary(problems, f"{len(macro['pins'])} pins and the outline as in {shown(path)}"))


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.groups = {}, []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected and tokens[position] != expected):
            found = tokens[position] if position < len(tokens) else "the end"
            raise Unchecked(f"{path}: '{expected}' expected, found '{found}' at token {position}")
        position += 1
        return tokens[position - 1]

    def statement(parent):
        key = take()
        if tokens[position] == ":":
            take(":")
            value = []
            while tokens[position] != ";":
                value.append(take())
            take(";")
            parent.attributes[key] = " ".join(value).strip('"')
            return
        take("(")
        arguments = []
        while tokens[position] != ")":
            word = take()
            if word != ",":
                arguments.append(word.strip('"'))
        take(")")
        if tokens[position] == "{":
            take("{")
            group = Group(key, arguments[0] if arguments else "")
            while tokens[position] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.attributes[key] = arguments

    top = Group("file", "")
    try:
        statement(top)
    except IndexError:
        raise Unchecked(f"{path} ends inside a group")
    if position != len(tokens) or not top.find("library"):
        raise Unchecked(f"{path}: no single library group")
    return top.find("library")[0]


def check_liberty_ports(library, path, ports):
    cells = library.find("cell", "tdmr")
    if len(cells) != 1:
        return [(os.path.basename(path), False, "no cell tdmr")]
    cell = cells[0]
    pins = {group.name: group for group in cell.find("pin")}
    buses = {group.name: group for group in cell.find("bus")}
    problems = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            pin = pins.pop(name, None)
            if pin is None:
                problems.append(f"no pin {name}")
            elif pin.attributes.get("direction") != direction:
                problems.append(f"{name} is {pin.attributes.get('direction')}, not {direction}")
            continue
        bus = buses.pop(name, None)
        if bus is None:
            problems.append(f"no bus {name}")
            continue
        types = library.find("type", bus.attributes.get("bus_type"))
        shape = types and tuple(types[0].attributes.get(key) for key in ("bit_width", "bit_from", "bit_to"))
        if shape != (str(abs(msb - lsb) + 1), str(msb), str(lsb)):
            problems.append(f"bus {name} is {shape}, not [{msb}:{lsb}]")
        members = {group.name: group for group in bus.find("pin")}
        for bit in bits((name, direction, msb, lsb)):
            member = members.pop(bit, None)
            if member is None or member.attributes.get("direction", bus.attributes.get("direction")) != direction:
                problems.append(f"{bit} missing or not {direction}")
        problems += [f"{bit} is no bit of {name}" for bit in members]
    problems += [f"{name} is no port of the RTL" for name in list(pins) + list(buses)]
    clocks = [group.name for group in cell.find("pin") if group.attributes.get("clock") == "true"]
    if sorted(clocks) != ["clk_ch", "clk_fab"]:
        problems.append(f"clock pins are {', '.join(clocks) or 'none'}, not clk_ch and clk_fab")
    count = sum(len(bits(port)) for port in ports)
    return [(f"{os.path.basename(path)} ports", not problems,
             summary(problems, f"{count} port bits, clk_ch and clk_fab clocks"))]


def arcs_of(group):
    """Every timing group below a group."""
    found = []
    for inner in group.groups:
        found += [inner] if inner.kind == "timing" else arcs_of(inner)
    return found


def check_liberty_resets(library, path):
    """The reset pins are inputs without a timing group, and no arc of
    another pin is related to them."""
    cells = library.find("cell", "tdmr")
    if len(cells) != 1:
        return [(f"{os.path.basename(path)} resets", False, "no cell tdmr")]
    problems = []
    for name in RESETS:
        pins = cells[0].find("pin", name)
        if len(pins) != 1 or pins[0].attributes.get("direction") != "input":
            problems.append(f"{name} missing or not an input")
        elif pins[0].find("timing"):
            arcs = pins[0].find("timing")
            kinds = sorted({arc.attributes.get("timing_type", "combinational") for arc in arcs})
            plural = "s" if len(arcs) > 1 else ""
            problems.append(f"{name} has {len(arcs)} timing group{plural} ({', '.join(kinds)})")
    for group in cells[0].groups:
        if group.kind in ("pin", "bus") and group.name not in RESETS:
            related = [arc for arc in arcs_of(group)
                       if set(arc.attributes.get("related_pin", "").split()) & set(RESETS)]
            if related:
                plural = "s" if len(related) > 1 else ""
                problems.append(f"{group.name} has {len(related)} arc{plural} related to a reset")
    return [(f"{os.path.basename(path)} resets", not problems,
             summary(problems, "rst_ch_n and rst_fab_n inputs without a timing group"))]


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def session(args, name, corner, **views):
    environment = dict(os.environ, VIEWS_SESSION=name, VIEWS_CORNER=corner)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({f"VIEWS_{key.upper()}": os.path.abspath(need(path)) for key, path in views.items()})
    log = os.path.join(args.work, f"{name}_{corner}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.timer) + [SESSIONS], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, cwd=args.work, timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Unchecked(f"{name} session at {corner} timed out after {SESSION_TIMEOUT} s ({log})")
    lines = read(log).splitlines()
    if status != 0 or f"SESSION END {name} {corner}" not in lines:
        error = next((line for line in lines if line.startswith("SESSION ERROR")), f"exit status {status}")
        raise Unchecked(f"{name} session at {corner} failed: {error} ({log})")
    return lines


def func_constraints(args):
    """The functional mode without the ports' driving cell, as the models
    were written."""
    shared = os.path.join(ROOT, "constraints")
    place = os.path.relpath(os.path.realpath(args.constraints), os.path.realpath(shared))
    if place == os.pardir or place.startswith(os.pardir + os.sep):
        raise Unchecked(f"{shown(args.constraints)} is not inside {shown(shared)}")

    # The copies keep the layout of the constraints folder, because the mode
    # file of a grade sources tdmr.tcl from one folder up.
    folder = os.path.join(args.work, "constraints")
    shutil.rmtree(folder, ignore_errors=True)
    mode = os.path.normpath(os.path.join(folder, place, "func.sdc"))
    pairs = [(os.path.join(args.constraints, "func.sdc"), mode)]
    pairs += [(os.path.join(shared, name), os.path.join(folder, name))
              for name in sorted(os.listdir(shared)) if name.endswith(".tcl")]
    for source, copy in pairs:
        lines = read(source).splitlines(keepends=True)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.writelines(line for line in lines if "set_driving_cell" not in line)
    return mode


def wrapper(args, ports):
    """One instance of the model cell, its pins on ports of the same names."""
    declarations = [f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};"
                    for name, direction, msb, lsb in ports]
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in ports)
    path = os.path.join(args.work, "tdmr_top.v")
    with open(path, "w") as handle:
        handle.write(f"module tdmr_top ({', '.join(name for name, *_ in ports)});\n"
                     + "\n".join(declarations) + f"\n  tdmr u_block (\n{connections});\nendmodule\n")
    return path


def port_slacks(lines, where):
    """{(port, max|min): (slack, reference)} from the PORT lines."""
    found = {}
    for line in lines:
        if not line.startswith("PORT "):
            continue
        words = line.split()
        if len(words) == 4 and words[3] == "none":
            continue
        try:
            found[(words[1], words[2])] = (float(words[3]), float(words[4]))
        except (IndexError, ValueError):
            raise Unchecked(f"{where}: line not understood: {line}")
    if not found:
        raise Unchecked(f"{where}: no port slacks reported")
    return found


# ----------------------------------------------------------------------------
# Liberty timing against the flat block
# ----------------------------------------------------------------------------

def group_of(name, direction):
    for prefix, label in GROUPS:
        if name.startswith(prefix):
            return label if label in ("fmt_hold", "scan_in", "scan_out") else f"{label} {direction}s"
    return None


def compare_timing(args, ports, corner, role, library, sdc, top):
    """Worst setup and hold slack of each port group, flat and model, and
    the largest difference at one port."""
    netlist = os.path.join(args.handoff, "tdmr.v")
    spef = os.path.join(args.handoff, "tdmr.spef")
    lines = session(args, "flat", role, netlist=netlist, spef=spef, sdc=sdc)
    warnings = [line for line in lines if re.search(r"warning", line, re.I)]
    if warnings:
        raise Unchecked(f"the flat session at {corner} warned: {summary(warnings, '')}")
    flat = port_slacks(lines, f"flat {corner}")
    model = port_slacks(session(args, "model", role, lef=os.path.join(args.handoff, "tdmr.lef"),
                                liberty=os.path.join(args.handoff, library), wrapper=top, sdc=sdc),
                        f"model {corner}")

    # The flat block counts each budget from the clock arrival at a register
    # near the mean, and its output paths get back the common clock path of
    # that register and the launching one. The model knows neither, so its
    # slack is moved by the flat path's reference time less its own.
    compared, untimed, one_sided = {}, {}, {}
    for port in ports:
        label = group_of(*port[:2])
        if label is None:
            continue
        compared.setdefault(label, [])
        for bit in bits(port):
            for side in ("max", "min"):
                key = (bit, side)
                if key not in flat and key not in model:
                    untimed.setdefault(label, set()).add(bit)
                elif key not in flat or key not in model:
                    one_sided.setdefault(label, []).append(f"{bit} {side}")
                else:
                    (flat_slack, flat_reference), (model_slack, model_reference) = flat[key], model[key]
                    sign = -1 if (port[1] == "input") == (side == "max") else 1
                    moved = model_slack + sign * (flat_reference - model_reference)
                    compared[label].append((side, flat_slack, moved, f"{bit} {side}"))

    results = []
    table = [f"{'group':14} {'setup flat':>10} {'model':>8} {'hold flat':>10} {'model':>8} {'diff':>7}  port"]
    for label, entries in compared.items():
        worst = []
        for side in ("max", "min"):
            slacks = [entry[1:3] for entry in entries if entry[0] == side]
            worst += [min(slack[0] for slack in slacks), min(slack[1] for slack in slacks)] if slacks else [None] * 2
        if None in worst or label in one_sided:
            where = ", ".join(one_sided.get(label, [])[:3]) or "every port"
            results.append((f"{corner} {label}", False, f"timed on one side only or not at all: {where}"))
            continue
        _, flat_slack, moved, where = max(entries, key=lambda entry: abs(entry[2] - entry[1]))
        good = abs(moved - flat_slack) <= TOLERANCE
        detail = f"largest difference {moved - flat_slack:+.2f} ps at {where}"
        if label in untimed:
            detail += f", no path on either side from {', '.join(sorted(untimed[label]))}"
        results.append((f"{corner} {label}", good, detail))
        table.append(f"{label:14} {worst[0]:10.2f} {worst[1]:8.2f} {worst[2]:10.2f} {worst[3]:8.2f} "
                     f"{moved - flat_slack:+7.2f}  {where}")
    return results, table


def check_liberty(args, ports):
    results, tables = [], []
    sdc = func_constraints(args)
    top = wrapper(args, ports)
    for corner, role, library in CORNERS:
        try:
            path = os.path.join(args.handoff, library)
            model = read_liberty(path)
            results += check_liberty_ports(model, path, ports)
            results += check_liberty_resets(model, path)
            timing, table = compare_timing(args, ports, corner, role, library, sdc, top)
        except Unchecked as error:
            results.append((f"{corner} timing", False, f"could not run: {error}"))
            continue
        results += timing
        tables.append((f"Port slack at {corner} in ps, the model moved to the flat reference", table))
    return results, tables


# ----------------------------------------------------------------------------
# Netlist, scan chains and parasitics
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Ports, instances and the instance pins on each net of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    module = re.search(r"\bmodule\s+tdmr\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unchecked(f"no module tdmr in {path}")

    def net(word):
        return word.strip().lstrip("\\").strip()

    netlist = {"inputs": set(), "outputs": set(), "instances": {}, "pins": {}, "aliases": {}}
    for statement in module[1].split(";"):
        words = statement.split(None, 1)
        if not words or words[0] == "wire":
            continue
        if words[0] in ("input", "output"):
            match = re.fullmatch(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*", words[1])
            if not match:
                raise Unchecked(f"{path}: declaration '{statement.strip()}' not understood")
            msb, lsb = (int(match[1]), int(match[2])) if match[1] else (None, None)
            netlist[f"{words[0]}s"].update(bits((match[3], words[0], msb, lsb)))
        elif words[0] == "assign":
            left, right = (net(side) for side in words[1].split("=", 1))
            netlist["aliases"].setdefault(right, []).append(left)
            netlist["aliases"].setdefault(left, []).append(right)
        else:
            match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, re.S)
            if not match:
                raise Unchecked(f"{path}: statement '{statement.strip()[:60]}' not understood")
            cell, name = match[1], net(match[2])
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
                members = [net(word) for word in connection.strip().strip("{}").split(",") if word.strip()]
                if len(members) == 1 and not connection.strip().startswith("{"):
                    pins[pin] = members[0]
                else:
                    pins.update({f"{pin}[{len(members) - 1 - index}]": member for index, member in enumerate(members)})
            netlist["instances"][name] = (cell, pins)
            for pin, member in pins.items():
                netlist["pins"].setdefault(member, []).append((name, pin))
    return netlist


# Cells that a scan path may pass between two flip-flops: buffers,
# inverters and lockup latches, each with its input and output.
PASSING = ((re.compile(r"^(BUF|HB)"), "A", "Y"), (re.compile(r"^(INV|CKINVDC)"), "A", "Y"),
           (re.compile(r"^(DHL|DLL)"), "D", "Q"))


def scan_targets(netlist, start):
    """Scan inputs and scan outputs that a net reaches, each with the
    buffers, inverters and latches passed on the way."""
    found, pending, seen = [], [(start, (0, 0, 0))], set()
    while pending:
        current, passed = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist["outputs"] and current.startswith("scan_out["):
            found.append((current, passed))
        pending += [(alias, passed) for alias in netlist["aliases"].get(current, [])]
        for name, pin in netlist["pins"].get(current, []):
            cell, pins = netlist["instances"][name]
            if cell.startswith("SDF") and pin == "SI":
                found.append((name, passed))
            for kind, (pattern, into, out) in enumerate(PASSING):
                if pattern.match(cell) and pin == into and out in pins:
                    pending.append((pins[out], tuple(count + (index == kind) for index, count in enumerate(passed))))
    return found


def trace_chains(netlist, count):
    """Length, passed buffers, inverters and latches, and inversions of
    each chain."""
    chains, placed = [], set()
    for chain in range(count):
        current, length, passed = f"scan_in[{chain}]", 0, (0, 0, 0)
        while True:
            found = scan_targets(netlist, current)
            if len(found) != 1:
                names = ", ".join(target for target, _ in found[:3]) or "nothing"
                raise Unchecked(f"chain {chain}: net {current} reaches {len(found)} scan inputs or outputs ({names})")
            target, link = found[0]
            passed = tuple(total + step for total, step in zip(passed, link))
            if target.startswith("scan_out["):
                if target != f"scan_out[{chain}]":
                    raise Unchecked(f"chain {chain} ends at {target}")
                break
            if target in placed:
                raise Unchecked(f"chain {chain}: {target} is reached twice")
            placed.add(target)
            length += 1
            current = netlist["instances"][target][1].get("QN")
            if current is None:
                raise Unchecked(f"chain {chain}: {target} has no QN net")
        chains.append((chain, length, *passed, length + passed[1]))
    # A spare flip-flop keeps its scan enable and scan input on a low tie
    # cell and joins no chain (specification, section 14.5).
    tied = {pins.get("L") for cell, pins in netlist["instances"].values() if cell.startswith("TIELO")} - {None}
    outside = [name for name, (cell, pins) in netlist["instances"].items()
               if cell.startswith("SDF") and name not in placed
               and not (pins.get("SE") in tied and pins.get("SI") in tied)]
    if outside:
        raise Unchecked(f"{len(outside)} scan flip-flops on no chain, {outside[0]} among them")
    return chains


def check_netlist(args, ports):
    handoff = os.path.join(args.handoff, "tdmr.v")
    signed = os.path.join(args.final, "tdmr.v")
    same = filecmp.cmp(need(handoff), need(signed), shallow=False)
    results = [("netlist", same, f"{'identical to' if same else 'differs from'} {shown(signed)}")]

    count = len(bits(next(port for port in ports if port[0] == "scan_in")))
    try:
        chains = trace_chains(read_netlist(handoff), count)
        lengths = [entry[1] for entry in chains]
        results.append(("scan chains", True, f"{len(chains)} chains, {sum(lengths)} flip-flops, "
                                             f"{min(lengths)} to {max(lengths)} long"))
    except Unchecked as error:
        chains = []
        results.append(("scan chains", False, str(error)))
    table = [f"{'chain':>5} {'length':>6} {'buffers':>7} {'inverters':>9} {'latches':>7} {'inversions':>10}"]
    table += ["{:>5} {:>6} {:>7} {:>9} {:>7} {:>10}".format(*entry) for entry in chains]

    # Parasitics. A driver without load has no wire to extract, so it is let
    # through: adder outputs left open and unused memory read bits.
    lines = session(args, "annotation", "slow", netlist=handoff, spef=os.path.join(args.handoff, "tdmr.spef"))
    said = [line[5:] for line in lines if line.startswith("SAID ")]
    counts = [int(match[1]) for match in (re.fullmatch(r"Found (\d+) (?:partially )?unannotated drivers\.", line)
                                          for line in said) if match]
    listed = [line.split() for line in lines if line.startswith(("UNANNOTATED ", "PARTIAL "))]
    if len(counts) != 2 or sum(counts) != len(listed) or any(len(words) != 6 for words in listed):
        raise Unchecked("the annotation report is incomplete or not understood")
    problems = [f"{words[1]} unannotated, loads {words[5]}" for words in listed
                if words[0] == "PARTIAL" or words[5] != "0"]
    problems += [line for line in said if re.search(r"warning|error", line, re.I)]
    results.append(("parasitics", not problems, summary(problems, f"{len(listed)} drivers unannotated, none with a load")))

    kinds = {}
    for words in listed:
        kind = "unconnected pin" if words[3] == "-" else "net without load" if words[5] == "0" else "net with loads"
        kinds.setdefault((kind, words[1].rsplit("/", 1)[-1].split("[")[0]), []).append(words[1])
    exempt = [f"{'kind':18} {'pin':10} {'count':>5}  example"]
    exempt += [f"{kind:18} {pin:10} {len(names):>5}  {names[0]}" for (kind, pin), names in sorted(kinds.items())]
    return results, [("Scan chains of the hand-off netlist", table), ("Drivers without parasitics", exempt)]


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def check_sdc(args):
    results = []
    for mode in ("func", "shift"):
        lines = session(args, "constraints", "slow", netlist=os.path.join(args.handoff, "tdmr.v"),
                        sdc=os.path.join(args.handoff, f"tdmr_{mode}.sdc"))
        said = [line for line in lines if re.search(r"warning|not found", line, re.I)]
        results.append((f"{mode} mode", not said, summary(said, "read without a warning or an unmatched object")))
    return results, []


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of tdmr.")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--final", default=os.path.join(ROOT, "build", "final"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "views_check"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of the grade's func.sdc and shift.sdc")
    parser.add_argument("--reference-lef", help="abstract whose pins and outline the hand-off LEF must equal")
    parser.add_argument("--only", choices=CHECKS, action="append", help="run only this check (repeatable)")
    args = parser.parse_args()
    args.handoff, args.final, args.work, args.constraints = (
        os.path.abspath(path) for path in (args.handoff, args.final, args.work, args.constraints))
    if args.reference_lef:
        args.reference_lef = os.path.abspath(args.reference_lef)
    os.makedirs(args.work, exist_ok=True)

    failed = []
    report = []
    try:
        ports = rtl_ports(os.path.join(ROOT, "rtl", "tdmr.sv"))
        table = port_table(os.path.join(ROOT, "doc", "interface.rst"))
    except Unchecked as error:
        print(f"VIEWS FAIL: {error}")
        return 1
    runs = {"lef": lambda: (check_lef(args, ports, table), []), "liberty": lambda: check_liberty(args, ports),
            "netlist": lambda: check_netlist(args, ports), "sdc": lambda: check_sdc(args)}
    for name in args.only or CHECKS:
        try:
            results, tables = runs[name]()
        except (Unchecked, OSError, ValueError, IndexError, KeyError) as error:
            reason = error if isinstance(error, Unchecked) else repr(error)
            results, tables = [("check", False, f"could not run: {reason}")], []
        for title, lines in tables:
            report += ["", title, *lines]
        for item, good, detail in results:
            report.append(f"VIEWS {name} {item}: {'PASS' if good else 'FAIL'} {detail}")
            if not good and name not in failed:
                failed.append(name)
    report.append(f"VIEWS {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    text = "\n".join(report).strip("\n")
    print(text)
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
