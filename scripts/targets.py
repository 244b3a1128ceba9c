# ============================================================================
# targets.py : measures the targets that sign-off leaves out
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_LINK = os.path.join(ROOT, "build")

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# Build folder, constraints, design file, channel period and throughput of
# each grade. The 1.0 GHz grade keeps the outline of the 850 MHz block, so
# its utilization is reported and not held to a target.
GRADES = {
    "": {"build": "build", "constraints": "constraints", "design": "design.json",
         "period_ns": "1.176", "throughput_min": 1.7, "utilization_target": True},
    "1ghz": {"build": "build/1ghz", "constraints": "constraints/1ghz", "design": "design_1ghz.json",
             "period_ns": "1.0", "throughput_min": 2.0, "utilization_target": False},
}

# The ECO levels of release 1.2 keep their grade's floorplan, so the
# utilization is the start's and the chains are traced on the final layout.
# Their bench reads the patched cases.
for _grade, _build in (("", "build"), ("1ghz", "build/1ghz")):
    GRADES[f"{_grade}_eco1".lstrip("_")] = dict(
        GRADES[_grade],
        build=f"{_build}/eco1",
        constraints=f"{GRADES[_grade]['constraints']}/eco1",
        design=GRADES[_grade]["design"].replace(".json", "_eco1.json"),
        floorplan=f"{_build}/flow/floorplan.def",
        placed=f"{_build}/eco1/final/tdmr.def",
        plusargs=["+cases=build/eco1/src/tests/cases"],
    )

# The leakage recovery of release 1.3 changes only thresholds on the ECO
# layout, so each such level is its ECO level in a folder of its own.
for _grade, _build in (("", "build"), ("1ghz", "build/1ghz")):
    _eco1 = GRADES[f"{_grade}_eco1".lstrip("_")]
    GRADES[f"{_grade}_eco2".lstrip("_")] = dict(
        _eco1,
        build=f"{_build}/eco2",
        placed=f"{_build}/eco2/final/tdmr.def",
    )
# Revision B of the 850 MHz block has the ECO level's function, its own
# floorplan, placement and spare cells, and the recovery in its flow; its
# level is the recovered layout.
GRADES["b"] = dict(
    GRADES["eco1"],
    build="build/b/eco2",
    floorplan="build/b/flow/floorplan.def",
    placed="build/b/eco2/final/tdmr.def",
    utilization_target=True,
)
# Revision B1 is revision B's layout with spares wired by metal, and the B1
# sources' function.
GRADES["b1"] = dict(
    GRADES["b"],
    build="build/b/b1",
    placed="build/b/b1/final/tdmr.def",
    design="design_b1.json",
    plusargs=["+cases=build/b1/src/tests/cases"],
)
GRADE = GRADES[""]
BUILD = os.path.join(ROOT, GRADE["build"])

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
SCAN_CHAINS = 16
SLVT_SHARE_MAX = 32.0
HELD_POWER_RATIO_MAX = 0.15
LOOP_LATENCY_MAX = 18

# Activity must reach nearly every pin, or the power rests on the timer's
# own propagation of guessed activity.
ANNOTATED_MIN = 0.95
X_SHARE_MAX = 0.01

LIMITS = {
    "utilization_floorplan": f"{UTILIZATION:.0f}+-{UTILIZATION_TOLERANCE:.0f}%",
    "scan_chains": f"={SCAN_CHAINS}",
    "clock_gates": ">0",
    "slvt_share": f"<={SLVT_SHARE_MAX:.0f}%",
    "clock_skew_ch": "none",
    "clock_latency_ch": "none",
    "clock_skew_fab": "none",
    "clock_latency_fab": "none",
    "held_power_ratio": f"<={HELD_POWER_RATIO_MAX}",
    "loop_latency": f"<={LOOP_LATENCY_MAX}",
    "throughput": ">={}Gb/s",
}

CLOCKS = {"clk_ch": "ch", "clk_fab": "fab"}
SCOPE = ["tdmr_tb", "dut"]
WORKLOAD = ["+test=workload", "+seed=1", "+old_zone_last=1999"]
TIMEOUT_S = 3600


class Unmeasured(Exception):
    pass


