#!/usr/bin/env python3
# ============================================================================
# liberty_diff.py : port arcs of two timing models of the block, compared
# ============================================================================

"""Compare the first table value of every timing arc of each port between
two Liberty models of the block (a released one and its ECO level's), and
print the range of the differences by port bus and arc kind, in the
models' time unit. Exit 1 when a port or arc of the first model is missing
from the second."""

import argparse
import re
import sys

PIN = re.compile(r'pin\s*\(\s*"?([A-Za-z_]\w*(?:\[\d+\])?)"?\s*\)\s*\{')
TIMING = re.compile(r"timing\s*\(\s*\)\s*\{")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group(text, start):
    depth, index = 1, start
    while depth:
        if index >= len(text):
            raise ValueError("a group is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def arcs(path):
    text = open(path).read()
    ports = {}
    for pin in PIN.finditer(text):
        body = group(text, pin.end())
        values = {}
        for timing in TIMING.finditer(body):
            arc = group(body, timing.end())
            kind = re.search(r'timing_type\s*:\s*"?(\w+)', arc)
            related = re.search(r'related_pin\s*:\s*"?([\w\[\]]+)', arc)
            for table in TABLES:
                found = re.search(table + r'\s*\(\w*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"', arc)
                if found:
                    key = (kind[1] if kind else "combinational", related[1] if related else "", table)
                    values[key] = float(found[1].split(",")[0])
        ports[pin[1]] = values
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--alone", nargs="*", default=[], help="ports reported alone, not with their bus")
    args = parser.parse_args()

    try:
        reference, other = arcs(args.reference), arcs(args.other)
    except (OSError, ValueError) as error:
        print(f"ARC FAIL cannot read the models: {error}")
        return 1
    missing = []
    ranges = {}
    for port, values in reference.items():
        for key, value in values.items():
            if key not in other.get(port, {}):
                missing.append(f"{port} {' '.join(key)}")
                continue
            bus = port if port in args.alone else re.sub(r"\[\d+\]$", "", port)
            name = (bus, key[0])
            low, high = ranges.get(name, (0.0, 0.0))
            delta = other[port][key] - value
            ranges[name] = (min(low, delta), max(high, delta))
    for (bus, kind), (low, high) in sorted(ranges.items()):
        print(f"ARC {bus:16} {kind:16} {low:+7.1f} {high:+7.1f}")
    for line in missing:
        print(f"ARC missing {line}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
