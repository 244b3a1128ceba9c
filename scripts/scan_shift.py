#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
#
# scan_shift.py --simulator COMMAND [--work DIR] NETLIST

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models
from netlist import Netlist

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tests", "scan", "scan_shift_tb.sv")
MACROS = os.path.join(REPOSITORY, "rtl", "macros")
CHAINS = 16


class ChainError(RuntimeError):
    pass


# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

def reach(design, aliases, net):
    """Scan inputs and scan outputs that a net reaches through buffers and
    inverters, each with the inverters and buffers passed."""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inverters, buffers = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.outputs and current.startswith("scan_out["):
            found.append((current, inverters, buffers))
        for alias in aliases.get(current, []):
            pending.append((alias, inverters, buffers))
        for instance, pin in design.loads.get(current, []):
            if instance.is_scan_flop() and pin == "SI":
                found.append((instance, inverters, buffers))
            elif (instance.is_buffer() or instance.is_inverter()) and pin == "A":
                output = instance.pins.get("Y")
                if output:
                    pending.append((output, inverters + instance.is_inverter(), buffers + instance.is_buffer()))
    return found


def clock_root(design, net):
    """Clock port behind a flip-flop's clock pin, through buffers, inverters
    and clock gates."""
    for _ in range(64):
        if net in design.inputs:
            return net
        driver = design.driver.get(net)
        if driver is None:
            return None
        instance, _ = driver
        net = instance.pins.get("CLK", instance.pins.get("A"))
        if net is None or isinstance(net, list):
            return None
    return None


def tied_low(design, net):
    """Whether a low tie cell drives the net."""
    if net is None or isinstance(net, list):
        return False
    driver = design.driver.get(net)
    return driver is not None and driver[0].base.startswith("TIELO")


def trace_chains(design):
    aliases = {}
    for left, right in design.aliases:
        aliases.setdefault(right, []).append(left)

    chains = []
    placed = set()
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in design.inputs or scan_out not in design.outputs:
            raise ChainError(f"no port {scan_in} or {scan_out}")
        flops = []
        inverters = 0
        buffers = 0
        net = scan_in
        source = scan_in
        while True:
            found = reach(design, aliases, net)
            scan_inputs = [entry for entry in found if not isinstance(entry[0], str)]
            ports = [entry for entry in found if isinstance(entry[0], str)]
            if len(scan_inputs) + len(ports) != 1:
                names = [entry[0] if isinstance(entry[0], str) else entry[0].name for entry in found]
                raise ChainError(f"chain {chain}: {source} reaches {len(names)} scan inputs or outputs "
                                 f"({', '.join(names[:4]) or 'none'})")
            target, link_inverters, link_buffers = found[0]
            inverters += link_inverters
            buffers += link_buffers
            if ports:
                if target != scan_out:
                    raise ChainError(f"chain {chain}: {source} reaches {target}")
                break
            if target.name in placed:
                raise ChainError(f"chain {chain}: {target.name} is reached twice")
            placed.add(target.name)
            flops.append(target)
            net = target.pins.get("QN")
            source = target.name
            if net is None:
                raise ChainError(f"chain {chain}: {target.name} has no QN net")

        domains = sorted({clock_root(design, flop.pins.get("CLK")) or "unknown" for flop in flops})
        chains.append({
            "chain": chain,
            "length": len(flops),
            "inverters": inverters,
            "buffers": buffers,
            "inversions": len(flops) + inverters,
            "domains": domains,
            "first": flops[0].name if flops else "",
            "last": flops[-1].name if flops else "",
        })

    # A spare flip-flop keeps its scan enable and scan input on a tie cell,
    # so it shifts nothing and joins no chain (specification, section 14.5).
    outside = [instance for instance in design.instances if instance.is_scan_flop() and instance.name not in placed]
    spares = [instance for instance in outside
              if all(tied_low(design, instance.pins.get(pin)) for pin in ("SE", "SI"))]
    outside = [instance.name for instance in outside if instance not in spares]
    if outside:
        raise ChainError(f"{len(outside)} scan flip-flops are on no chain, {outside[0]} among them")
    design.spare_flops = len(spares)
    for entry in chains:
        if len(entry["domains"]) != 1 or entry["domains"][0] == "unknown":
            raise ChainError(f"chain {entry['chain']} is clocked from {', '.join(entry['domains'])}")
    return chains


def report_chains(chains, path):
    lines = [f"{'chain':>5} {'clock':8} {'length':>6} {'link inverters':>14} {'link buffers':>12} "
             f"{'inversions':>10} {'scan_out':9} first / last"]
    for entry in chains:
        polarity = "inverted" if entry["inversions"] % 2 else "true"
        lines.append(f"{entry['chain']:>5} {entry['domains'][0]:8} {entry['length']:>6} {entry['inverters']:>14} "
                     f"{entry['buffers']:>12} {entry['inversions']:>10} {polarity:9} "
                     f"{entry['first']} / {entry['last']}")
    lines.append(f"{sum(entry['length'] for entry in chains)} scan flip-flops on {len(chains)} chains")
    text = "\n".join(lines)
    print(text)
    with open(path, "w") as handle:
        handle.write(text + "\n")


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def simulate(arguments, chains, work):
    cells = os.path.join(work, "cells.v")
    files = [os.path.abspath(path) for path in cell_models.write_wrappers(arguments.netlist, cells)]
    files += [cells]
    files += sorted(os.path.join(MACROS, name) for name in os.listdir(MACROS) if name.endswith(".sv"))
    files += [os.path.abspath(arguments.netlist), BENCH]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="scan_shift_tb"))
    for entry in chains:
        command.append(f"+length_{entry['chain']}={entry['length']}")
        command.append(f"+invert_{entry['chain']}={entry['inversions'] % 2}")
    with open(os.path.join(work, "simulate.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")

    log = os.path.join(work, "simulate.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY).returncode
    text = open(log).read()
    results = {int(match[1]): match for match in
               re.finditer(r"^SCAN chain (\d+) arrival (\S+) matched (\d+) of (\d+) (PASS|FAIL)", text, re.M)}
    for chain in sorted(results):
        print(results[chain][0])
    verdict = re.findall(r"^SCAN (PASS|FAIL)$", text, re.M)

    problems = []
    if status != 0:
        problems.append(f"simulator exit status {status}")
    if len(results) != CHAINS:
        problems.append(f"{len(results)} of {CHAINS} chains reported")
    if verdict != ["PASS"]:
        problems.append("no passing verdict from the bench")
    failed = [chain for chain, match in results.items() if match[5] != "PASS"]
    if failed:
        problems.append(f"chains {', '.join(map(str, failed))} missed the pattern")
    if len(results) != CHAINS:
        print("\n".join(text.splitlines()[-15:]))
    return problems, log


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "verif", "scan-shift"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"SCAN-SHIFT FAIL: no netlist at {arguments.netlist}")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        design = Netlist(arguments.netlist)
        chains = trace_chains(design)
    except (ChainError, ValueError) as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        return 1
    report_chains(chains, os.path.join(work, "chains.txt"))
    if design.spare_flops:
        print(f"{design.spare_flops} spare scan flip-flops with SE and SI on a low tie cell, on no chain")

    problems, log = simulate(arguments, chains, work)
    if problems:
        print(f"SCAN-SHIFT FAIL: {'; '.join(problems)} (log {log})")
        return 1
    print(f"SCAN-SHIFT PASS: {len(chains)} chains shifted in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
