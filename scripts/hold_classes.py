#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold slack and hold buffers by endpoint class
# ============================================================================
#
# hold_classes.py slack DIR
# hold_classes.py buffers DIR [--slack DIR] [--earlier DIR] [--before DIR]

import argparse
import collections
import csv
import os
import statistics
import sys

# Hold margin of the repair, ps
MARGIN = 10.0
SCENES = ("func_fast", "shift_fast", "func_slow", "shift_slow")
CHANNEL_CHAINS = 14


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def median(values):
    return statistics.median(values) if values else None


def number(value, digits=1):
    if value is None:
        return "-"
    return f"{value:+.{digits}f}" if isinstance(value, float) else str(value)


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def output_interface(bus):
    for prefix, name in (("afe_", "AFE"), ("sd_", "soft detector"), ("ahb_", "AHB"), ("scan_out", "scan out")):
        if bus.startswith(prefix):
            return name
    return bus


def class_of(row, by_chain=False):
    kind, key = row["kind"], row["key"]
    if kind == "memory":
        return f"memory {key}"
    if kind == "scan_in":
        chain = row["chain"]
        if by_chain:
            return f"SI chain {int(chain):2d}" if chain != "-" else "SI no chain"
        if chain == "-":
            return "SI no chain"
        return "SI clk_ch chains" if int(chain) < CHANNEL_CHAINS else "SI clk_fab chains"
    if kind == "data":
        return f"D {key}"
    if kind == "synchroniser":
        return f"first stage D {key}"
    if kind == "clock_gate":
        return f"clock gate ENA {key}"
    if kind == "output":
        return f"output {output_interface(key)}"
    return f"other {key}"


def endpoint_classes(directory, name):
    rows = read_table(os.path.join(directory, name))
    return {row["endpoint"]: row for row in rows}


def class_order(name):
    for rank, prefix in enumerate(("memory", "SI", "D ", "first", "clock", "output", "other")):
        if name.startswith(prefix):
            return (rank, name)
    return (9, name)


# ----------------------------------------------------------------------------
# Slack before repair
# ----------------------------------------------------------------------------

def load_slack(directory):
    endpoints = endpoint_classes(directory, "hold_endpoints.tsv")
    paths = collections.defaultdict(dict)
    for row in read_table(os.path.join(directory, "hold_slack.tsv")):
        for field in ("slack", "launch_latency", "capture_latency", "data_delay", "hold_time", "uncertainty", "crpr"):
            row[field] = float(row[field])
        known = paths[row["scene"]].get(row["endpoint"])
        if known is None or row["slack"] < known["slack"]:
            paths[row["scene"]][row["endpoint"]] = row
    return endpoints, paths


def endpoint_row(endpoints, pin):
    return endpoints.get(pin, {"kind": "other", "key": pin.split("/")[-1], "chain": "-"})


def slack_tables(directory):
    endpoints, paths = load_slack(directory)

    for by_chain in (False, True):
        groups = collections.defaultdict(set)
        for pin, row in endpoints.items():
            groups[class_of(row, by_chain)].add(pin)
        for corner, scenes in (("FF", ("func_fast", "shift_fast")), ("SS", ("func_slow", "shift_slow"))):
            rows = []
            for name in sorted(groups, key=class_order):
                if by_chain and not name.startswith("SI"):
                    continue
                row = [name, len(groups[name])]
                for scene in scenes:
                    slacks = [path["slack"] for pin, path in paths[scene].items()
                              if class_of(endpoint_row(endpoints, pin), by_chain) == name]
                    failing = [slack for slack in slacks if slack < MARGIN]
                    row += [len(slacks), len(failing), sum(slack < 0 for slack in slacks),
                            number(min(slacks) if slacks else None), number(median(failing))]
                rows.append(row)
            header = ["class", "pins"]
            for scene in scenes:
                mode = scene.split("_")[0]
                header += [f"{mode} timed", "<10", "<0", "worst", "median<10"]
            what = "scan inputs by chain" if by_chain else "endpoint classes"
            print_table(f"Hold slack before repair, {what}, {corner} (ps)", header, rows)

    for scene in ("func_fast", "shift_fast", "func_slow", "shift_slow"):
        rows = []
        by_class = collections.defaultdict(list)
        for pin, path in paths[scene].items():
            if path["slack"] < MARGIN:
                by_class[class_of(endpoint_row(endpoints, pin))].append(path)
        for name in sorted(by_class, key=class_order):
            failing = by_class[name]
            rows.append([name, len(failing),
                         number(median([p["capture_latency"] - p["launch_latency"] for p in failing])),
                         number(median([p["crpr"] for p in failing])),
                         number(median([p["capture_latency"] - p["launch_latency"] - p["crpr"] for p in failing])),
                         number(median([p["data_delay"] for p in failing])),
                         number(median([p["hold_time"] for p in failing])),
                         number(median([p["uncertainty"] for p in failing])),
                         number(median([p["slack"] for p in failing]))])
        print_table(f"Failing endpoints (slack < 10 ps), medians, {scene} (ps)",
                    ["class", "failing", "skew", "crpr", "net skew", "data delay", "hold time", "uncertainty", "slack"],
                    rows)

    scan_neighbours(endpoints, paths)
    memory_clocks(endpoints, paths)
    gate_latencies(endpoints, paths)
    launch_sources(endpoints, paths)