def relative(path):
    """A path as the reader knows it, through the build link."""
    if not path:
        return "none"
    absolute = os.path.realpath(path)
    build = os.path.realpath(BUILD_LINK)
    if absolute.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(absolute, build))
    inside = os.path.relpath(absolute, ROOT)
    return absolute if inside.startswith("..") else inside


def need(path, what):
    if not path:
        raise Unmeasured(f"no {what} found")
    if not os.path.isfile(path):
        raise Unmeasured(f"{what} {relative(path)} does not exist")
    return path


def run(command, log, env=None, label=None, check=True):
    """Runs a command into its log and returns the log's text."""
    label = label or os.path.basename(command[0])
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Unmeasured(f"{label} ran past {TIMEOUT_S} s, see {relative(log)}")
        except OSError as error:
            raise Unmeasured(f"{label} cannot start: {error}")
    with open(log) as handle:
        text = handle.read()
    if check and result.returncode != 0:
        raise Unmeasured(f"{label} exited with {result.returncode}, see {relative(log)}")
    return text


def tool(name):
    value = os.environ.get(name, "")
    if not value:
        raise Unmeasured(f"{name} is not set (the Makefile sets it from tools/tools.mk)")
    return value


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

class Database:
    """The layout that the targets are measured on: the routed one in
    build/final once it exists, else the placed one with estimated
    parasitics."""

    def __init__(self, arguments):
        final = os.path.join(BUILD, "final")
        flow = os.path.join(BUILD, "flow")
        self.problem = None
        stage = arguments.stage
        if stage == "auto":
            stage = "routed" if os.path.exists(os.path.join(final, "tdmr.def")) else "placed"
        self.stage = stage
        if stage == "routed":
            self.def_file = arguments.def_file or os.path.join(final, "tdmr.def")
            self.netlist = arguments.netlist or self.single(final, "tdmr.v", "*.v")
            self.spef = arguments.spef or self.single(final, "tdmr.spef", "*.spef") or self.extracted(flow)
        else:
            self.def_file = arguments.def_file or os.path.join(flow, "placed.def")
            self.netlist = arguments.netlist or os.path.join(flow, "placed.v")
            self.spef = arguments.spef or ""
        start = {key: os.path.join(ROOT, GRADE[key]) for key in ("floorplan", "placed") if key in GRADE}
        self.floorplan = arguments.floorplan or start.get("floorplan") or os.path.join(flow, "floorplan.def")
        self.placed = arguments.placed or start.get("placed") or os.path.join(flow, "placed.def")
        self.parsed = None
        self.lock = threading.Lock()

    def instances(self):
        with self.lock:
            if self.parsed is None:
                self.parsed = activity.read_netlist(need(self.netlist, "netlist"))
        return self.parsed

    def extracted(self, flow):
        """The finishing stage leaves its extraction beside the stages. One
        older than the final DEF belongs to an earlier layout."""
        path = os.path.join(flow, "final.spef")
        if not os.path.exists(path):
            return None
        if os.path.exists(self.def_file) and os.path.getmtime(path) < os.path.getmtime(self.def_file):
            self.problem = f"{relative(path)} is older than {relative(self.def_file)}"
        return path

    @staticmethod
    def single(folder, name, pattern):
        if os.path.exists(os.path.join(folder, name)):
            return os.path.join(folder, name)
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        return found[0] if len(found) == 1 else None

    @property
    def basis(self):
        parasitics = relative(self.spef) if self.spef else "estimated parasitics" if self.stage == "placed" else "no SPEF"
        return f"{self.stage}, {relative(self.def_file)} with {parasitics}"

    def thresholds(self):
        masters = {master for master, _, _ in self.instances()}
        found = {activity.VT_SUFFIXES[vt] for vt in map(activity.vt_of, masters) if vt}
        return ["LVT", "RVT"] + sorted(found - {"LVT", "RVT"})

    def views(self, corner, reports, propagated):
        """Environment of the Tcl scripts."""
        need(self.def_file, "DEF")
        if self.problem:
            raise Unmeasured(self.problem)
        if self.stage == "routed" or self.spef:
            need(self.spef, "SPEF")
        environment = dict(os.environ)
        environment.update({
            "FLOW_SDC": os.path.join(ROOT, GRADE["constraints"], "func.sdc"),
            "TARGETS_CORNER": corner,
            "TARGETS_REPORTS": reports,
            "TARGETS_VTS": " ".join(self.thresholds()),
            "TARGETS_DEF": need(self.def_file, "DEF"),
            "TARGETS_SPEF": self.spef or "",
            "TARGETS_PROPAGATED": "1" if propagated else "0",
        })
        return environment


