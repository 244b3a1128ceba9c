#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for netlist simulation
# ============================================================================
#
# cell_models.py NETLIST OUTPUT.v

import glob
import os
import re
import sys

# Flip-flop and latch outputs leave 10 ps after the clock. With zero-delay
# cells a gated clock arrives some delta cycles after its root, and a
# flip-flop on the root can otherwise shoot through to one behind a gate.
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_TO_OUTPUT_NS = 0.01

FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_directory():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(home, "platforms", "asap7", "verilog", "stdcell")


def kit_files():
    files = sorted(glob.glob(os.path.join(kit_directory(), "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"no RVT cell models in {kit_directory()}")
    return files


def kit_ports(files):
    """Port names and directions of every kit module, in header order."""
    modules = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            order = [port.strip() for port in header.split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in declaration[2].split(","):
                    direction[port.strip()] = declaration[1]
            modules[name] = [(port, direction.get(port)) for port in order]
    return modules


def wrapper(cell, base, ports):
    lines = [f"module {cell} ({', '.join(port for port, _ in ports)});"]
    sequential = SEQUENTIAL.match(base)
    connections = []
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
        if direction == "output" and sequential:
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) {port} = {port}_cell;")
            connections.append(f".{port}({port}_cell)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def write_wrappers(netlist, output):
    """The kit models its RVT cells alone, so each LVT or SLVT cell of the
    netlist becomes a wrapper around the RVT model of the same function.
    Returns the kit files to compile with the wrappers."""
    files = kit_files()
    modules = kit_ports(files)
    used = {(base, flavour) for base, flavour in FLAVOUR.findall(open(netlist).read())}

    text = ["`timescale 1ns/10ps", ""]
    missing = []
    for base, flavour in sorted(used):
        if PHYSICAL.match(base):
            text.append(f"module {base}_ASAP7_75t_{flavour} ();\nendmodule")
            text.append("")
            continue
        if flavour == "R":
            if f"{base}_ASAP7_75t_R" not in modules:
                missing.append(f"{base}_ASAP7_75t_R")
            continue
        ports = modules.get(f"{base}_ASAP7_75t_R")
        if ports is None or any(direction is None for _, direction in ports):
            missing.append(f"{base}_ASAP7_75t_{flavour}")
            continue
        text.append(wrapper(f"{base}_ASAP7_75t_{flavour}", base, ports))
        text.append("")
    if missing:
        sys.exit(f"no kit model for: {' '.join(missing)}")
    with open(output, "w") as handle:
        handle.write("\n".join(text))
    return files


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py NETLIST OUTPUT.v")
    for path in write_wrappers(sys.argv[1], sys.argv[2]):
        print(path)


if __name__ == "__main__":
    main()