# Scan inputs by where their source flip-flop hangs in the clock tree.
def scan_neighbours(endpoints, paths):
    gate_of = {pin.rsplit("/", 1)[0]: row["gate"] for pin, row in endpoints.items() if row["kind"] == "scan_in"}
    places = ("same leaf", "same gate, other leaf", "other gate", "port")
    rows = []
    for scene in SCENES:
        late = {pin.rsplit("/", 1)[0]: path["capture_latency"] for pin, path in paths[scene].items()
                if endpoints.get(pin, {}).get("kind") == "scan_in"}
        groups = collections.defaultdict(list)
        for pin, path in paths[scene].items():
            row = endpoints.get(pin)
            if not row or row["kind"] != "scan_in":
                continue
            if row["source"].startswith("scan_in"):
                place = "port"
            elif row["leaf"] == row["source_leaf"]:
                place = "same leaf"
            elif row["gate"] == gate_of.get(row["source"]):
                place = "same gate, other leaf"
            else:
                place = "other gate"
            groups[place].append(dict(path, source_late=late.get(row["source"])))
        for place in places:
            every = groups[place]
            failing = [p for p in every if p["slack"] < MARGIN]
            registers = [p for p in failing if p["source_late"] is not None]
            rows.append([scene, place, len(every), len(failing), sum(p["slack"] < 0 for p in every),
                         number(median([p["slack"] for p in every])),
                         number(median([p["slack"] for p in failing])),
                         number(median([p["capture_latency"] - p["launch_latency"] for p in failing])),
                         number(median([p["crpr"] for p in failing])),
                         number(median([p["capture_latency"] - p["source_late"] for p in registers])),
                         number(median([p["source_late"] - p["launch_latency"] - p["crpr"] for p in registers])),
                         number(median([p["data_delay"] for p in failing])),
                         number(median([p["hold_time"] for p in failing])),
                         number(median([p["data_delay"] for p in every])),
                         number(median([p["hold_time"] for p in every]))])
    print_table("Scan inputs by the clock tree position of their source (ps); medians of the failing ones, "
                "then of all", ["scene", "source", "timed", "<10", "<0", "slack all", "slack", "skew", "crpr",
                                "late skew", "derate", "data", "hold", "data all", "hold all"], rows)


