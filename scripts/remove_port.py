#!/usr/bin/env python3
# ============================================================================
# remove_port.py : turn an output port of a netlist into a wire
# ============================================================================
#
# remove_port.py PORT NETLIST > NEW_NETLIST

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: remove_port.py PORT NETLIST")
    port, path = sys.argv[1:]
    text = open(path).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module header")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        sys.exit(f"{path}: no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text)
    if count != 1:
        sys.exit(f"{path}: {count} declarations of output {port}")
    sys.stdout.write(text)


main()
