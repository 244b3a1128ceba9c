#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cells of a layout against their plan
# ============================================================================

import argparse
import os
import re
import sys

from units_image import UNITS, Instance, assign_units, class_of

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAN = os.path.join(ROOT, "flow", "spares.plan")

KIT_LEF    = "asap7sc7p5t_28_R_1x_220121a.lef"
OTHER_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

REGISTERS   = ("SDFH", "DFF")
CLOCK_PORT  = "clk_ch"
CLOCK_NETS  = "clknet_"
TIE         = "tie"
NEAREST     = 20
SHOWN       = 8


def tie_net_name(group, tie):
    """The net of a group's tie cell, as flow/spares.tcl names it."""
    return f"spare_g{group:02d}_lo_{tie}"


# Master types that units_dump.tcl leaves out
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

SETTINGS = {"groups": int, "flavour": str, "tie_master": str, "ties": int,
            "iterations": int, "max_register_distance_um": float}

SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+?)_(\d+)")


class Failure(Exception):
    pass


def relative(path):
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, ROOT) if absolute.startswith(ROOT + os.sep) else path


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------


class Plan:
    def __init__(self, path):
        self.path = path
        self.settings = {}
        self.kinds = []
        if not os.path.isfile(path):
            raise Failure(f"no plan {path}")
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                line = text.strip()
                if not line or line.startswith("#"):
                    continue
                self.statement(path, number, line.split())

        missing = sorted(set(SETTINGS) - set(self.settings))
        if missing:
            raise Failure(f"{path}: no setting {' '.join(missing)}")
        if not self.kinds:
            raise Failure(f"{path}: no kind")
        if self.groups < 1 or self.ties < 1:
            raise Failure(f"{path}: groups and ties must be positive")
        for name, _, count, tie in self.kinds:
            if count < 1 or not 0 <= tie < self.ties:
                raise Failure(f"{path}: kind {name} has count {count} and tie {tie} of {self.ties}")

    def statement(self, path, number, words):
        where = f"{path}:{number}"
        if words[0] == "set" and len(words) == 3:
            name, value = words[1:]
            if name not in SETTINGS:
                raise Failure(f"{where}: unknown setting {name}")
            if name in self.settings:
                raise Failure(f"{where}: {name} is set twice")
            try:
                self.settings[name] = SETTINGS[name](value)
            except ValueError:
                raise Failure(f"{where}: {name} is not a {SETTINGS[name].__name__}: {value}")
        elif words[0] == "kind" and len(words) == 5:
            name, master = words[1:3]
            if not re.fullmatch(r"[a-z][a-z0-9]*", name) or name == TIE:
                raise Failure(f"{where}: kind name {name}")
            if name in (kind[0] for kind in self.kinds):
                raise Failure(f"{where}: kind {name} is given twice")
            try:
                count, tie = int(words[3]), int(words[4])
            except ValueError:
                raise Failure(f"{where}: count and tie must be integers")
            self.kinds.append((name, master, count, tie))
        else:
            raise Failure(f"{where}: cannot read '{' '.join(words)}'")

    @property
    def groups(self):
        return self.settings["groups"]

    @property
    def ties(self):
        return self.settings["ties"]

    @property
    def limit(self):
        return self.settings["max_register_distance_um"]

    def master(self, name):
        return f"{name}_ASAP7_75t_{self.settings['flavour']}"

    def kind_names(self):
        return [kind[0] for kind in self.kinds]

    def expected(self):
        """{cell name: (group, kind, master)} of every planned cell."""
        cells = {}
        for group in range(self.groups):
            for tie in range(self.ties):
                cells[f"spare_g{group:02d}_{TIE}_{tie}"] = (group, TIE, self.master(self.settings["tie_master"]))
            for name, master, count, _ in self.kinds:
                for index in range(count):
                    cells[f"spare_g{group:02d}_{name}_{index}"] = (group, name, self.master(master))
        return cells


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