def openroad(script, log, environment):
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + [
        "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "scripts", script)]
    return run(command, log, env=environment, label="the timer")


# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

def utilization(database, work):
    log = os.path.join(work, "check_floorplan.log")
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + [
        "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.py"),
        need(database.floorplan, "floorplan DEF"), need(database.placed, "placed DEF")]
    run(command, log, label="the floorplan check", check=False)
    with open(log) as handle:
        match = re.search(r"^CHECK (?:PASS|FAIL) utilization: ([\d.]+)% at the floorplan", handle.read(), flags=re.M)
    if not match:
        raise Unmeasured(f"no utilization line in {relative(log)}")
    value = float(match[1])
    note = f"{relative(database.floorplan)} by scripts/check_floorplan.py"
    if os.path.exists(database.def_file) and os.path.getmtime(database.floorplan) > os.path.getmtime(database.def_file):
        note += f", newer than {relative(database.def_file)}"
    good = abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE if GRADE["utilization_target"] else None
    return [("utilization_floorplan", f"{value:.2f}%", good, note)]


# ----------------------------------------------------------------------------
# Scan chains and clock gates
# ----------------------------------------------------------------------------

def scan_and_gating(database, work):
    """Chains as the floorplan check traces them on the placed layout, and
    the clock gates of the netlist that the targets are measured on."""
    log = os.path.join(work, "check_chains.log")
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + [
        "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.py"),
        need(database.floorplan, "floorplan DEF"), need(database.placed, "placed DEF")]
    run(command, log, label="the floorplan check", check=False)
    with open(log) as handle:
        text = handle.read()
    count = re.search(r"^CHECK (PASS|FAIL) chain count: (\d+) chains", text, flags=re.M)
    cover = re.search(r"^CHECK (PASS|FAIL) chain cover: (.*)$", text, flags=re.M)
    results = []
    if not count or not cover:
        results.append(("scan_chains", "unmeasured", False, f"no chain count or cover line in {relative(log)}"))
    else:
        chains = int(count[2])
        results.append(("scan_chains", str(chains), chains == SCAN_CHAINS and cover[1] == "PASS",
                        f"{relative(database.placed)}, cover {cover[2]}"))
    gates = [name for master, name, _ in database.instances() if master.startswith("ICG")]
    results.append(("clock_gates", str(len(gates)), len(gates) > 0, f"ICG cells in {relative(database.netlist)}"))
    return results


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def slvt_share(database, work):
    cells = activity.standard_cells(database.instances())
    if not cells:
        raise Unmeasured(f"no standard cells in {relative(database.netlist)}")
    counts = {}
    for master, _, _ in cells:
        counts[activity.vt_of(master)] = counts.get(activity.vt_of(master), 0) + 1
    share = 100.0 * counts.get("SL", 0) / len(cells)
    detail = ", ".join(f"{counts.get(vt, 0)} {activity.VT_SUFFIXES[vt]}" for vt in ("SL", "L", "R"))
    return [("slvt_share", f"{share:.2f}%", share <= SLVT_SHARE_MAX,
             f"{relative(database.netlist)} ({database.stage}): {detail} of {len(cells)} cells")]


# ----------------------------------------------------------------------------
# Clock skew and latency
# ----------------------------------------------------------------------------

def clocks(database, work):
    reports = os.path.join(work, "clocks")
    os.makedirs(reports, exist_ok=True)
    text = openroad("target_clocks.tcl", os.path.join(reports, "clocks.log"),
                    database.views("TT", reports, propagated=True))
    results = []
    tree = "" if database.stage == "routed" else ", no clock tree yet"
    for clock, short in CLOCKS.items():
        match = re.search(rf"^CLOCK {clock} pins (\d+) max (\S+) min (\S+) mean (\S+) early_min (\S+)", text, flags=re.M)
        if not match:
            raise Unmeasured(f"no arrival line for {clock} in {relative(reports)}/clocks.log")
        pins = int(match[1])
        high, low, mean, early = (float(value) for value in match.groups()[1:])
        note = (f"TT, {database.basis}{tree}: {pins} register clock pins, late arrival {low:.1f} to {high:.1f} ps, "
                f"mean {mean:.1f} ps, earliest {early:.1f} ps")
        results.append((f"clock_skew_{short}", f"{high - low:.1f}ps", True, note))
        results.append((f"clock_latency_{short}", f"{mean:.1f}ps", True, note))
    return results


