#!/usr/bin/env python3
# ============================================================================
# spef_compare.py : two SPEF files equal but for cell thresholds
# ============================================================================

"""Compare the parasitics of a layout whose cells changed threshold with
those of its start, net by net. Each net must have the same connections,
with a cell named in any threshold flavour, and the same total
capacitance within TOLERANCE (relative), and the header and name map must
be equal. Exit 1 on any other difference. The extractor may split a net
into other nodes, so the capacitances and resistances themselves are only
reported: the nets whose element counts differ, or whose values, compared
as sorted lists, differ by more than TOLERANCE."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SECTIONS = ("*CONN", "*CAP", "*RES")
SHOWN = 5

# The extraction of an unchanged layout can differ in the sixth digit.
TOLERANCE = 1e-4


def read(path):
    """Header lines up to the first net, and each net's total and its
    connection, capacitance and resistance values."""
    header, nets = [], {}
    net = section = None
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "*D_NET":
                net = {"total": float(fields[2]), "*CONN": [], "*CAP": [], "*RES": []}
                if fields[1] in nets:
                    raise ValueError(f"{path}: net {fields[1]} twice")
                nets[fields[1]] = net
                section = None
            elif net is None:
                header.append(text.rstrip("\n"))
            elif fields[0] in SECTIONS:
                section = fields[0]
            elif fields[0] == "*END":
                net = section = None
            elif section == "*CONN":
                net[section].append(FLAVOUR.sub("", " ".join(fields)))
            elif section in ("*CAP", "*RES"):
                net[section].append(float(fields[-1]))
            else:
                raise ValueError(f"{path}: unparsed line {text.strip()!r}")
    if not nets:
        raise ValueError(f"{path}: no net")
    return header, nets


def close(old, new):
    scale = max(abs(old), abs(new))
    return scale == 0 or abs(old - new) / scale <= TOLERANCE


def compare(old, new):
    """What differs between two nets in their connections or total, or an
    empty string, and a note on their elements, or an empty string."""
    if not close(old["total"], new["total"]):
        return f"total {old['total']} / {new['total']}", ""
    if sorted(old["*CONN"]) != sorted(new["*CONN"]):
        return "connections", ""
    largest = 0.0
    for section in ("*CAP", "*RES"):
        old_values, new_values = sorted(old[section]), sorted(new[section])
        if len(old_values) != len(new_values):
            return "", f"{len(old_values)} / {len(new_values)} {section} elements"
        for old_value, new_value in zip(old_values, new_values):
            scale = max(abs(old_value), abs(new_value))
            if scale:
                largest = max(largest, abs(old_value - new_value) / scale)
    return "", f"values differ by up to {100 * largest:.2f}%" if largest > TOLERANCE else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    args = parser.parse_args()

    try:
        start_header, start = read(args.start)
        eco_header, eco = read(args.eco)
    except (OSError, ValueError) as error:
        print(f"SPEF FAIL {error}")
        return 1

    problems = []
    moved = {}
    if start_header != eco_header:
        problems.append("the headers or name maps differ")
    for name in sorted(set(start) ^ set(eco)):
        problems.append(f"net {name} is in one file only")
    for name in sorted(set(start) & set(eco)):
        difference, note = compare(start[name], eco[name])
        if difference:
            problems.append(f"net {name}: {difference}")
        elif note:
            moved[name] = note
    if problems:
        for problem in problems[:SHOWN]:
            print(f"SPEF differ {problem}")
        print(f"SPEF FAIL {len(problems)} differences")
        return 1
    for name, note in sorted(moved.items()):
        print(f"SPEF net {name}: {note}")
    print(f"SPEF PASS {len(start)} nets with the same connections and total capacitance "
          f"(tolerance {TOLERANCE:.0e}), cells in any threshold; {len(moved)} nets split otherwise")
    return 0


if __name__ == "__main__":
    sys.exit(main())