class Macro:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in ("OUTPUT", "INOUT") and use not in ("POWER", "GROUND")]


def read_lef(path, macros):
    if not os.path.isfile(path):
        raise Failure(f"no LEF {path}")
    macro = pin = None
    properties = False
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            key = words[0]
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                properties = key == "PROPERTYDEFINITIONS"
                if key == "MACRO":
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if key == "END" and words[1:2] == [pin]:
                    pin = None
                elif key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif key == "USE":
                    macro.pins[pin][1] = words[1]
                continue
            if key == "CLASS":
                macro.kind = "_".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = [None, "SIGNAL"]
            elif key == "END" and words[1:2] == [macro.name]:
                if macro.width is None or macro.kind is None:
                    raise Failure(f"{path}: {macro.name} has no SIZE or CLASS")
                macro.pins = {name: tuple(value) for name, value in macro.pins.items()}
                macros[macro.name] = macro
                macro = None
    if macro is not None:
        raise Failure(f"{path}: {macro.name} has no END")


def kit_lef_dir():
    return os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7", "lef")


def read_macros():
    """Cells of the kit's R, L and SL LEF."""
    macros = {}
    for name in (KIT_LEF,) + OTHER_LEFS:
        read_lef(os.path.join(kit_lef_dir(), name), macros)
    return macros


def macro_of(macros, master):
    """A master of the kit's cell LEF, or a memory from a LEF of its own."""
    if master not in macros:
        path = os.path.join(kit_lef_dir(), master + ".lef")
        if not os.path.isfile(path):
            raise Failure(f"no LEF of {master} in {kit_lef_dir()}")
        read_lef(path, macros)
        if master not in macros:
            raise Failure(f"{path} does not describe {master}")
    return macros[master]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


class Net:
    __slots__ = ("name", "use", "pins", "ports")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.ports = []


# Sections passed over
SKIPPED = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS",
           "PROPERTYDEFINITIONS", "SLOTS", "STYLES", "PINPROPERTIES"}


