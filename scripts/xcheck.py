#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check of the RTL or a netlist
# ============================================================================
#
# xcheck.py --simulator COMMAND [--work DIR] RTL_FOLDER|NETLIST

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tests", "xcheck", "xcheck_tb.sv")
OUTPUTS = 9


def macro_models(folder):
    macros = os.path.join(folder, "macros")
    if not os.path.isdir(macros):
        macros = os.path.join(REPOSITORY, "rtl", "macros")
    return sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".sv"))


def rtl_files(folder, design_file):
    design = json.load(open(os.path.join(REPOSITORY, design_file)))
    files = []
    for path in design["files"]:
        if path != "rtl" and not path.startswith("rtl/") and "/rtl/" not in path:
            sys.exit(f"design file {path} lies outside an rtl folder")
        files.append(os.path.join(folder, path.rsplit("rtl/", 1)[1]))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing RTL: {' '.join(missing)}")
    return cell_models.kit_files() + macro_models(folder) + files


def netlist_files(netlist, work):
    cells = os.path.join(work, "cells.v")
    kit = cell_models.write_wrappers(netlist, cells)
    return kit + [cells] + macro_models(os.path.join(REPOSITORY, "rtl")) + [netlist]


def main():
    parser = argparse.ArgumentParser(description="Check the outputs of tdmr for unknowns after reset from power-up.")
    parser.add_argument("source", help="RTL folder or netlist")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "verif", "xcheck"))
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    arguments = parser.parse_args()

    source = os.path.abspath(arguments.source)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if os.path.isdir(source):
        files = rtl_files(source, arguments.design)
    elif os.path.isfile(source):
        files = netlist_files(source, work)
    else:
        print(f"XCHECK FAIL: no RTL folder or netlist at {arguments.source}")
        return 1

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [BENCH]) + "\n")
    command = shlex.split(arguments.simulator.format(files=file_list, top="xcheck_tb"))
    with open(os.path.join(work, "simulate.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")

    log = os.path.join(work, "simulate.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY).returncode
    text = open(log).read()
    lines = re.findall(r"^XCHECK .*$", text, re.M)
    print("\n".join(lines))

    outputs = [line for line in lines if line.startswith("XCHECK output ")]
    verdict = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    problems = []
    if status != 0:
        problems.append(f"simulator exit status {status}")
    if len(outputs) != OUTPUTS:
        problems.append(f"{len(outputs)} of {OUTPUTS} outputs reported")
    if verdict != ["XCHECK PASS"]:
        problems.append("no passing verdict from the bench")
    if problems:
        if not lines:
            print("\n".join(text.splitlines()[-15:]))
        print(f"XCHECK FAIL: {'; '.join(problems)} (log {log})")
        return 1
    print(f"XCHECK PASS: every output known after reset in {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
