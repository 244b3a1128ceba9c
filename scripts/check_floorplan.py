# ============================================================================
# check_floorplan.py : floorplan and scan targets of the placed block
# ============================================================================
#
# openroad -python -exit scripts/check_floorplan.py FLOORPLAN_DEF PLACED_DEF

import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL = 14.0
FLUSH = 0.005
ORIENTATIONS = {"R0": "N", "MY": "FN"}
DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
CHAINS = {"clk_ch": 14, "clk_fab": 2}
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
EMPTY_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M7"
PORT_EDGES = [
    ("afe_", "west"), ("fmt_", "north"), ("ahb_", "north"), ("sd_", "east"),
    ("clk_", "south"), ("rst_", "south"), ("scan_", "south"),
]
MEMORIES = {
    "fakeregfile_128x64": 2,
    "fakeregfile_64x64": 2,
    "fakeram_256x64": 1,
}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef"]
LEFS += [name + ".lef" for name in MEMORIES]

failures = []
passes = []


def verdict(name, good, detail):
    (passes if good else failures).append(f"{name}: {detail}")


def load(path):
    database = odb.dbDatabase.create()
    for name in LEFS:
        odb.read_lef(database, os.path.join(LEF_DIR, name))
    chip = odb.read_def(database.getTech(), path)
    if chip is None:
        raise SystemExit(f"CHECK FAIL cannot read {path}")
    return chip.getBlock()


