# ============================================================================
# activity.py : cell models and pin activity for gate-level power
# ============================================================================

import glob
import os
import re

VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_R")
CLOCK_TO_OUTPUT_NS = 0.01
CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxXzZ_]+")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def concatenation(text):
    """The nets of a concatenation, in the order of the port's bits from 0."""
    return [plain(part) for part in reversed(text.strip().strip("{}").split(","))]


def read_netlist(path):
    """Instances of a flat netlist as (master, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match[1] in DECLARATIONS:
            continue
        master, name, body = match[1], plain(match[2]), match[3]
        pins = {}
        for pin, connection in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", body):
            connection = connection.strip()
            if connection.startswith("{"):
                for index, net in enumerate(concatenation(connection)):
                    if not CONSTANT.fullmatch(net):
                        pins[f"{pin}[{index}]"] = net
            elif connection and not CONSTANT.fullmatch(connection):
                pins[pin] = plain(connection)
        instances.append((master, name, pins))
    return instances


def standard_cells(instances):
    return [inst for inst in instances if re.search(r"_ASAP7_75t_(R|L|SL)$", inst[0])]


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match[1] if match else None


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def delayed_outputs(match):
    """Register and latch outputs are delayed by 10 ps. With zero-delay
    cells a clock that passes buffers or a gate reaches its flip-flops some
    delta cycles after the root, so data launched at the root could be
    captured on the same edge."""
    block = match[0]
    if not SEQUENTIAL.match(match[1]):
        return block
    return re.sub(r"^(\s*)buf\s*\((Q|QN),", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", block, flags=re.M)


def write_models(model_dir, out_dir, suffixes):
    """One model file per threshold voltage. The platform models are RVT
    only, so the other flavours are copies with renamed modules. The
    primitives stay in the RVT copy alone, since every copy uses them."""
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise RuntimeError(f"no cell models in {model_dir}")
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for suffix in ["R"] + [each for each in suffixes if each != "R"]:
        parts = []
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"^module\s+(\w+).*?^endmodule\b", delayed_outputs, text, flags=re.S | re.M)
            if suffix != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            parts.append(text)
        path = os.path.join(out_dir, f"cells_{suffix}.v")
        with open(path, "w") as handle:
            handle.write("\n".join(parts))
        paths.append(path)
    return paths


def modelled(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))
    return names


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_net_saif(path, scope):
    """Duration, time scale and the records of the nets directly in the
    scope, a list of instance names. The reader takes the simulator's layout
    of one item a line."""
    duration = timescale = None
    stack, records = [], {}
    with open(path) as handle:
        for line in handle:
            item = line.strip()
            balance = item.count("(") - item.count(")")
            if balance > 0:
                words = item.split(None, 1)
                stack.append((words[0][1:], unescape(words[1]) if len(words) > 1 else None))
            elif balance < 0:
                stack.pop()
            elif item.startswith("(DURATION"):
                duration = int(item.split()[1].rstrip(")"))
            elif item.startswith("(TIMESCALE"):
                timescale = " ".join(item[1:-1].split()[1:])
            elif item and stack and stack[-1][0] == "NET":
                instances = [name for kind, name in stack if kind == "INSTANCE"]
                if instances == scope:
                    name, record = item[1:-1].split(None, 1)
                    records[unescape(name)] = " ".join(record.split())
    if duration is None or timescale is None:
        raise RuntimeError(f"{path} has no DURATION or TIMESCALE")
    return duration, timescale, records


def write_pin_saif(path, scope, duration, timescale, records, instances, ports):
    """SAIF with a record for every connected pin, taken from its net,
    which is the form that the timer's reader annotates."""
    missing = set()
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        "(DESIGN )",
        "(DIVIDER / )",
        f"(TIMESCALE {timescale})",
        f"(DURATION {duration})",
    ]
    for name in scope:
        lines.append(f"(INSTANCE {escape(name)}")
    lines.append("(NET")
    for port in ports:
        if port in records:
            lines.append(f"({escape(port)} {records[port]})")
        else:
            missing.add(port)
    lines.append(")")
    pins = 0
    for master, name, connections in instances:
        entries = []
        for pin, net in connections.items():
            if net in records:
                entries.append(f"({escape(pin)} {records[net]})")
            else:
                missing.add(net)
        if entries:
            pins += len(entries)
            lines.append(f"(INSTANCE {escape(name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.extend(")" for _ in scope)
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins, missing


def ports_of(path):
    """Scalar names of the top module's ports, bits spelt out."""
    with open(path) as handle:
        text = handle.read()
    names = []
    for _, high, low, rest in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, flags=re.M):
        for name in rest.split(","):
            name = plain(name)
            if high:
                step = 1 if int(high) >= int(low) else -1
                names += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            else:
                names.append(name)
    return names


def x_share(records, duration):
    """Share of net time spent at X over the window."""
    total = unknown = 0
    for record in records.values():
        values = dict((key, int(value)) for key, value in re.findall(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)", record))
        unknown += values.get("TX", 0)
        total += duration
    return unknown / total if total else 1.0
