#!/usr/bin/env python3
# ============================================================================
# damage_views.py : view checks run on damaged copies
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")
VIEWS = ("tdmr.lef", "tdmr_ss.lib", "tdmr_ff.lib", "tdmr.v", "tdmr.spef", "tdmr_func.sdc", "tdmr_shift.sdc")


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

def group_span(text, head):
    """Start and end of the brace group that begins with head."""
    start = text.index(head)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    raise ValueError(f"{head} is not closed")


def move_pin(text):
    """fmt_hold moved 0.48 um east, still on its edge and layer."""
    start = text.index("PIN fmt_hold")
    end = text.index("END fmt_hold", start)
    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                   lambda match: "RECT  {:.3f} {} {:.3f} {}".format(float(match[1]) + 0.48, match[2],
                                                                   float(match[3]) + 0.48, match[4]),
                   text[start:end])
    return text[:start] + moved + text[end:]


def pin_to_m6(text):
    start = text.index("PIN afe_phase0[0]")
    end = text.index("END afe_phase0[0]", start)
    return text[:start] + text[start:end].replace("LAYER M4", "LAYER M6") + text[end:]


def shrink_size(text):
    return re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match[1]) - 0.54:.3f} BY", text, count=1)


def remove_port(text):
    start, end = group_span(text, 'pin("fmt_hold")')
    return text[:start] + text[end:]


def arc_span(block, wanted):
    """Start and end of the first timing group in a pin that wanted accepts."""
    position = 0
    while True:
        low, high = group_span(block[position:], "timing()")
        low, high = low + position, high + position
        if wanted(block[low:high]):
            return low, high
        position = high


def reset_arc(text):
    """The setup arc of fmt_hold to clk_ch copied onto rst_ch_n."""
    start, end = group_span(text, 'pin("fmt_hold")')
    low, high = arc_span(text[start:end], lambda arc: "setup_rising" in arc)
    arc = text[start + low:start + high]
    start, end = group_span(text, 'pin("rst_ch_n")')
    closing = text.rindex("\n", start, end - 1) + 1
    return text[:closing] + "      " + arc + "\n" + text[closing:]


def slow_arc(text):
    """The late clock-to-output arc of ahb_hresp, 100 ps slower."""
    start, end = group_span(text, 'pin("ahb_hresp")')
    block = text[start:end]
    low, high = arc_span(block, lambda arc: "sdf_cond" not in arc)
    arc = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                 lambda match: match[1] + re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number[0]) + 100:g}",
                                                 match[2]) + match[3],
                 block[low:high], flags=re.S)
    return text[:start] + block[:low] + arc + block[high:] + text[end:]


def cut_scan(text):
    """The scan input of the thousandth scan flip-flop left open."""
    flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
    flop = flops[999]
    statement = re.sub(r"\.SI\([^()]*\)", ".SI()", flop[0], count=1)
    return text[:flop.start()] + statement + text[flop.end():]


def drop_net(text):
    """The parasitics of net2837, the buffered scan_in[0], removed."""
    index = re.search(r"^(\*\d+) net2837$", text, re.M)[1]
    start = re.search(rf"^\*D_NET \{index} ", text, re.M).start()
    end = text.index("*END\n", start) + len("*END\n")
    return text[:start] + text[end:]


def misspell_port(text):
    return text.replace("get_ports {fmt_hold}", "get_ports {fmt_hlod}", 1)


CASES = (
    ("lef_layer", "lef", "tdmr.lef", pin_to_m6, "afe_phase0[0] moved from M4 to M6", r"lef signal pins: FAIL"),
    ("lef_size", "lef", "tdmr.lef", shrink_size, "SIZE 0.54 um narrower", r"lef outline: FAIL"),
    ("lef_reference", "lef", "tdmr.lef", move_pin, "fmt_hold 0.48 um east of the reference",
     r"lef reference: FAIL"),
    ("liberty_port", "liberty", "tdmr_ss.lib", remove_port, "pin fmt_hold removed", r"liberty tdmr_ss.lib ports: FAIL"),
    ("liberty_reset", "liberty", "tdmr_ss.lib", reset_arc, "setup arc to clk_ch put on rst_ch_n",
     r"liberty tdmr_ss.lib resets: FAIL"),
    ("liberty_arc", "liberty", "tdmr_ss.lib", slow_arc, "late clk_fab to ahb_hresp arc +100 ps",
     r"liberty SS AHB outputs: FAIL"),
    ("netlist_scan", "netlist", "tdmr.v", cut_scan, "SI of the 1000th scan flip-flop open", r"netlist scan chains: FAIL"),
    ("spef_net", "netlist", "tdmr.spef", drop_net, "D_NET of net2837 removed", r"netlist parasitics: FAIL"),
    ("sdc_port", "sdc", "tdmr_func.sdc", misspell_port, "fmt_hold spelt fmt_hlod once", r"sdc func mode: FAIL"),
)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Show that each view check fails on a damaged copy of its view.")
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--final", default=os.path.join(ROOT, "build", "final"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "views_check", "damaged"))
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder of the grade's func.sdc and shift.sdc")
    parser.add_argument("--reference-lef", help="abstract whose pins and outline the hand-off LEF must equal")
    args = parser.parse_args()
    handoff = os.path.realpath(args.handoff)

    # Without a reference the undamaged abstract serves, so that moving a
    # pin can still be caught.
    reference = os.path.abspath(args.reference_lef or os.path.join(handoff, "tdmr.lef"))
    if not os.path.isfile(reference):
        print(f"DAMAGE FAIL: the reference abstract {reference} does not exist")
        return 1

    caught = 0
    print(f"{'case':13} {'view':14} {'damage':40} result")
    for name, check, view, damage, description, expected in CASES:
        folder = os.path.join(os.path.abspath(args.work), name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "handoff"))

        # Undamaged views are linked, never copied or written.
        for other in VIEWS:
            if other != view:
                os.symlink(os.path.join(handoff, other), os.path.join(folder, "handoff", other))
        with open(os.path.join(handoff, view)) as handle:
            original = handle.read()
        damaged = damage(original)
        if damaged == original:
            print(f"{name:13} {view:14} {description:40} NOT DAMAGED")
            continue
        with open(os.path.join(folder, "handoff", view), "w") as handle:
            handle.write(damaged)

        run = subprocess.run([sys.executable, CHECK, "--timer", args.timer, "--only", check,
                              "--handoff", os.path.join(folder, "handoff"), "--work", os.path.join(folder, "check"),
                              "--final", os.path.abspath(args.final),
                              "--constraints", os.path.abspath(args.constraints), "--reference-lef", reference],
                             capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        line = next((line for line in run.stdout.splitlines() if re.search(expected, line)), None)
        good = run.returncode == 1 and line is not None
        caught += good
        print(f"{name:13} {view:14} {description:40} {'failed as expected' if good else 'NOT CAUGHT'}")
        print(f"{'':13} {line or (run.stdout.strip().splitlines() or ['no output'])[-1]}")

    print(f"DAMAGE {'PASS' if caught == len(CASES) else 'FAIL'}: {caught} of {len(CASES)} damaged copies failed their check")
    return 0 if caught == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