def settings():
    values = {}
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match[1]] = match[2]
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, rect):
    return [microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def check_settings(values):
    width = float(values["core_width"]) + 2 * float(values["core_margin_x"])
    height = float(values["core_height"]) + 2 * float(values["core_margin_y"])
    verdict("settings outline", width > height and abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
            f"die {width:.3f} x {height:.3f} um, {width / height:.4f}:1 (target {ASPECT_RATIO})")
    verdict("settings channel", float(values["min_channel"]) >= MIN_CHANNEL,
            f"{values['min_channel']} um (at least {MIN_CHANNEL})")
    verdict("settings halo", float(values["macro_halo"]) > 0, f"{values['macro_halo']} um")
    chains = int(values["channel_chains"]) + int(values["fabric_chains"])
    verdict("settings chains", (int(values["channel_chains"]), int(values["fabric_chains"])) == tuple(CHAINS.values()),
            f"{values['channel_chains']} channel and {values['fabric_chains']} fabric, {chains} in all")
    for key in ("signal_layers", "clock_layers"):
        low, high = values[key].split("-")
        inside = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
        verdict(f"settings {key}", inside and (key != "signal_layers" or (low, high) == ("M2", "M7")), values[key])


# ----------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ----------------------------------------------------------------------------

def check_outline(block):
    die = box_of(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_tap(master):
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = box_of(block, block.getCoreArea())
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    verdict("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
            f"{100 * utilization:.2f}% at the floorplan (target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f})")
    verdict("aspect", width > height and abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
            f"{width:.3f} x {height:.3f} um, {width / height:.4f}:1, long side east-west")
    return die


# ----------------------------------------------------------------------------
# Macros, channels and halos
# ----------------------------------------------------------------------------

def macros_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found.setdefault(inst.getMaster().getName(), []).append(inst)
    return {name: sorted(insts, key=lambda inst: inst.getName()) for name, insts in found.items()}


def gap(low, high):
    return abs(low - high) <= FLUSH


def channel_ok(width):
    return width <= FLUSH or width >= MIN_CHANNEL - FLUSH


def check_macros(block, core, halo):
    macros = macros_of(block)
    counts = {name: len(macros.get(name, [])) for name in MEMORIES}
    verdict("macro count", counts == MEMORIES, ", ".join(f"{count} {name}" for name, count in counts.items()))
    if counts != MEMORIES:
        return None
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for insts in macros.values() for inst in insts}
    width = core[2] - core[0]

    for insts in macros.values():
        for inst in insts:
            orientation = inst.getOrient()
            verdict(f"macro {inst.getName()} orientation", orientation in ORIENTATIONS,
                    DEF_ORIENTATIONS.get(orientation, orientation))
            verdict(f"macro {inst.getName()} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                    inst.getPlacementStatus())

    # Pins of these macros lie on the LEF's west edge, so N faces them west.
    for inst in macros["fakeregfile_128x64"]:
        box = boxes[inst.getName()]
        centre = ((box[0] + box[2]) / 2 - core[0]) / width
        verdict(f"survivor {inst.getName()} place", gap(box[1], core[1]) and 0.5 <= centre <= 0.85 and inst.getOrient() == "R0",
                f"south edge at {box[1]:.3f}, centre at {100 * centre:.0f}% of the width, pins west")
    for inst in macros["fakeregfile_64x64"]:
        box = boxes[inst.getName()]
        verdict(f"delay {inst.getName()} place", gap(box[2], core[2]) and inst.getOrient() == "R0",
                f"east edge at {box[2]:.3f} of {core[2]:.3f}, pins west")
    for inst in macros["fakeram_256x64"]:
        box = boxes[inst.getName()]
        centre = ((box[0] + box[2]) / 2 - core[0]) / width
        verdict(f"zone {inst.getName()} place", gap(box[3], core[3]) and 1 / 3 <= centre <= 2 / 3,
                f"north edge at {box[3]:.3f} of {core[3]:.3f}, centre at {100 * centre:.0f}% of the width")

    # The free width on each side, to the core edge or to the nearest macro
    # that faces it.
    for name, box in boxes.items():
        sides = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        for other, near in boxes.items():
            if other == name:
                continue
            if near[1] < box[3] and box[1] < near[3]:
                if near[2] <= box[0]:
                    sides["west"] = min(sides["west"], box[0] - near[2])
                if near[0] >= box[2]:
                    sides["east"] = min(sides["east"], near[0] - box[2])
            if near[0] < box[2] and box[0] < near[2]:
                if near[3] <= box[1]:
                    sides["south"] = min(sides["south"], box[1] - near[3])
                if near[1] >= box[3]:
                    sides["north"] = min(sides["north"], near[1] - box[3])
        verdict(f"channels {name}", all(channel_ok(value) for value in sides.values()),
                ", ".join(f"{side} {value:.2f}" for side, value in sides.items()))

    # Nothing but the macro within its halo.
    for name, box in boxes.items():
        keep_out = [box[0] - halo + FLUSH, box[1] - halo + FLUSH, box[2] + halo - FLUSH, box[3] + halo - FLUSH]
        intruders = []
        for row in block.getRows():
            rbox = box_of(block, row.getBBox())
            if rbox[0] < keep_out[2] and keep_out[0] < rbox[2] and rbox[1] < keep_out[3] and keep_out[1] < rbox[3]:
                intruders.append(row.getName())
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cbox = box_of(block, inst.getBBox())
            if cbox[0] < keep_out[2] and keep_out[0] < cbox[2] and cbox[1] < keep_out[3] and keep_out[1] < cbox[3]:
                intruders.append(inst.getName())
        verdict(f"halo {name}", not intruders, f"{halo} um clear" if not intruders else f"{len(intruders)} rows or cells inside, such as {intruders[0]}")
    return boxes


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def edge_of(box, die):
    for edge, value, at in (("west", box[0], die[0]), ("east", box[2], die[2]), ("south", box[1], die[1]), ("north", box[3], die[3])):
        if gap(value, at):
            return edge
    return "inside"


def check_pins(block, die, macros):
    misplaced, counts = [], {}
    delays = sorted((box for name, box in macros.items() if name in names_of(block, "fakeregfile_64x64")), key=lambda box: box[1])
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            verdict(f"supply pins {name}", layers == {SUPPLY_PIN_LAYER}, f"{len(boxes)} pins on {sorted(layers)}")
            continue
        wanted = next((edge for prefix, edge in PORT_EDGES if name.startswith(prefix)), None)
        if not boxes or wanted is None:
            misplaced.append(f"{name} (no pin or no interface)")
            continue
        box = box_of(block, boxes[0])
        edge = edge_of(box, die)
        counts[wanted] = counts.get(wanted, 0) + 1
        if edge != wanted:
            misplaced.append(f"{name} on {edge}, wanted {wanted}")
        elif name.startswith("sd_") and not (delays[0][3] <= box[1] and box[3] <= delays[1][1]):
            misplaced.append(f"{name} not between the delay memories")
        layer = boxes[0].getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} on {layer}")
    verdict("pin sides", not misplaced,
            ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())) if not misplaced else "; ".join(misplaced[:8]))