class Layout:
    """Placed cells and net connectivity of a DEF file, read as a stream.
    Fill and taps are counted and not kept."""

    def __init__(self, path, macro_source):
        self.path = path
        self.dbu = None
        self.die = None
        self.placed = {}
        self.left_out = 0
        self.nets = []
        self.net_of = {}
        self.scanned = set()
        self.macros = {}
        self.macro_source = macro_source
        if not os.path.isfile(path):
            raise Failure(f"no DEF {path}")

        sections = set()
        with open(path) as handle:
            for text in handle:
                words = text.split()
                if not words:
                    continue
                key = words[0]
                if key == "COMPONENTS":
                    self.read_components(handle, int(words[1]))
                elif key == "NETS":
                    self.read_nets(handle, int(words[1]))
                elif key == "SCANCHAINS":
                    self.read_scan_chains(handle)
                elif key in SKIPPED:
                    for line in handle:
                        if line.split()[:2] == ["END", key]:
                            break
                    else:
                        raise Failure(f"{path}: no END {key}")
                elif key == "UNITS":
                    self.dbu = float(words[3])
                elif key == "DIEAREA":
                    points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = points[0::2], points[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    sections.add("END DESIGN")
                    break
                else:
                    continue
                sections.add(key)

        for needed in ("UNITS", "DIEAREA", "COMPONENTS", "NETS", "END DESIGN"):
            if needed not in sections:
                raise Failure(f"{path}: no {needed}")
        self.die = tuple(value / self.dbu for value in self.die)

    def statements(self, handle, section):
        """Statements of a section, each as its words."""
        words = []
        for text in handle:
            line = text.split()
            if not words and line[:2] == ["END", section]:
                return
            words += line
            if words and words[-1] == ";":
                yield words
                words = []
        raise Failure(f"{self.path}: no END {section}")

    def read_components(self, handle, stated):
        found = 0
        masters = {}
        for words in self.statements(handle, "COMPONENTS"):
            if words[0] != "-" or len(words) < 4:
                raise Failure(f"{self.path}: unparsed component '{' '.join(words[:8])}'")
            found += 1
            name, master = words[1], words[2]
            if master not in masters:
                masters[master] = self.macro(master)
            if masters[master].kind in LEFT_OUT:
                self.left_out += 1
                continue
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise Failure(f"{self.path}: unparsed placement of {name}")
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.placed[name] = (master, place)
        if found != stated:
            raise Failure(f"{self.path}: COMPONENTS says {stated}, found {found}")

    def macro(self, master):
        if master not in self.macros:
            self.macros[master] = self.macro_source(master)
        return self.macros[master]

    def read_nets(self, handle, stated):
        net = None
        connecting = False
        use = re.compile(r"\+ USE (\w+)")
        for text in handle:
            if net is None:
                words = text.split()
                if not words:
                    continue
                if words[:2] == ["END", "NETS"]:
                    break
                if words[0] != "-" or len(words) < 2:
                    raise Failure(f"{self.path}: unparsed net line '{text.strip()[:80]}'")
                net = Net(words[1])
                words = words[2:]
                connecting = True
            elif connecting:
                words = text.split()
            if connecting:
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise Failure(f"{self.path}: unparsed connection in net {net.name}")
                        first, second = words[index + 1], words[index + 2]
                        if first == "PIN":
                            net.ports.append(second)
                        elif first == "*":
                            raise Failure(f"{self.path}: net {net.name} connects every instance's {second}")
                        else:
                            net.pins.append((first, second))
                        index += 4
                    elif word in ("+", ";"):
                        connecting = False
                        break
                    else:
                        raise Failure(f"{self.path}: unparsed word '{word}' in net {net.name}")
            if not connecting:
                match = use.search(text)
                if match:
                    net.use = match[1]
                if text.rstrip().endswith(";"):
                    self.nets.append(net)
                    net = None
        else:
            raise Failure(f"{self.path}: no END NETS")
        if net is not None:
            raise Failure(f"{self.path}: net {net.name} has no end")
        if len(self.nets) != stated:
            raise Failure(f"{self.path}: NETS says {stated}, found {len(self.nets)}")
        for index, net in enumerate(self.nets):
            for pin in net.pins:
                self.net_of[pin] = index

    def read_scan_chains(self, handle):
        for words in self.statements(handle, "SCANCHAINS"):
            self.scanned.update(word for word in words if word.startswith("spare_"))

    # Geometry, in um
    def box(self, name):
        master, place = self.placed[name]
        if place is None:
            return None
        macro = self.macros[master]
        x, y, orient = place
        width, height = macro.width, macro.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    def centre(self, name):
        box = self.box(name)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def is_output(self, inst, pin):
        master = self.placed.get(inst, (None,))[0]
        if master is None:
            return False
        return pin in self.macros[master].outputs()

    def instances(self):
        """The cells as units_image.py takes them from a units dump, with
        their units assigned."""
        instances = {}
        for name, (master, place) in self.placed.items():
            box = self.box(name)
            if box is None:
                raise Failure(f"{self.path}: {name} is not placed")
            kind = self.macros[master].kind
            instances[name] = Instance(name, master, "BLOCK" if kind.startswith("BLOCK") else kind, box)
        for net in self.nets:
            if net.use in ("POWER", "GROUND"):
                continue
            driving, loaded = [], []
            for inst, pin in net.pins:
                if inst not in instances:
                    continue
                direction, use = self.macros[self.placed[inst][0]].pins.get(pin, (None, None))
                if use in ("POWER", "GROUND"):
                    continue
                if direction in ("OUTPUT", "INOUT"):
                    driving.append(instances[inst])
                elif direction == "INPUT" and pin not in ("SI", "SE"):
                    loaded.append(instances[inst])
            for driver in driving:
                driver.loads.extend(loaded)
            for load in loaded:
                load.drivers.extend(driving)
        assign_units(instances)
        return instances


def read_layout(path, macros=None):
    """A DEF file with the LEF of its masters."""
    macros = read_macros() if macros is None else macros
    return Layout(path, lambda master: macro_of(macros, master))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Results:
    def __init__(self):
        self.lines = []
        self.failed = []

    def say(self, text):
        self.lines.append(f"SPARES {text}")

    def check(self, topic, passed, text, details=()):
        self.lines.append(f"SPARES {topic} {text} {'PASS' if passed else 'FAIL'}")
        if not passed:
            self.failed.append(topic)
            details = list(details)
            for detail in details[:SHOWN]:
                self.lines.append(f"SPARES   {detail}")
            if len(details) > SHOWN:
                self.lines.append(f"SPARES   and {len(details) - SHOWN} more")


def unit_order(name):
    names = [unit for _, unit, _ in UNITS]
    return names.index(name) if name in names else len(names)


def check(def_path, plan, macros=None, wired_expected=0):
    """Results of every check of a DEF file against the plan, with
    wired_expected spares whose outputs a metal-only change has loaded."""
    results = Results()
    layout = read_layout(def_path, macros)
    results.say(f"def {relative(def_path)}: {len(layout.placed)} cells, {layout.left_out} fill and tap cells, "
                f"{len(layout.nets)} nets")
    results.say(f"plan {relative(plan.path)}: {plan.groups} groups of "
                + ", ".join(f"{count} {name}" for name, _, count, _ in plan.kinds)
                + f" and {plan.ties} {TIE}; register distance at most {plan.limit:g} um")

    # Cells and masters
    expected = plan.expected()
    found = {name: master for name, (master, _) in layout.placed.items() if name.startswith("spare_")}
    kinds = plan.kind_names() + [TIE]
    for kind in kinds:
        planned = [name for name, entry in expected.items() if entry[1] == kind]
        master = expected[planned[0]][2]
        present = [name for name in planned if name in found]
        wrong = [f"{name} is a {found[name]}" for name in present if found[name] != master]
        results.check(f"count {kind}", len(present) == len(planned) and not wrong,
                      f"{len(present)} of {len(planned)} {master}", wrong)
    unexpected = sorted(set(found) - set(expected))
    results.check("names", not unexpected, f"{len(unexpected)} spare_ cells outside the plan",
                  [f"{name} ({found[name]})" for name in unexpected])
    complete = []
    missing = []
    for group in range(plan.groups):
        absent = [name for name, entry in expected.items() if entry[0] == group and name not in found]
        missing += absent
        if not absent:
            complete.append(group)
    results.check("groups", len(complete) == plan.groups, f"{len(complete)} of {plan.groups} complete",
                  [f"no {name}" for name in missing])
    unplaced = sorted(name for name in found if layout.placed[name][1] is None)
    results.check("placed", not unplaced and len(found) == len(expected),
                  f"{len(found) - len(unplaced)} of {len(expected)} planned cells placed", unplaced)

    # Inputs on their group's tie net, the flip-flops' clock on the tree
    spares = {name: expected[name] for name in found if name in expected}

    # A spare is wired once a change loads its output; its inputs may then
    # sit on signals, and any left on the tie net stay there.
    wired = set()
    for name in spares:
        if spares[name][1] == TIE:
            continue
        for pin in layout.macros[found[name]].outputs():
            index = layout.net_of.get((name, pin))
            if index is None:
                continue
            net = layout.nets[index]
            if net.ports or any((inst, other) != (name, pin) for inst, other in net.pins):
                wired.add(name)
    by_group = {}
    for name in sorted(wired):
        group, kind, _ = spares[name]
        by_group.setdefault(group, []).append(kind)
    results.check("wired", len(wired) == wired_expected,
                  f"{len(wired)} of {wired_expected} expected spares wired by a change"
                  + (": " + ", ".join(f"g{group:02d} {' '.join(kinds)}" for group, kinds in sorted(by_group.items()))
                     if wired else ""),
                  sorted(wired))
    tie_of = {name: tie for name, _, _, tie in plan.kinds}
    tie_pin = {}
    for name, (group, kind, master) in spares.items():
        if kind == TIE:
            outputs = layout.macros[found[name]].outputs()
            if len(outputs) != 1:
                raise Failure(f"{found[name]} has {len(outputs)} outputs in its LEF")
            tie_pin[name] = outputs[0]
    planned_inputs = planned_clocks = planned_outputs = 0
    for _, master, count, _ in plan.kinds:
        macro = layout.macro(plan.master(master))
        clocks = [pin for pin in macro.inputs() if pin == "CLK" or macro.pins[pin][1] == "CLOCK"]
        planned_clocks += plan.groups * count * len(clocks)
        planned_inputs += plan.groups * count * (len(macro.inputs()) - len(clocks))
        planned_outputs += plan.groups * count * len(macro.outputs())
    tied = 0
    on_signals = 0
    clocked = 0
    bad_clocks = []
    floating = []
    wrong_net = []
    for name in sorted(spares):
        group, kind, _ = spares[name]
        if kind == TIE:
            continue
        macro = layout.macros[found[name]]
        tie = f"spare_g{group:02d}_{TIE}_{tie_of[kind]}"
        for pin in macro.inputs():
            index = layout.net_of.get((name, pin))
            net = None if index is None else layout.nets[index]
            if macro.pins[pin][1] == "CLOCK" or pin == "CLK":
                if net is None:
                    bad_clocks.append(f"{name} {pin} on no net")
                elif net.use == "CLOCK" or net.name.startswith(CLOCK_NETS) or net.name == CLOCK_PORT:
                    clocked += 1
                else:
                    bad_clocks.append(f"{name} {pin} on {net.name}, not a clock net")
                continue
            if net is None:
                floating.append(f"{name} {pin} on no net")
                continue
            drivers = [pin_name for pin_name in net.pins if layout.is_output(*pin_name)]
            if drivers == [(tie, tie_pin.get(tie))] and not net.ports:
                tied += 1
            elif name in wired and (drivers or net.ports):
                on_signals += 1
            else:
                shown = " ".join(f"{inst}/{driven}" for inst, driven in drivers) or "nothing"
                wrong_net.append(f"{name} {pin} on {net.name}, driven by {shown}"
                                 + (f" and ports {' '.join(net.ports)}" if net.ports else "") + f", not by {tie}")
    results.check("inputs", tied + on_signals == planned_inputs and not floating and not wrong_net,
                  f"{tied} of {planned_inputs} planned inputs on their group's planned tie net"
                  + (f", {on_signals} of wired spares on signals" if wired else ""), floating + wrong_net)
    results.check("clock", clocked == planned_clocks and not bad_clocks,
                  f"{clocked} of {planned_clocks} planned flip-flop clock pins on clock nets", bad_clocks)

    # Outputs unloaded
    outputs = loaded = 0
    loaded_pins = []
    for name in sorted(spares):
        if spares[name][1] == TIE:
            continue
        for pin in layout.macros[found[name]].outputs():
            outputs += 1
            index = layout.net_of.get((name, pin))
            if index is None:
                continue
            net = layout.nets[index]
            others = [f"{inst}/{other}" for inst, other in net.pins if (inst, other) != (name, pin)]
            if (others or net.ports) and name not in wired:
                loaded += 1
                loaded_pins.append(f"{name} {pin} on {net.name} with {' '.join(others + net.ports)}")
    wired_outputs = sum(len(layout.macros[found[name]].outputs()) for name in wired)
    results.check("outputs", loaded == 0 and outputs == planned_outputs,
                  f"{outputs - loaded - wired_outputs} of {planned_outputs} planned outputs unloaded"
                  + (f", {wired_outputs} of wired spares loaded" if wired else ""), loaded_pins)

    # Tie nets
    fanouts = []
    tie_problems = []
    for name in sorted(name for name in spares if spares[name][1] == TIE):
        index = layout.net_of.get((name, tie_pin[name]))
        if index is None:
            tie_problems.append(f"{name} {tie_pin[name]} on no net")
            continue
        net = layout.nets[index]
        group = spares[name][0]
        tie = int(name.rsplit("_", 1)[1])
        if net.name != tie_net_name(group, tie):
            tie_problems.append(f"{name} drives {net.name}, not {tie_net_name(group, tie)}")
        loads = [(inst, pin) for inst, pin in net.pins if (inst, pin) != (name, tie_pin[name])]
        for inst, pin in loads:
            entry = expected.get(inst)
            if entry is None or entry[0] != group or entry[1] == TIE or tie_of[entry[1]] != tie:
                tie_problems.append(f"{net.name} loads {inst}/{pin}")
        for port in net.ports:
            tie_problems.append(f"{net.name} reaches port {port}")
        fanouts.append((len(loads), net.name))
    fanouts.sort(key=lambda entry: (-entry[0], entry[1]))
    largest = ", ".join(f"{net} {count}" for count, net in fanouts[:3])
    results.check("tie_nets", not tie_problems and len(fanouts) == plan.groups * plan.ties,
                  f"{len(fanouts)} tie nets carry spare pins only, fanout largest {largest or '-'}, "
                  f"smallest {fanouts[-1][0] if fanouts else '-'}", tie_problems)
    chained = sorted(layout.scanned)
    results.check("scan", not chained, f"{len(chained)} spare cells in a scan chain", chained)

    # Units of the registers and of the groups
    instances = layout.instances()
    registers = [(name, layout.centre(name), class_of(instances[name]))
                 for name, (master, _) in layout.placed.items()
                 if master.startswith(REGISTERS) and not name.startswith("spare_")]
    if not registers:
        raise Failure(f"{def_path}: no register")
    group_unit = {}
    for group in range(plan.groups):
        members = [name for name in spares if spares[name][0] == group and layout.placed[name][1] is not None]
        if not members:
            continue
        centres = [layout.centre(name) for name in members]
        cx = sum(x for x, _ in centres) / len(centres)
        cy = sum(y for _, y in centres) / len(centres)
        nearest = sorted(registers, key=lambda entry: abs(entry[1][0] - cx) + abs(entry[1][1] - cy))[:NEAREST]
        votes = {}
        for _, _, unit in nearest:
            votes[unit] = votes.get(unit, 0) + 1
        unit = min(votes, key=lambda key: (-votes[key], unit_order(key), key))
        group_unit[group] = unit
        results.say(f"group g{group:02d} unit {unit} centre {cx:.1f} {cy:.1f} um, "
                    f"{votes[unit]} of the {len(nearest)} nearest registers")

    # Register to spare distance
    gate_kinds = plan.kind_names()
    sites = {kind: [] for kind in gate_kinds}
    for name, (group, kind, _) in spares.items():
        if kind in sites and layout.placed[name][1] is not None:
            sites[kind].append((layout.centre(name), name))
    worst = {}
    overall = {}
    counts_by_unit = {}
    for name, (x, y), unit in registers:
        counts_by_unit[unit] = counts_by_unit.get(unit, 0) + 1
        for kind in gate_kinds:
            if not sites[kind]:
                continue
            distance, spare = min((abs(sx - x) + abs(sy - y), spare) for (sx, sy), spare in sites[kind])
            key = (unit, kind)
            if distance > worst.get(key, -1.0):
                worst[key] = distance
            if kind not in overall or distance > overall[kind][0]:
                overall[kind] = (distance, name, spare, unit)
    units = sorted(counts_by_unit, key=lambda unit: (unit_order(unit), unit))
    for unit in units:
        results.say(f"distance unit {unit} registers {counts_by_unit[unit]} largest um "
                    + " ".join(f"{kind} {worst[(unit, kind)]:.1f}" for kind in gate_kinds if (unit, kind) in worst))
    for kind in gate_kinds:
        if kind not in overall:
            results.check(f"distance {kind}", False, f"no spare {kind} to measure {len(registers)} registers against")
            continue
        distance, name, spare, unit = overall[kind]
        beyond = [f"{unit_name} {value:.2f} um" for (unit_name, kind_name), value in worst.items()
                  if kind_name == kind and value > plan.limit]
        results.check(f"distance {kind}", distance <= plan.limit,
                      f"largest {distance:.2f} um of {plan.limit:g}, register {name} ({unit}) to {spare}", beyond)

    # Spares by unit of their group
    by_unit = {}
    for name, (group, kind, _) in spares.items():
        unit = group_unit.get(group, "unplaced")
        by_unit.setdefault(unit, {})
        by_unit[unit][kind] = by_unit[unit].get(kind, 0) + 1
    spare_units = sorted(by_unit, key=lambda unit: (unit_order(unit), unit))
    for unit in spare_units:
        groups = sum(1 for value in group_unit.values() if value == unit)
        results.say(f"by_unit {unit} groups {groups} " + " ".join(f"{kind} {by_unit[unit].get(kind, 0)}" for kind in kinds))

    results.tables = (kinds, gate_kinds, spare_units, by_unit, group_unit, units, counts_by_unit, worst)
    results.summary = (len(spares), len(complete), max((value[0] for value in overall.values()), default=None))
    return results


def write_table(path, plan, results):
    kinds, gate_kinds, spare_units, by_unit, group_unit, units, counts_by_unit, worst = results.tables
    with open(path, "w") as out:
        out.write("# Spare cells by kind and by unit of their group, generated by scripts/check_spares.py\n")
        out.write("\t".join(["unit", "groups"] + kinds + ["cells"]) + "\n")
        for unit in spare_units:
            groups = sum(1 for value in group_unit.values() if value == unit)
            counts = [by_unit[unit].get(kind, 0) for kind in kinds]
            out.write("\t".join([unit, str(groups)] + [str(count) for count in counts] + [str(sum(counts))]) + "\n")
        totals = [sum(by_unit[unit].get(kind, 0) for unit in spare_units) for kind in kinds]
        out.write("\t".join(["total", str(len(group_unit))] + [str(count) for count in totals]
                            + [str(sum(totals))]) + "\n")
        out.write(f"# Largest register to nearest spare distance by unit and kind, um, "
                  f"Manhattan between cell centres, limit {plan.limit:g}\n")
        out.write("\t".join(["unit", "registers"] + gate_kinds) + "\n")
        for unit in units:
            out.write("\t".join([unit, str(counts_by_unit[unit])]
                                + [f"{worst[(unit, kind)]:.2f}" if (unit, kind) in worst else "-"
                                   for kind in gate_kinds]) + "\n")
        largest = [[value for (_, kind_name), value in worst.items() if kind_name == kind] for kind in gate_kinds]
        out.write("\t".join(["all", str(sum(counts_by_unit.values()))]
                            + [f"{max(values):.2f}" if values else "-" for values in largest]) + "\n")


def run(def_path, plan_path, wired=0):
    """Lines of the check and its verdict; a check that cannot run fails."""
    try:
        plan = Plan(plan_path)
        results = check(def_path, plan, wired_expected=wired)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        return [f"SPARES FAIL cannot check: {error}"], False, None, None
    if results.failed:
        results.lines.append(f"SPARES FAIL {len(results.failed)} checks failed: {', '.join(results.failed)}")
        return results.lines, False, results, plan
    cells, groups, distance = results.summary
    results.lines.append(f"SPARES PASS {cells} spare cells in {groups} complete groups, "
                         f"largest register distance {distance:.2f} um of {plan.limit:g}")
    return results.lines, True, results, plan


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------


def damaged_copy(source, target, component=None, pins=()):
    """A copy of a DEF file without one component, or with some
    (instance, pin) connections taken off their nets. Returns the number
    of lines changed."""
    changed = 0
    section = None
    dropping = False
    patterns = [re.compile(r"\( %s \S+ \) ?" % re.escape(component))] if component else []
    patterns += [re.compile(r"\( %s %s \) ?" % (re.escape(inst), re.escape(pin))) for inst, pin in pins]
    with open(source) as handle, open(target, "w") as out:
        for text in handle:
            words = text.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                if section == "COMPONENTS" and component:
                    text = f"COMPONENTS {int(words[1]) - 1} ;\n"
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and component:
                if words[:2] == ["-", component]:
                    dropping = True
                if dropping:
                    dropping = words[-1] != ";"
                    changed += 1
                    continue
            elif section == "NETS" and "(" in text:
                edited = text
                for pattern in patterns:
                    edited = pattern.sub("", edited)
                if edited != text:
                    changed += 1
                    if not edited.strip():
                        continue
                    text = edited
            out.write(text)
    return changed


def self_test(def_path, plan_path, work, wired=0):
    os.makedirs(work, exist_ok=True)
    lines, passed, results, plan = run(def_path, plan_path, wired)
    print(f"SPARES SELF-TEST undamaged {relative(def_path)}: {lines[-1]}")
    if not passed:
        for line in lines:
            if " FAIL" in line or line.startswith("SPARES   "):
                print(f"  {line}")
        print("SPARES SELF-TEST FAIL: the undamaged DEF fails")
        return False

    # One gate of the first kind taken out, and one input of the last kind
    # left floating, in groups apart.
    first = plan.kinds[0]
    removed = f"spare_g{plan.groups // 3:02d}_{first[0]}_0"
    last = plan.kinds[-1]
    floating_cell = f"spare_g{2 * plan.groups // 3:02d}_{last[0]}_0"
    macro = macro_of(read_macros(), plan.master(last[1]))
    pin = [name for name in macro.inputs() if name != "CLK" and macro.pins[name][1] != "CLOCK"][0]
    cases = [("removed", f"{removed} taken out", {"component": removed}),
             ("floating", f"{floating_cell} {pin} taken off its tie net", {"pins": [(floating_cell, pin)]})]

    caught = 0
    for label, what, damage in cases:
        target = os.path.join(work, f"{label}.def")
        changed = damaged_copy(def_path, target, **damage)
        if changed == 0:
            print(f"SPARES SELF-TEST {label}: could not damage the copy ({what})")
            continue
        lines, passed, _, _ = run(target, plan_path, wired)
        print(f"SPARES SELF-TEST {label} ({what}, {changed} lines changed): {lines[-1]}")
        for line in lines[:-1]:
            if line.endswith(" FAIL") or line.startswith("SPARES   ") or "cannot check" in line:
                print(f"  {line}")
        if not passed:
            caught += 1
    verdict = "PASS" if caught == len(cases) else "FAIL"
    print(f"SPARES SELF-TEST {verdict}: {caught} of {len(cases)} damaged copies failed")
    return caught == len(cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--report")
    parser.add_argument("--table")
    parser.add_argument("--self-test", metavar="WORK")
    parser.add_argument("--wired", type=int, default=0, metavar="COUNT",
                        help="spares whose outputs a metal-only change has loaded (default 0)")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test(arguments.def_path, arguments.plan, arguments.self_test, arguments.wired) else 1

    lines, passed, results, plan = run(arguments.def_path, arguments.plan, arguments.wired)
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    if arguments.table:
        if results is None:
            with open(arguments.table, "w") as out:
                out.write(f"# {lines[-1]}\n")
        else:
            write_table(arguments.table, plan, results)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