# Clock arrival at each memory clock pin against the registers that launch
# into its inputs. A register's late arrival is the capture latency of its
# own scan input check, its early one the launch latency of the memory path.
def memory_clocks(endpoints, paths):
    rows = []
    for scene in ("func_fast", "func_slow"):
        late = {}
        for pin, path in paths[scene].items():
            row = endpoints.get(pin)
            if row and row["kind"] == "scan_in":
                late[pin.rsplit("/", 1)[0]] = path["capture_latency"]
        groups = collections.defaultdict(list)
        for pin, path in paths[scene].items():
            row = endpoints.get(pin)
            if row and row["kind"] == "memory":
                port = pin.split("/")[-1]
                if port.startswith(("raddr", "ren")):
                    clock_pin = "rclk"
                elif port.startswith(("waddr", "wdata", "wmask", "wen")):
                    clock_pin = "wclk"
                else:
                    clock_pin = "clk"
                groups[(row["key"].split()[0], clock_pin)].append(path)
        for (instance, clock_pin), group in sorted(groups.items()):
            early = {p["startpoint"].rsplit("/", 1)[0]: p["launch_latency"] for p in group if "/" in p["startpoint"]}
            arrival = median([p["capture_latency"] for p in group])
            early_mean = statistics.fmean(early.values()) if early else None
            late_values = [late[name] for name in early if name in late]
            late_mean = statistics.fmean(late_values) if late_values else None
            failing = [p for p in group if p["slack"] < MARGIN]
            rows.append([scene, instance, clock_pin, len(group), len(failing), number(arrival),
                         len(early), number(late_mean), number(arrival - late_mean if late_mean else None),
                         number(early_mean), number(arrival - early_mean if early_mean else None),
                         number(median([p["crpr"] for p in failing])),
                         number(median([p["data_delay"] for p in failing])),
                         number(median([p["hold_time"] for p in failing]))])
    print_table("Memory clock pins (late arrival) against their launching registers (ps)",
                ["scene", "memory", "pin", "timed", "<10", "pin late", "registers", "late mean", "pin - late",
                 "early mean", "pin - early", "crpr", "data delay", "hold"], rows)


# Late clock arrival of the flip-flops behind each clock gate.
def gate_latencies(endpoints, paths):
    rows = []
    for scene in ("func_fast", "func_slow"):
        groups = collections.defaultdict(list)
        for pin, path in paths[scene].items():
            row = endpoints.get(pin)
            if row and row["kind"] == "scan_in":
                groups[(row["clock"], row["gate"])].append(path["capture_latency"])
        for (clock, gate), values in sorted(groups.items(), key=lambda item: (item[0][0], median(item[1]))):
            rows.append([scene, clock, gate.replace(".u_icg", ""), len(values), number(min(values)),
                         number(median(values)), number(max(values))])
    print_table("Late clock arrival at the flip-flops of each clock gate (ps)",
                ["scene", "clock", "gate", "flip-flops", "min", "median", "max"], rows)


# What launches into the failing endpoints.
def launch_sources(endpoints, paths):
    memory_instances = {row["key"].split()[0] for row in endpoints.values() if row["kind"] == "memory"}
    rows = []
    for scene in ("func_fast", "shift_fast"):
        groups = collections.defaultdict(list)
        for pin, path in paths[scene].items():
            if path["slack"] >= MARGIN:
                continue
            start = path["startpoint"]
            if "/" not in start:
                source = "port " + output_interface(start.split("[")[0]) if not start.startswith("scan_in") else "port scan_in"
            elif start.rsplit("/", 1)[0] in memory_instances:
                source = "memory output"
            else:
                source = "register"
            groups[(class_of(endpoint_row(endpoints, pin)), source)].append(path)
        for (name, source), group in sorted(groups.items(), key=lambda item: class_order(item[0][0])):
            rows.append([scene, name, source, len(group), number(median([p["slack"] for p in group])),
                         number(median([p["data_delay"] for p in group]))])
    print_table("Failing endpoints by launch (ps)", ["scene", "class", "launch", "failing", "slack", "data delay"], rows)


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

def read_buffers(directory):
    endpoints = endpoint_classes(directory, "buffer_endpoints.tsv")
    served = collections.defaultdict(list)
    for row in read_table(os.path.join(directory, "hold_buffers.tsv")):
        served[row["buffer"]].append(row)
    return endpoints, served


# A buffer that serves several endpoints counts for each with an equal share.
def buffer_shares(endpoints, served, by_chain, only=None):
    share = collections.Counter()
    for buffer, rows in served.items():
        if only is not None and buffer not in only:
            continue
        for row in rows:
            share[class_of(endpoint_row(endpoints, row["endpoint"]), by_chain)] += 1.0 / len(rows)
    return share


