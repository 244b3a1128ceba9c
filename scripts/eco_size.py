#!/usr/bin/env python3
# ============================================================================
# eco_size.py : size of a functional patch in its synthesized netlist
# ============================================================================

"""Count the cells that a patch brings into a released layout: the new
sequential cells of the patched netlist, and the combinational fan-in cones
(cut at sequential cells and ports) of the new and changed registers. A
changed register is one of the start whose cone now reaches a new one. The
released netlist gives the old cones of the changed registers, the most that
the patch can leave dead. These counts set the ECO's goals before it runs."""

import argparse
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def register_name(instance):
    return instance.name.split("$")[0]


def cone(design, roots):
    cells = {}
    stack = []
    for root in roots:
        for pin, net in root.pins.items():
            if pin != "CLK" and isinstance(net, str) and design.driver.get(net, (None,))[0] is not root:
                stack.append(net)
    while stack:
        net = stack.pop()
        driver = design.driver.get(net)
        if not driver or SEQUENTIAL.match(driver[0].base) or driver[0].name in cells:
            continue
        cells[driver[0].name] = driver[0]
        stack.extend(n for p, n in driver[0].pins.items() if isinstance(n, str) and n != net)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    args = parser.parse_args()

    new = netlist.Netlist(args.patched)
    old = netlist.Netlist(args.released)
    old_registers = {register_name(i) for i in old.instances if SEQUENTIAL.match(i.base)}
    sequential = [i for i in new.instances if SEQUENTIAL.match(i.base)]
    added = [i for i in sequential if register_name(i) not in old_registers]
    if not added:
        print("SIZE FAIL the patched netlist has no new register")
        return 1
    added_outputs = {n for i in added for p, n in i.pins.items()
                     if isinstance(n, str) and new.driver.get(n, (None,))[0] is i}
    added_names = {i.name for i in added}
    changed = []
    for instance in sequential:
        if instance.name in added_names:
            continue
        cells = cone(new, [instance])
        inputs = {n for c in cells.values() for p, n in c.pins.items() if isinstance(n, str)}
        inputs |= {n for p, n in instance.pins.items() if isinstance(n, str)}
        if inputs & added_outputs:
            changed.append(instance)
    new_cone = cone(new, added + changed)
    changed_names = {register_name(i) for i in changed}
    old_changed = [i for i in old.instances if register_name(i) in changed_names]
    old_cone = cone(old, old_changed)

    for instance in added:
        print(f"SIZE new {register_name(instance)} {instance.base}")
    for instance in changed:
        print(f"SIZE changed {register_name(instance)} {instance.base}")
    print(f"SIZE new sequential cells {len(added)}")
    print(f"SIZE cone cells {len(new_cone)}")
    print(f"SIZE patch cells {len(added) + len(new_cone)}")
    print(f"SIZE old cone cells {len(old_cone)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
