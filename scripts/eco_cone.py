#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : fan-in cones of a functional ECO as a Tcl edit list
# ============================================================================
#
# eco_cone.py --patched SYNTH.v --start FINAL.v --out EDITS.tcl [--lef MACRO.lef ...]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
PREFIX = "eco1_"

# Each plain flip-flop becomes the scan flip-flop that the flow swaps in
# after the floorplan (scan_cell_map of the layout settings).
SCAN_MASTERS = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}


class EcoError(RuntimeError):
    pass


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def macro_outputs(lef_files):
    """Output pin names of each macro, from its LEF."""
    outputs = {}
    for path in lef_files:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            names = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+(\S+)", macro[2], re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin[2]):
                    names.add(pin[1])
            outputs[macro[1]] = names
    return outputs


def add_macro_drivers(design, outputs):
    """Drivers of nets on macro output buses, which the reader leaves out."""
    for instance in design.instances:
        names = outputs.get(instance.cell)
        if names is None:
            continue
        for pin, value in instance.pins.items():
            nets = value if isinstance(value, list) else [value]
            for position, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - position}]" if isinstance(value, list) else pin
                if bit in names:
                    design.driver[net] = (instance, bit)
                elif isinstance(value, list):
                    design.loads.setdefault(net, []).append((instance, bit))


def is_sequential(instance, macros):
    return bool(SEQUENTIAL.match(instance.base)) or instance.cell in macros


def is_register(instance):
    return instance.base.startswith(("DFF", "SDF"))