def buffer_tables(directory, slack_directory, earlier_directory, before_directory):
    endpoints, served = read_buffers(directory)
    masters = {buffer: rows[0]["master"] for buffer, rows in served.items()}

    worst_slack = {}
    if slack_directory:
        _, paths = load_slack(slack_directory)
        for scene in SCENES:
            for pin, path in paths[scene].items():
                worst_slack[pin] = min(worst_slack.get(pin, float("inf")), path["slack"])

    earlier = set()
    if earlier_directory:
        earlier = {row["buffer"] for row in read_table(os.path.join(earlier_directory, "hold_buffers.tsv"))}
    before = read_buffers(before_directory) if before_directory else None

    for by_chain in (False, True):
        share = buffer_shares(endpoints, served, by_chain)
        share_earlier = buffer_shares(endpoints, served, by_chain, earlier)
        share_before = buffer_shares(*before, by_chain) if before else collections.Counter()
        worst = collections.Counter()
        alone = collections.Counter()
        mixed = collections.Counter()
        for buffer, rows in served.items():
            names = {class_of(endpoint_row(endpoints, row["endpoint"]), by_chain) for row in rows}
            for name in names:
                (alone if len(names) == 1 else mixed)[name] += 1
            if worst_slack:
                pin = min((row["endpoint"] for row in rows), key=lambda pin: worst_slack.get(pin, float("inf")))
                worst[class_of(endpoint_row(endpoints, pin), by_chain)] += 1
        names = [name for name in sorted(set(share) | set(worst) | set(share_before), key=class_order)
                 if name.startswith("SI") or not by_chain]
        header = ["class"]
        if before:
            header += ["before", "change"]
        header.append("buffers")
        if earlier:
            header += ["earlier", "added"]
        header += ["alone", "shared"]
        if worst_slack:
            header.append("by worst endpoint")
        rows = []
        for name in names + ["total"]:
            chosen = names if name == "total" else [name]
            total = sum(share[item] for item in chosen)
            row = [name]
            if before:
                previous = sum(share_before[item] for item in chosen)
                row += [f"{previous:.1f}", f"{total - previous:+.1f}"]
            row.append(f"{total:.1f}")
            if earlier:
                first = sum(share_earlier[item] for item in chosen)
                row += [f"{first:.1f}", f"{total - first:.1f}"]
            row += [sum(alone[item] for item in chosen), sum(mixed[item] for item in chosen) if name != "total" else "-"]
            if worst_slack:
                row.append(sum(worst[item] for item in chosen))
            rows.append(row)
        what = "scan inputs by chain" if by_chain else "endpoint class"
        print_table(f"Hold buffers by {what}", header, rows)

    via = collections.Counter()
    for buffer, rows in served.items():
        via["through logic" if any(row["via"] == "logic" for row in rows) else "direct"] += 1
    fanout = collections.Counter(min(len(rows), 6) for rows in served.values())
    print_table("Hold buffers by master, path and endpoints served",
                ["figure", "count"],
                [[f"master {master}", count] for master, count in sorted(collections.Counter(masters.values()).items())]
                + [[f"reach {name}", count] for name, count in sorted(via.items())]
                + [[f"endpoints {'6 or more' if count == 6 else count}", total] for count, total in sorted(fanout.items())])


def main():
    parser = argparse.ArgumentParser(description="Hold slack and hold buffers by endpoint class")
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("slack", help="tables of hold_slack.tsv and hold_endpoints.tsv")
    slack.add_argument("directory")
    buffers = commands.add_parser("buffers", help="tables of hold_buffers.tsv and buffer_endpoints.tsv")
    buffers.add_argument("directory")
    buffers.add_argument("--slack", help="folder of a slack run, to count each buffer by its worst endpoint")
    buffers.add_argument("--earlier", help="folder of a buffers run on an earlier stage, to split the counts")
    buffers.add_argument("--before", help="folder of a buffers run on another layout, for a before-and-after table")
    arguments = parser.parse_args()
    if arguments.command == "slack":
        slack_tables(arguments.directory)
    else:
        buffer_tables(arguments.directory, arguments.slack, arguments.earlier, arguments.before)


if __name__ == "__main__":
    sys.exit(main())
