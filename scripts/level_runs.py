#!/usr/bin/env python3
# ============================================================================
# level_runs.py : revision B1's new runs on every level's function
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tdmr_tb_pkg.sv", "ahb_master.sv", "channel_driver.sv", "channel_checker.sv", "tdmr_tb.sv"]

# Functions and their RTL: the released RTL (tdmr, tdmr_1ghz), release
# 1.2's patched copy (tdmr_eco1, tdmr_eco2, their 1.0 GHz twins and
# tdmr_b), and revision B1's.
FUNCTIONS = {
    "release 1.0": "rtl",
    "release 1.2": "build/eco1/src/rtl",
    "revision B1": "build/b1/src/rtl",
}

# Each run of the B1 bench with its expected verdict on each function. The
# flag cases need the flags of release 1.2, so they do not run on the
# released RTL.
RUNS = [
    ("+test=revision +seed=14 +revision=0", {"release 1.0": True, "release 1.2": True, "revision B1": False}),
    ("+test=revision +seed=14 +revision=1", {"release 1.0": False, "release 1.2": False, "revision B1": True}),
    ("+test=case +case=flag_window +seed=12", {"release 1.2": False, "revision B1": True}),
    ("+test=window_reset +seed=13", {"release 1.2": False, "revision B1": True}),
    ("+test=case +case=extremes +seed=9", {"release 1.2": False, "revision B1": True}),
]
PERIODS = {"": "1.176", "1ghz": "1.0"}


def rtl_files(folder):
    if not os.path.isdir(folder):
        raise SystemExit(f"LEVELS FAIL: no RTL folder {folder}")
    macros = os.path.join(REPOSITORY, "rtl", "macros")
    return (cell_models.kit_files()
            + sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".sv"))
            + sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv")))


def verdict(log):
    """True for BENCH PASS as the last verdict with no BENCH FAIL, False for
    a failure, None when the log shows neither."""
    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        return None
    return verdicts[-1].startswith("BENCH PASS") and not any(line.startswith("BENCH FAIL") for line in verdicts)


def main():
    parser = argparse.ArgumentParser(description="Run revision B1's new runs on every level's function.")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {cache}")
    parser.add_argument("--bench", default="build/b1/src/tb", help="folder of the B1 bench")
    parser.add_argument("--cases", default="build/b1/src/tests/cases", help="folder of the B1 cases")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "b", "b1", "levels"))
    parser.add_argument("--swap", action="store_true", help="expect each verdict inverted, to see the check fail")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    bench = [os.path.abspath(os.path.join(arguments.bench, name)) for name in BENCH]
    missing = [path for path in bench if not os.path.isfile(path)]
    if missing or not os.path.isdir(arguments.cases):
        print(f"LEVELS FAIL: missing {' '.join(missing) or arguments.cases}")
        return 1

    problems = []
    count = 0
    for function, folder in FUNCTIONS.items():
        label = function.replace(" ", "_").replace(".", "")
        file_list = os.path.join(work, f"{label}.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in rtl_files(folder) + bench) + "\n")
        for grade, period in PERIODS.items():
            for plusargs, expected in RUNS:
                if function not in expected:
                    continue
                count += 1
                want = expected[function] != arguments.swap
                name = f"{label}{'_' + grade if grade else ''}_{plusargs.split()[0][7:]}_{plusargs.split()[1][1:]}"
                name = name.replace("=", "_").replace("+", "")
                log = os.path.join(work, f"{name}.log")
                seed = plusargs.split("+seed=")[1].split()[0]
                command = shlex.split(arguments.simulator.format(files=file_list, top="tdmr_tb",
                                                                 cache=os.path.join(work, "cache")))
                command += ["--seed", seed] + plusargs.split() + [f"+cases={arguments.cases}", f"+period_ns={period}"]
                with open(log + ".cmd", "w") as handle:
                    handle.write(shlex.join(command) + "\n")
                with open(log, "w") as handle:
                    subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY)
                seen = verdict(log)
                shown = {True: "PASS", False: "FAIL", None: "none"}
                good = seen is not None and seen == want
                print(f"LEVELS {function:<12} {period:>5} ns {plusargs:<40} expected {shown[want]:<4} "
                      f"got {shown[seen]:<4} {'ok' if good else 'WRONG'}")
                if not good:
                    problems.append(f"{function} {period} ns {plusargs}")

    if problems:
        print(f"LEVELS FAIL: {len(problems)} of {count} runs gave another verdict: {'; '.join(problems)}")
        return 1
    print(f"LEVELS PASS: {count} runs gave their expected verdict on the functions of every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