def names_of(block, master):
    return {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == master}


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(path):
    section, found = None, set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                found |= {word for word in words if word in EMPTY_LAYERS}
                found |= {word for word in words if re.fullmatch(r"M\d+", word) and word not in SIGNAL_LAYERS + ["M1"]}
    verdict("layers", not found, "nothing on " + " or ".join(EMPTY_LAYERS) if not found else f"shapes on {sorted(found)}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def trace_back(iterm, through):
    """The input port behind the pin, through the cells whose input pin
    'through' names, with the number of inversions on the way."""
    net, inversions = iterm.getNet(), 0
    for _ in range(64):
        if net is None:
            return None, inversions
        port = input_port(net)
        if port:
            return port, inversions
        driver = driver_of(net)
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = next((inst.findITerm(name) for name in through if inst.findITerm(name) is not None), None)
        if pin is None:
            return None, inversions
        inversions += master.startswith("INV")
        net = pin.getNet()
    return None, inversions


def forward(net):
    """The scan inputs and output ports that the net reaches, through
    buffers and inverters alone."""
    loads, ports, nets = [], set(), [net]
    for _ in range(16):
        following = []
        for each in nets:
            ports |= {term.getName() for term in each.getBTerms() if term.getIoType() == "OUTPUT"}
            for iterm in each.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    loads.append(iterm)
                elif master.startswith(("BUF", "INV")) and inst.findITerm("Y").getNet() is not None:
                    following.append(inst.findITerm("Y").getNet())
        nets = following
        if not nets:
            break
    return loads, ports


def tied_low(iterm):
    """Whether a low tie cell drives the pin's net."""
    net = iterm.getNet() if iterm else None
    if net is None:
        return False
    return any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith("TIELO")
               for other in net.getITerms())


def check_chains(block):
    # A spare flip-flop keeps its scan enable and scan input on a low tie
    # cell and joins no chain (specification, section 14.5).
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    flops = [inst for inst in scan if not (tied_low(inst.findITerm("SE")) and tied_low(inst.findITerm("SI")))]
    domain = {}
    for inst in flops:
        port, _ = trace_back(inst.findITerm("CLK"), ["CLK", "A"])
        domain[inst.getName()] = port

    chains, seen, broken = {}, set(), []
    for index in range(sum(CHAINS.values())):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        members = []
        while net is not None:
            loads, ports = forward(net)
            if f"scan_out[{index}]" in ports:
                break
            if len(loads) != 1 or loads[0].getInst().getName() in seen:
                broken.append(f"chain {index} breaks after {len(members)} flip-flops")
                members = None
                break
            inst = loads[0].getInst()
            seen.add(inst.getName())
            members.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        if net is None and members is not None:
            broken.append(f"chain {index} reaches no scan_out")
            members = None
        if members is not None:
            chains[index] = members
    verdict("chain count", len(chains) == sum(CHAINS.values()) and not broken,
            f"{len(chains)} chains" + (f"; {'; '.join(broken[:4])}" if broken else ""))
    spares = len(scan) - len(flops)
    verdict("chain cover", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flip-flops"
            + (f", and {spares} spare ones with SE and SI tied low" if spares else ""))

    lengths, mixed = {}, []
    for index, members in chains.items():
        clocks = {domain[name] for name in members}
        if len(clocks) != 1:
            mixed.append(f"chain {index} mixes {sorted(map(str, clocks))}")
            continue
        lengths.setdefault(clocks.pop(), []).append(len(members))
    verdict("chain domains", not mixed, "one clock a chain" if not mixed else "; ".join(mixed))
    for clock, count in CHAINS.items():
        own = lengths.get(clock, [])
        spread = max(own) - min(own) if own else None
        verdict(f"chains {clock}", len(own) == count and spread is not None and spread <= CHAIN_SPREAD,
                f"{len(own)} chains of {min(own) if own else 0} to {max(own) if own else 0} (spread at most {CHAIN_SPREAD})")

    # Every scan and gating enable comes from scan_en without inversion, but
    # that of a spare flip-flop.
    wrong = []
    chained = {inst.getName() for inst in flops}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if (master.startswith("SDFH") and inst.getName() in chained) or master.startswith("ICG"):
            port, inversions = trace_back(inst.findITerm("SE"), ["A"])
            if port != "scan_en" or inversions % 2:
                wrong.append(inst.getName())
    verdict("scan enables", not wrong, "every SE from scan_en" if not wrong else f"{len(wrong)} not, such as {wrong[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        raise SystemExit("CHECK FAIL usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF")
    floorplan_def, placed_def = sys.argv[1:]
    values = settings()
    check_settings(values)
    check_outline(load(floorplan_def))
    placed = load(placed_def)
    die = box_of(placed, placed.getDieArea())
    core = box_of(placed, placed.getCoreArea())
    macros = check_macros(placed, core, float(values["macro_halo"]))
    if macros:
        check_pins(placed, die, macros)
    check_layers(placed_def)
    check_chains(placed)

    for line in passes:
        print(f"CHECK PASS {line}")
    for line in failures:
        print(f"CHECK FAIL {line}")
    print(f"CHECK {'FAIL' if failures else 'PASS'} floorplan and scan: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
