#!/usr/bin/env python3
# ============================================================================
# netlist.py : flat structural netlist reader
# ============================================================================

import re

import cell_models

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")


def _net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def _bits(declaration):
    match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration, re.S)
    if not match:
        return [name.strip() for name in declaration.split(",")], None
    high, low, names = int(match[1]), int(match[2]), match[3]
    step = -1 if high >= low else 1
    indices = list(range(high, low + step, step))
    return [name.strip() for name in names.split(",")], indices


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins
        match = cell_models.FLAVOUR.match(cell)
        self.base = match[1] if match else cell

    def is_buffer(self):
        return bool(BUFFER.match(self.base))

    def is_inverter(self):
        return bool(INVERTER.match(self.base))

    def is_scan_flop(self):
        return self.base.startswith("SDF")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module")
        self.name = module[1]
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []

        for statement in module[3].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                names, indices = _bits(statement[len(keyword):])
                target = self.inputs if keyword == "input" else self.outputs
                for name in names:
                    if indices is None:
                        target.add(_net(name))
                    else:
                        target.update(f"{_net(name)}[{index}]" for index in indices)
            elif keyword == "assign":
                left, right = statement[len(keyword):].split("=", 1)
                self.aliases.append((_net(left), _net(right)))
            elif keyword not in ("wire", "reg", "supply0", "supply1", "tri"):
                self._instance(statement)

        # Ports, loads and drivers
        directions = {name: dict(ports) for name, ports in cell_models.kit_ports(cell_models.kit_files()).items()}
        self.loads = {}
        self.driver = {}
        for instance in self.instances:
            ports = directions.get(f"{instance.base}_ASAP7_75t_R", {})
            for pin, net in instance.pins.items():
                if isinstance(net, list):
                    continue
                if ports.get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            value = pin[2]
            if value.startswith("{"):
                pins[pin[1]] = [_net(part) for part in value[1:-1].split(",")]
            elif value:
                pins[pin[1]] = _net(value)
        self.instances.append(Instance(cell, _net(name), pins))
