#!/usr/bin/env python3
# ============================================================================
# reset_sweep.py : handshake reset sweep over every fabric clock phase
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# The bench starts clk_fab at 0.05 + ((seed * 977) % 2400) / 1000 ns.
OFFSETS = 2400
OFFSET_STEP = 977
OFFSET_BASE_PS = 50

SUMMARY = re.compile(r"RESET-SWEEP period_ns=(?P<period>[0-9.]+) seed=(?P<seed>\d+) "
                     r"channel_cycles=(?P<cycles>\d+) trials=(?P<trials>\d+) observed=(?P<observed>\d+) "
                     r"hidden=(?P<hidden>\d+) probes=(?P<probes>\d+) misses=(?P<misses>\d+)")
COUNTS = ("trials", "observed", "hidden", "probes", "misses")


def offset_ps(seed):
    return OFFSET_BASE_PS + (seed * OFFSET_STEP) % OFFSETS


def covering_seeds(period_ps):
    """One seed for each start phase of clk_fab within the channel period."""
    seeds = {}
    for seed in range(1, OFFSETS + 1):
        phase = offset_ps(seed) % period_ps
        seeds.setdefault(phase, seed)
    return sorted(seeds.values())


def run_seed(binary, seed, period, cycles, log_dir):
    command = [binary, "+test=reset_sweep", f"+seed={seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}", f"+period_ns={period}"]
    if cycles is not None:
        command.append(f"+channel_reset_cycles={cycles}")
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(log_dir, f"seed-{seed}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + text)
    return seed, result.returncode, text


def judge(seed, returncode, text, period, cycles):
    """Counts of one run, and the faults that make it unusable."""
    faults = []
    summaries = []
    for line in text.splitlines():
        if not line.startswith("RESET-SWEEP"):
            continue
        match = SUMMARY.fullmatch(line.strip())
        if not match:
            faults.append(f"unparsed line: {line.strip()}")
            continue
        summaries.append(match)
    if len(summaries) != 1:
        faults.append(f"{len(summaries)} summary lines, 1 expected")

    passed = "BENCH PASS" in text and "BENCH FAIL" not in text
    if not passed and "BENCH FAIL" not in text:
        faults.append(f"crashed (exit {returncode}) without a verdict")
    elif passed and returncode != 0:
        faults.append(f"BENCH PASS with exit {returncode}")

    counts = dict.fromkeys(COUNTS, 0)
    if len(summaries) == 1:
        match = summaries[0]
        if int(match["seed"]) != seed or abs(float(match["period"]) - period) > 0.0005:
            faults.append(f"summary of seed {match['seed']} at {match['period']} ns")
        if cycles is not None and int(match["cycles"]) != cycles:
            faults.append(f"summary of {match['cycles']}-cycle resets, {cycles} asked")
        counts = {name: int(match[name]) for name in COUNTS}
        counts["cycles"] = int(match["cycles"])
        if counts["trials"] == 0:
            faults.append("no channel reset judged")
    return passed, counts, faults


def main():
    parser = argparse.ArgumentParser(description="run the handshake reset sweep over every start phase")
    parser.add_argument("--binary", required=True, help="bench binary, run from the project's root")
    parser.add_argument("--period", type=float, required=True, help="channel clock period in ns")
    parser.add_argument("--cycles", type=int, help="channel reset length (the grade's minimum when absent)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", type=int, nargs="*", help="these seeds instead of one per phase")
    parser.add_argument("--out", required=True, help="folder for the run logs")
    args = parser.parse_args()

    period_ps = round(args.period * 1000)
    seeds = args.seeds if args.seeds else covering_seeds(period_ps)
    phases = len({offset_ps(seed) % period_ps for seed in seeds})
    os.makedirs(args.out, exist_ok=True)
    if not os.access(args.binary, os.X_OK):
        print(f"RESET-SWEEP FAIL: no bench binary at {args.binary}")
        sys.exit(1)

    started = time.time()
    totals = dict.fromkeys(COUNTS, 0)
    lengths = set()
    failed_runs = []
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_seed, args.binary, seed, args.period, args.cycles, args.out) for seed in seeds]
        for job in concurrent.futures.as_completed(jobs):
            seed, returncode, text = job.result()
            passed, counts, run_faults = judge(seed, returncode, text, args.period, args.cycles)
            faults += [f"seed {seed}: {fault}" for fault in run_faults]
            if not passed:
                failed_runs.append(seed)
            if "cycles" in counts:
                lengths.add(counts["cycles"])
            for name in COUNTS:
                totals[name] += counts[name]
            if counts["misses"]:
                print(f"seed {seed} (clk_fab offset {offset_ps(seed)} ps): {counts['misses']} of "
                      f"{counts['trials']} channel resets missed")
    seconds = time.time() - started

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        for fault in sorted(faults):
            print(fault)
            summary.write(fault + "\n")
        line = (f"period {args.period} ns, channel reset {'/'.join(str(n) for n in sorted(lengths)) or '?'} "
                f"cycles: {len(seeds)} seeds, {phases} of {period_ps} phases, {totals['trials']} channel "
                f"resets, {totals['observed']} observed, {totals['hidden']} hidden by a fabric reset, "
                f"{totals['probes']} zone commands judged, {totals['misses']} missed, "
                f"{len(failed_runs)} runs failed, {seconds:.0f} s")
        summary.write(line + "\n")

    if faults:
        unusable = len({fault.split(":")[0] for fault in faults})
        print(f"RESET-SWEEP FAIL: {unusable} runs unusable; {line}")
        sys.exit(1)
    if totals["misses"] or failed_runs:
        failed = ", ".join(str(seed) for seed in sorted(failed_runs)[:10])
        print(f"RESET-SWEEP FAIL: {line}{'; failed seeds ' + failed if failed else ''}")
        sys.exit(1)
    print(f"RESET-SWEEP PASS: {line}")


if __name__ == "__main__":
    main()