# ----------------------------------------------------------------------------
# Held power
# ----------------------------------------------------------------------------

def simulate(database, work, arguments):
    """Net activity of the two workload windows from the gate-level run, or
    the files given on the command line."""
    if arguments.saif_active or arguments.saif_held:
        return (need(arguments.saif_active, "active SAIF"), need(arguments.saif_held, "held SAIF"),
                "given activity files")

    netlist = need(database.netlist, "netlist")
    masters = {master for master, _, _ in database.instances()}
    thresholds = sorted({activity.vt_of(master) for master in masters} - {None})
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    models = activity.write_models(model_dir, os.path.join(work, "cells"), thresholds)
    missing = masters - activity.modelled(models)
    missing -= {os.path.basename(path)[:-3] for path in glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv"))}
    if missing:
        raise Unmeasured(f"no simulation model for {', '.join(sorted(missing)[:5])}")

    with open(os.path.join(ROOT, GRADE["design"])) as handle:
        bench = json.load(handle)["bench"]["files"]
    sources = bench + [netlist] + sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
    for path in models:
        sources += ["-v", path]
    simulator = shlex.split(tool("TARGETS_SIM"))

    # whole run for the windows and the verdict
    workload = WORKLOAD + GRADE.get("plusargs", []) + [f"+period_ns={GRADE['period_ns']}"]
    text = run(simulator + sources + workload, os.path.join(work, "workload.log"), label="the simulator")
    if not re.search(r"^BENCH PASS$", text, flags=re.M):
        raise Unmeasured(f"the workload run on {relative(netlist)} does not pass, see {relative(work)}/workload.log")
    windows = {}
    for window in ("active", "held"):
        found = [re.search(rf"^FIGURE {window}_{edge}_ns ([\d.]+)$", text, flags=re.M) for edge in ("from", "to")]
        if not all(found):
            raise Unmeasured(f"the workload run prints no {window} window")
        windows[window] = [round(float(match[1]) * 1000) for match in found]

    # One run for each window, cut off at its close. Such a run ends without
    # a verdict and with an exit status of its own, so it is judged by its
    # checks so far and by the length of its record.
    files = {}
    for window, (start, end) in windows.items():
        files[window] = os.path.join(work, f"{window}.nets.saif")
        if os.path.exists(files[window]):
            os.remove(files[window])
        log = os.path.join(work, f"{window}.log")
        options = tool("TARGETS_SIM_WINDOW").format(saif=files[window], from_ps=start, to_ps=end)
        text = run(simulator + sources + workload + shlex.split(options), log, label="the simulator", check=False)
        if re.search(r"^(BENCH FAIL|.*CHECK FAILED)", text, flags=re.M):
            raise Unmeasured(f"the {window} window run fails a check, see {relative(log)}")
        duration, _, _ = activity.read_net_saif(need(files[window], "activity file"), SCOPE)
        if abs(duration - (end - start)) > 2:
            raise Unmeasured(f"{window} activity covers {duration} ps, the window {end - start} ps")
    note = ", ".join(f"{window} {start / 1000:.2f} to {end / 1000:.2f} ns" for window, (start, end) in windows.items())
    return files["active"], files["held"], f"workload run on {relative(netlist)}, {note}"


def pin_activity(database, work, files):
    """Spreads each net's record over the pins of its net, because the
    timer annotates pins and the simulator records nets."""
    instances = database.instances()
    ports = activity.ports_of(database.netlist)
    pin_files, notes = {}, []
    for window, path in files.items():
        duration, timescale, records = activity.read_net_saif(path, SCOPE)
        if not records:
            raise Unmeasured(f"{relative(path)} has no nets under {'.'.join(SCOPE)}")
        unknown = activity.x_share(records, duration)
        if unknown > X_SHARE_MAX:
            raise Unmeasured(f"{relative(path)} spends {100 * unknown:.1f}% of net time at X")
        pin_files[window] = os.path.join(work, f"{window}.pins.saif")
        pins, missing = activity.write_pin_saif(pin_files[window], SCOPE, duration, timescale, records,
                                                instances, ports)
        if missing:
            raise Unmeasured(f"{relative(path)} has no record of {len(missing)} nets of {relative(database.netlist)}, "
                             f"such as {sorted(missing)[0]}, so it was recorded on another netlist")
        notes.append(f"{window} {pins} pins")
    return pin_files, ", ".join(notes)


def power_report(path):
    with open(path) as handle:
        text = handle.read()
    groups = dict(re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, flags=re.M))
    if "Total" not in groups or "Macro" not in groups:
        raise Unmeasured(f"no power groups in {relative(path)}")
    return float(groups["Total"]) - float(groups["Macro"])