def odb_name(name):
    """Instance names keep their brackets escaped in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


def net_label(name):
    label = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
    return PREFIX + label


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def cone(design, macros, net, cells):
    """Collects in cells the combinational cells behind a net, cut at
    sequential cells, macros and ports."""
    pending = [net]
    while pending:
        current = pending.pop()
        if current in design.inputs:
            continue
        driver = design.driver.get(current)
        if driver is None:
            raise EcoError(f"net {current} has no driver")
        instance, _ = driver
        if is_sequential(instance, macros):
            continue
        if instance.name in cells:
            continue
        cells[instance.name] = instance
        for pin, value in instance.pins.items():
            if not isinstance(value, list) and design.driver.get(value) != (instance, pin):
                pending.append(value)


def data_pins(instance):
    if CLOCK_GATE.match(instance.base):
        return ["ENA"]
    return ["D"]


def reached(design, macros, net):
    """Sequential pins and output ports that a net reaches through
    combinational cells."""
    pins, ports = [], set()
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.outputs:
            ports.add(current)
        for instance, pin in design.loads.get(current, []):
            if is_sequential(instance, macros):
                pins.append((instance, pin))
                continue
            for output, value in instance.pins.items():
                if not isinstance(value, list) and design.driver.get(value) == (instance, output):
                    pending.append(value)
    return pins, ports


def find_changes(patched, start, macros):
    """New sequential cells, and the start's registers whose data cone now
    reads one of them."""
    start_names = {instance.name for instance in start.instances}
    new = [instance for instance in patched.instances
           if is_sequential(instance, macros) and instance.name not in start_names]
    if any(instance.cell in macros for instance in new):
        raise EcoError("the patch adds a macro")
    new_outputs = set()
    for instance in new:
        for pin, net in instance.pins.items():
            if patched.driver.get(net) == (instance, pin):
                new_outputs.add(net)

    changed = {}
    for net in sorted(new_outputs):
        pins, ports = reached(patched, macros, net)
        if ports:
            raise EcoError(f"output {sorted(ports)[0]} now reads a new register, which the edit list does not cover")
        for instance, pin in pins:
            if instance.name not in start_names:
                continue
            if instance.cell in macros or not is_register(instance) or pin not in data_pins(instance):
                raise EcoError(f"{instance.name}/{pin} now reads a new cell, which the edit list does not cover")
            changed[instance.name] = instance
    return new, [changed[name] for name in sorted(changed)], new_outputs


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

def resolve(patched, start, macros, net, new_outputs, copied, pin_name):
    """Where a pin of the patch takes its net in the start database."""
    if net in patched.inputs:
        if pin_name == "CLK":
            return ["clock", net]
        if net == "scan_en":
            return ["scan_enable"]
        loads = start.loads.get(net, [])
        if len(loads) != 1 or not loads[0][0].is_buffer():
            raise EcoError(f"input {net} has no single port buffer in the start")
        return ["port", net]
    if net in new_outputs:
        return ["new", net_label(net)]
    driver = patched.driver.get(net)
    if driver is None:
        raise EcoError(f"net {net} has no driver")
    instance, pin = driver
    if instance.name in copied:
        return ["new", net_label(net)]
    original = start.by_name.get(instance.name)
    if original is None:
        raise EcoError(f"{instance.name} is absent from the start")
    if pin not in original.pins and instance.cell not in macros:
        raise EcoError(f"{instance.name} has no pin {pin} in the start ({original.cell})")
    if is_register(instance) and is_register(original) and pin != "QN":
        raise EcoError(f"{instance.name}/{pin}: the start's scan flip-flop has QN only")
    return ["pin", odb_name(instance.name), pin]


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, list):
        return tcl_list(item)
    if re.fullmatch(r"[A-Za-z0-9_.:]+", item):
        return item
    return "{" + item + "}"


def write_edits(path, patched, start, macros, new, changed, new_outputs, sources):
    cells = {}
    for instance in new + changed:
        for pin in data_pins(instance):
            cone(patched, macros, instance.pins[pin], cells)
    copied = set(cells)

    connections = []
    for instance in sorted(cells.values(), key=lambda item: item.name):
        for pin, net in sorted(instance.pins.items()):
            connections.append([net_label(instance.name), pin,
                                resolve(patched, start, macros, net, new_outputs, copied, pin)])
    for instance in new:
        for pin, net in sorted(instance.pins.items()):
            connections.append([odb_name(instance.name), pin,
                                resolve(patched, start, macros, net, new_outputs, copied, pin)])
    for instance in changed:
        for pin in data_pins(instance):
            connections.append([odb_name(instance.name), pin,
                                resolve(patched, start, macros, instance.pins[pin], new_outputs, copied, pin)])

    registers = [instance for instance in new if is_register(instance)]
    gates = [instance for instance in new if CLOCK_GATE.match(instance.base)]
    unknown = [instance.cell for instance in registers if instance.cell not in SCAN_MASTERS]
    if unknown:
        raise EcoError(f"no scan flip-flop for {unknown[0]}")

    lines = [
        "# Generated by scripts/eco_cone.py from",
        f"# {sources[0]} (patched) and {sources[1]} (start).",
        f"# {len(cells)} cone cells, {len(registers)} flip-flops, {len(gates)} clock gates,"
        f" {len(changed)} changed registers.",
        "",
        "set eco_cells {",
    ]
    lines += [f"    {tcl_list([net_label(instance.name), instance.cell])}"
              for instance in sorted(cells.values(), key=lambda item: item.name)]
    lines += ["}", "", "set eco_registers {"]
    lines += [f"    {tcl_list([odb_name(instance.name), SCAN_MASTERS[instance.cell]])}" for instance in registers]
    lines += ["}", "", "set eco_gates {"]
    lines += [f"    {tcl_list([odb_name(instance.name), instance.cell])}" for instance in gates]
    lines += ["}", "", "set eco_changed {"]
    lines += [f"    {tcl_word(odb_name(instance.name))}" for instance in changed]
    lines += ["}", "", "set eco_connections {"]
    lines += [f"    {tcl_list(connection)}" for connection in connections]
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cells, registers, gates


def main():
    parser = argparse.ArgumentParser(description="Write the edit list that brings the changed registers' "
                                                 "fan-in cones of a patched netlist into the start database.")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for its output pins")
    parser.add_argument("--out", required=True, help="Tcl edit list to write")
    arguments = parser.parse_args()

    outputs = macro_outputs(arguments.lef)
    macros = set(outputs)
    try:
        patched = Netlist(arguments.patched)
        start = Netlist(arguments.start)
        add_macro_drivers(patched, outputs)
        add_macro_drivers(start, outputs)
        start.by_name = {instance.name: instance for instance in start.instances}
        new, changed, new_outputs = find_changes(patched, start, macros)
        if not new:
            raise EcoError("the patched netlist has no new register or clock gate")
        cells, registers, gates = write_edits(arguments.out, patched, start, macros, new, changed, new_outputs,
                                              (arguments.patched, arguments.start))
    except (EcoError, ValueError, KeyError) as error:
        print(f"ECO FAIL: {error}")
        return 1

    for instance in new:
        print(f"ECO new {instance.cell} {instance.name}")
    for instance in changed:
        print(f"ECO changed {instance.name}")
    print(f"ECO {len(cells)} cone cells, {len(registers)} flip-flops, {len(gates)} clock gates, "
          f"{len(cells) + len(registers) + len(gates)} cells in all, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