def annotation_report(path):
    with open(path) as handle:
        counts = dict((kind, int(count)) for kind, count in re.findall(r"^(\w+)\s+(\d+)\s*$", handle.read(), flags=re.M))
    total = sum(counts.values())
    return counts.get("saif", 0) / total if total else 0.0


def held_power(database, work, arguments):
    work = os.path.join(work, "power")
    os.makedirs(work, exist_ok=True)
    active, held, source = simulate(database, work, arguments)
    pin_files, pin_note = pin_activity(database, work, {"active": active, "held": held})
    for old in glob.glob(os.path.join(work, "*.rpt")):
        os.remove(old)

    def corner_power(corner):
        environment = database.views(corner, work, propagated=database.stage == "routed")
        environment["TARGETS_SAIF_ACTIVE"] = pin_files["active"]
        environment["TARGETS_SAIF_HELD"] = pin_files["held"]
        openroad("target_power.tcl", os.path.join(work, f"{corner}.log"), environment)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for job in [pool.submit(corner_power, corner) for corner in ("TT", "SS")]:
            job.result()

    ratios, notes = {}, []
    for corner in ("TT", "SS"):
        power = {}
        for window in ("active", "held"):
            covered = annotation_report(os.path.join(work, f"{corner}.{window}.annotation.rpt"))
            if covered < ANNOTATED_MIN:
                raise Unmeasured(f"activity reaches {100 * covered:.1f}% of the pins at {corner} {window}")
            power[window] = power_report(os.path.join(work, f"{corner}.{window}.power.rpt"))
        if power["active"] <= 0:
            raise Unmeasured(f"no active power at {corner}")
        ratios[corner] = power["held"] / power["active"]
        notes.append(f"{corner} held {1000 * power['held']:.3f} mW over active {1000 * power['active']:.3f} mW")

    note = f"standard cells, {database.basis}; {source}; {pin_note}; " + "; ".join(notes)
    return [("held_power_ratio", f"{ratios['TT']:.4f}", ratios["TT"] <= HELD_POWER_RATIO_MAX, note),
            ("held_power_ratio_ss", f"{ratios['SS']:.4f}", None, "at SS for information")]


# ----------------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------------

def bench_report(arguments):
    """The newest sign-off report whose bench ran, refused when a design or
    bench file is newer."""
    if arguments.bench_report:
        return need(arguments.bench_report, "bench report")
    found = []
    for path in glob.glob(os.path.join(BUILD, "signoff", "*", "report.json")):
        try:
            with open(path) as handle:
                checks = json.load(handle).get("checks", {})
        except (OSError, ValueError):
            continue
        if "bench" in checks:
            found.append((os.path.getmtime(path), path))
    if not found:
        raise Unmeasured("no sign-off report in build/signoff has a bench run (make bench)")
    path = max(found)[1]
    with open(os.path.join(ROOT, GRADE["design"])) as handle:
        design = json.load(handle)
    sources = design["files"] + design["bench"]["files"] + glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv"))
    newer = [name for name in sources if os.path.getmtime(os.path.join(ROOT, name)) > os.path.getmtime(path)]
    if newer:
        raise Unmeasured(f"{relative(path)} is older than {newer[0]} (make bench)")
    return path


def bench_figures(arguments):
    path = bench_report(arguments)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise Unmeasured(f"{relative(path)} is not JSON: {error}")
    status = report.get("checks", {}).get("bench", {}).get("status")
    if status != "pass":
        raise Unmeasured(f"the bench of {relative(path)} did not pass ({status})")
    figures = report.get("figures", {})
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    note = f"{relative(path)} of {stamp}, bench pass"
    results = []
    for key, figure, good, shown in (
        ("loop_latency", "bench_loop_latency_cycles", lambda value: value <= LOOP_LATENCY_MAX, "{:g}"),
        ("throughput", "bench_throughput_gbps", lambda value: value >= GRADE["throughput_min"], "{:.4f}Gb/s"),
    ):
        value = figures.get(figure)
        if not isinstance(value, (int, float)):
            results.append((key, "unmeasured", False, f"{note}, but no {figure}"))
        else:
            results.append((key, shown.format(value), good(value), note))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

MEASURES = {
    "utilization_floorplan": ["utilization_floorplan"],
    "scan": ["scan_chains", "clock_gates"],
    "slvt_share": ["slvt_share"],
    "clocks": ["clock_skew_ch", "clock_latency_ch", "clock_skew_fab", "clock_latency_fab"],
    "held_power_ratio": ["held_power_ratio"],
    "bench": ["loop_latency", "throughput"],
}


def arguments_of():
    parser = argparse.ArgumentParser(description="Measure the targets of tdmr that sign-off leaves out.")
    parser.add_argument("--stage", choices=["auto", "placed", "routed"], default="auto")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef")
    parser.add_argument("--floorplan", help="floorplan DEF")
    parser.add_argument("--placed", help="placed DEF with the scan chains")
    parser.add_argument("--bench-report", help="sign-off report.json with the bench figures")
    parser.add_argument("--saif-active", help="net activity of the active window, instead of a run")
    parser.add_argument("--saif-held", help="net activity of the held window, instead of a run")
    parser.add_argument("--only", help="comma-separated measures: " + ", ".join(MEASURES))
    parser.add_argument("--grade", default="", choices=sorted(GRADES), help="speed grade: empty or 1ghz, an ECO level: eco1, 1ghz_eco1, eco2, 1ghz_eco2, or revision b or b1")
    parser.add_argument("--work", help="work folder (default: the grade's build folder, targets)")
    parser.add_argument("--report")
    return parser.parse_args()


def main():
    global GRADE, BUILD
    arguments = arguments_of()
    GRADE = GRADES[arguments.grade]
    BUILD = os.path.join(ROOT, GRADE["build"])
    LIMITS["throughput"] = LIMITS["throughput"].format(GRADE["throughput_min"])
    database = Database(arguments)
    work = os.path.abspath(arguments.work or os.path.join(BUILD, "targets"))
    os.makedirs(work, exist_ok=True)
    chosen = arguments.only.split(",") if arguments.only else list(MEASURES)
    unknown = [name for name in chosen if name not in MEASURES]
    if unknown:
        raise SystemExit(f"unknown measures: {', '.join(unknown)}")

    work_of = {
        "utilization_floorplan": lambda: utilization(database, work),
        "scan": lambda: scan_and_gating(database, work),
        "slvt_share": lambda: slvt_share(database, work),
        "clocks": lambda: clocks(database, work),
        "held_power_ratio": lambda: held_power(database, work, arguments),
        "bench": lambda: bench_figures(arguments),
    }
    lines = [f"DATABASE {database.basis}"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = {name: pool.submit(work_of[name]) for name in chosen}
        for name in chosen:
            try:
                results = futures[name].result()
            except Unmeasured as error:
                results = [(key, "unmeasured", False, str(error)) for key in MEASURES[name]]
            except Exception as error:
                results = [(key, "unmeasured", False, f"{type(error).__name__}: {error}") for key in MEASURES[name]]
            for key, value, good, note in results:
                lines.append(f"NOTE {key} {note}")
                if good is None:
                    lines.append(f"FIGURE {key} {value}")
                else:
                    lines.append(f"TARGET {key} {value} {LIMITS[key]} {'PASS' if good else 'FAIL'}")

    passed = sum(1 for line in lines if line.startswith("TARGET") and line.endswith("PASS"))
    failed = sum(1 for line in lines if line.startswith("TARGET") and line.endswith("FAIL"))
    lines.append(f"targets: {passed} passed, {failed} failed")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed or not passed else 0)


main()
