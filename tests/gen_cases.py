#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case generator from the reference model
# ============================================================================

import argparse
import math
import os
import random
import sys
import time
from dataclasses import dataclass, field

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import case_files
import tdmr_model
import zone

# Beats in a case file are limited to those that leave within the samples of
# the case for any decision latency up to this many active edges, so that a
# testbench that stops after the last sample still sees every listed beat.
OUTPUT_LATENCY_BOUND = 400

# The phase code after active edge k sets the sampling phase of the sample
# that is consumed at edge k + AFE_DELAY.
AFE_DELAY = 3
PHASE_CODES_PER_BIT = 128
SAMPLE_SCALE = 95.0


# ----------------------------------------------------------------------------
# Two-track recording
# ----------------------------------------------------------------------------

@dataclass
class Recording:
    pulse_width: float = 0.9
    interference: float = 0.2
    noise: float = 1.5
    advance: tuple = (0, 0)
    offset: tuple = (0.0, 0.0)
    drift: tuple = (0.0, 0.0)


def transition(time_value, width):
    return time_value / math.sqrt(time_value * time_value + width * width)


def bit_response(time_value, width):
    return 0.5 * (transition(time_value + 0.5, width) - transition(time_value - 0.5, width))


class TwoTrackChannel:
    # A bit is centred one period after its own step, so that step n holds
    # bits n, n-1 and n-2 as the target does.
    SPAN = 7
    CENTRE = 1.0

    def __init__(self, seed, steps):
        generator = random.Random(seed)
        self.margin = 64
        self.bits = [[generator.getrandbits(1) for _ in range(steps + 2 * self.margin)] for _ in range(2)]
        self.noise_source = random.Random(seed + 1)

    def bit(self, track, index):
        return self.bits[track][index + self.margin]

    def level(self, reader, time_value, recording):
        # Own track plus the other track scaled by the interference
        nearest = math.floor(time_value)
        total = 0.0
        for index in range(nearest - self.SPAN, nearest + self.SPAN + 1):
            response = bit_response(time_value - index - self.CENTRE, recording.pulse_width)
            own = 2 * self.bit(reader, index) - 1
            other = 2 * self.bit(1 - reader, index) - 1
            total += response * (own + recording.interference * other)
        return total

    def noise(self):
        # Sum of four uniforms, scaled to unit variance
        return (sum(self.noise_source.random() for _ in range(4)) - 2.0) * math.sqrt(3.0)

    def sample(self, reader, step, code, recording):
        time_value = (step + recording.advance[reader] + recording.offset[reader]
                      + recording.drift[reader] * step
                      + (code - tdmr_model.PHASE_CODE_RESET) / PHASE_CODES_PER_BIT)
        value = SAMPLE_SCALE * self.level(reader, time_value, recording) + recording.noise * self.noise()
        return max(-128, min(127, round(value)))


# ----------------------------------------------------------------------------
# Equalizer design
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for index in range(column, size + 1):
                rows[row][index] -= factor * rows[column][index]
    solution = [0.0] * size
    for row in range(size - 1, -1, -1):
        known = sum(rows[row][index] * solution[index] for index in range(row + 1, size))
        solution[row] = (rows[row][size] - known) / rows[row][row]
    return solution


def design_taps(recording, target, self_taps, seed, steps=3000):
    """Least-squares self and cross taps toward the target, quantized to 8 bits."""
    channel = TwoTrackChannel(seed, steps)
    aligned = Recording(recording.pulse_width, recording.interference, recording.noise)
    samples = [[channel.sample(reader, step, tdmr_model.PHASE_CODE_RESET, aligned) for step in range(steps)]
               for reader in range(2)]

    self_taps_all = []
    cross_taps_all = []
    for reader in range(2):
        other = 1 - reader
        size = self_taps + tdmr_model.CROSS_TAPS
        normal = [[0.0] * size for _ in range(size)]
        right = [0.0] * size
        for step in range(16, steps):
            inputs = ([samples[reader][step - tap] for tap in range(self_taps)]
                      + [samples[other][step - tap] for tap in range(tdmr_model.CROSS_TAPS)])
            branch = (channel.bit(0, step) << 5 | channel.bit(0, step - 1) << 4 | channel.bit(0, step - 2) << 3
                      | channel.bit(1, step) << 2 | channel.bit(1, step - 1) << 1 | channel.bit(1, step - 2))
            wanted = zone.expected_sum(target[reader], branch)
            for row in range(size):
                right[row] += inputs[row] * wanted
                for column in range(size):
                    normal[row][column] += inputs[row] * inputs[column]

        # A small ridge keeps taps with little signal near zero
        for row in range(size):
            normal[row][row] += 1.0e3
        taps = [max(-128, min(127, round(64.0 * value))) for value in solve(normal, right)]
        self_taps_all.append(taps[:self_taps] + [0] * (zone.MAX_SELF_TAPS - self_taps))
        cross_taps_all.append(taps[self_taps:])
    return self_taps_all, cross_taps_all


def recorded_zone(recording, target, gains, deskew, self_taps, seed):
    settings = zone.ZoneSet()
    settings.self_taps, settings.cross_taps = design_taps(recording, target, self_taps, seed)
    settings.target = [list(target[0]), list(target[1])]
    settings.kp, settings.ki, settings.kx = [list(values) for values in gains]
    settings.deskew = list(deskew)
    return settings


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------

@dataclass
class Segment:
    """Samples from one recording, starting at an active edge."""
    first_edge: int
    recording: Recording


@dataclass
class Plan:
    name: str
    steps: int
    seed: int
    zone_ids: list
    zone_sets: list
    applies: list
    segments: list = field(default_factory=list)
    fixed_samples: list = None
    impulse_edge: int = None


def run_plan(plan, self_taps, record=False):
    sets = dict(zip(plan.zone_ids, [zone.pack(settings) for settings in plan.zone_sets]))
    pending = sorted(plan.applies)
    channel = tdmr_model.Channel(self_taps, record)
    recording_channel = TwoTrackChannel(plan.seed, plan.steps)
    samples = []

    for edge in range(plan.steps):
        while pending and pending[0][0] == edge:
            channel.apply(sets[pending.pop(0)[1]])

        if plan.fixed_samples is not None:
            pair = plan.fixed_samples[edge]
        else:
            recording = [segment.recording for segment in plan.segments if segment.first_edge <= edge][-1]
            source = edge - AFE_DELAY
            codes = channel.phase_codes[source] if source >= 0 else (tdmr_model.PHASE_CODE_RESET,) * 2
            pair = tuple(recording_channel.sample(reader, edge, codes[reader], recording) for reader in range(2))
        samples.append(pair)
        channel.step(*pair)

    case = case_files.Case()
    case.samples = samples
    case.zone_ids = list(plan.zone_ids)
    case.zone_sets = [zone.pack(settings) for settings in plan.zone_sets]
    case.applies = list(plan.applies)
    case.phases = list(channel.phase_codes)
    case.beats = channel.beats[:max(0, plan.steps - OUTPUT_LATENCY_BOUND)]
    case.impulse_edge = plan.impulse_edge
    return case, channel, recording_channel


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class GenerationError(RuntimeError):
    pass


TARGET_NARROW = [[44, 88, 44, 9, 18, 9], [9, 18, 9, 44, 88, 44]]
TARGET_WIDE = [[38, 76, 48, 12, 22, 10], [10, 20, 12, 40, 80, 46]]

# On all-zero samples the tentative path settles on the branches of smallest
# expected value. A dominant centre tap keeps those large, so that the
# impulse alone gives a timing error of several units.
TARGET_CENTRED = [[16, 96, 16, 4, 12, 4], [4, 12, 4, 16, 96, 16]]


def workload_plan(self_taps):
    first = Recording(pulse_width=0.9, interference=0.2, noise=1.5, advance=(3, 0),
                      offset=(0.12, -0.08), drift=(2.0e-5, -1.0e-5))
    second = Recording(pulse_width=1.0, interference=0.25, noise=2.0, advance=(0, 5),
                       offset=(-0.06, 0.10), drift=(-1.5e-5, 1.0e-5))
    zone3 = recorded_zone(first, TARGET_NARROW, ((127, 112), (64, 48), (32, 24)), (3, 0), self_taps, 301)
    zone17 = recorded_zone(second, TARGET_WIDE, ((120, 127), (48, 56), (16, 24)), (0, 5), self_taps, 317)

    # The old zone ends at edge 1999 and its run-out covers the latency bound
    # and the old deskew before the formatter holds for the switch.
    switch = 2000 + OUTPUT_LATENCY_BOUND + 16
    return Plan("workload", 5000, 3, [3, 17], [zone3, zone17], [(0, 3), (switch, 17)],
                [Segment(0, first), Segment(switch, second)])


def short_plan(self_taps):
    recording = Recording(pulse_width=0.85, interference=0.15, noise=1.5, advance=(0, 2),
                          offset=(-0.10, 0.05), drift=(1.0e-5, 1.0e-5))
    zone5 = recorded_zone(recording, TARGET_NARROW, ((127, 127), (64, 64), (32, 32)), (0, 2), self_taps, 305)
    return Plan("short", 2000, 5, [5], [zone5], [(0, 5)], [Segment(0, recording)])


def latency_plan(self_taps, impulse_value):
    recording = Recording()
    zone0 = recorded_zone(recording, TARGET_CENTRED, ((64, 64), (0, 0), (0, 0)), (0, 0), self_taps, 300)
    impulse = 300
    samples = [(0, 0)] * 600
    samples[impulse] = (impulse_value, 0)
    plan = Plan("latency", 600, 0, [0], [zone0], [(0, 0)], fixed_samples=samples)
    plan.impulse_edge = impulse
    return plan


def extremes_plan(self_taps):
    generator = random.Random(31)

    # Samples: rail runs, full-scale noise and alternation
    samples = []
    while len(samples) < 2000:
        kind = generator.randrange(4)
        length = generator.randint(1, 48)
        for index in range(length):
            if kind == 0:
                pair = (127, 127) if generator.random() < 0.7 else (127, -128)
            elif kind == 1:
                pair = (-128, -128) if generator.random() < 0.7 else (-128, 127)
            elif kind == 2:
                pair = (generator.randint(-128, 127), generator.randint(-128, 127))
            else:
                pair = (127, -128) if index % 2 else (-128, 127)
            samples.append(pair)
    samples = samples[:2000]

    # Zone set: full-scale taps, targets and gains
    settings = zone.ZoneSet()
    for reader in range(2):
        settings.self_taps[reader] = [generator.choice((-128, 127, generator.randint(-128, 127)))
                                      for _ in range(self_taps)] + [0] * (zone.MAX_SELF_TAPS - self_taps)
        settings.cross_taps[reader] = [generator.choice((-128, 127)) for _ in range(tdmr_model.CROSS_TAPS)]
    settings.target = [[127, 127, 127, 127, 127, 127], [-128, 127, -128, 100, -100, 60]]
    settings.kp, settings.ki, settings.kx = [127, -128], [-128, 127], [127, -128]
    settings.deskew = [16, 9]
    return Plan("extremes", 2000, 31, [31], [settings], [(0, 31)], fixed_samples=samples)


def unused_fields_plan(self_taps):
    recording = Recording(pulse_width=0.95, interference=0.2, noise=1.5, advance=(16, 0),
                          offset=(0.05, -0.05), drift=(0.0, 0.0))
    settings = recorded_zone(recording, TARGET_NARROW, ((127, 127), (64, 64), (32, 32)), (16, 0), self_taps, 309)

    # Fields that the channel must ignore: taps at and above SELF_TAPS, the
    # spare target bytes, the deskew byte above bit 4 and the reserved word.
    # A deskew field of 20 acts as 16.
    generator = random.Random(9)
    for reader in range(2):
        for tap in range(self_taps, zone.MAX_SELF_TAPS):
            settings.self_taps[reader][tap] = generator.choice((-128, 127, generator.randint(-100, 100)))
    settings.target_spare = [0x7F80, 0x80FF]
    settings.deskew = [20, 0]
    settings.deskew_spare = [0b101, 0b111]
    settings.reserved = generator.getrandbits(64)
    return Plan("unused_fields", 1500, 9, [9], [settings], [(0, 9)], [Segment(0, recording)])


def low_snr_plan(self_taps):
    # Noise of 10 codes rms spreads the clipped errors of every branch over
    # most of the 6-bit range, so that a change in one bit of a square can
    # move the best state and with it the phase codes.
    recording = Recording(pulse_width=0.9, interference=0.3, noise=10.0, advance=(0, 1),
                          offset=(0.05, -0.05), drift=(1.0e-5, -1.0e-5))
    settings = recorded_zone(recording, TARGET_WIDE, ((127, 127), (64, 64), (32, 32)), (0, 1), self_taps, 311)
    return Plan("low_snr", 2000, 11, [11], [settings], [(0, 11)], [Segment(0, recording)])


# ----------------------------------------------------------------------------
# Checks on the generated data
# ----------------------------------------------------------------------------

def check_loops_bounded(case, low=8, high=120, movement=4):
    for reader in range(2):
        codes = [pair[reader] for pair in case.phases]
        if min(codes) < low or max(codes) > high:
            raise GenerationError(f"reader {reader} phase code left {low} to {high}")
        if max(codes) - min(codes) < movement:
            raise GenerationError(f"reader {reader} phase code moved less than {movement} codes")


def check_bit_errors(case, recording_channel, plan, limit=0.01):
    """Bit error rate of the final decisions inside each recording segment."""
    errors = 0
    compared = 0
    for index, segment in enumerate(plan.segments):
        first = segment.first_edge + 256
        last = plan.segments[index + 1].first_edge - 1 if index + 1 < len(plan.segments) else len(case.beats)
        for step in range(first, min(last, len(case.beats))):
            bits = case.beats[step][:2]
            errors += (bits[0] != recording_channel.bit(0, step)) + (bits[1] != recording_channel.bit(1, step))
            compared += 2
    if compared == 0 or errors > limit * compared:
        raise GenerationError(f"{errors} bit errors in {compared} decisions")
    return errors, compared


def first_phase_change(case, reader):
    start = case.phases[0][reader]
    return next((edge for edge, codes in enumerate(case.phases) if codes[reader] != start), None)


def check_extremes(case, channel_trace):
    y = [value for entry in channel_trace for value in entry["y"]]
    if 511 not in y or -512 not in y:
        raise GenerationError("equalizer output did not reach both rails")
    codes = [pair[0] for pair in case.phases]
    if not any(abs(after - before) > 64 for before, after in zip(codes, codes[1:])):
        raise GenerationError("phase code never wrapped")


def check_square_bits(channel_trace, settings):
    """Every square bit below bit 10 of every branch of both readers takes
    both values. Bit 1 of a square is always zero, and bit 10 needs -32."""
    expected = [zone.expected_values(settings.target[reader]) for reader in range(2)]
    wanted = 0x3FD
    for reader in range(2):
        for branch in range(tdmr_model.BRANCHES):
            ones = 0
            zeros = 0
            for entry in channel_trace:
                square = zone.saturate(entry["y"][reader] - expected[reader][branch], 6) ** 2
                ones |= square
                zeros |= ~square
            if ones & zeros & wanted != wanted:
                raise GenerationError(f"reader {reader} branch {branch}: square bits "
                                      f"{(ones & zeros & wanted) ^ wanted:#05x} never toggle")


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

LOOP_LATENCY_EDGES = 15


def build_channel_case(plan, self_taps):
    case, _, recording_channel = run_plan(plan, self_taps)
    check_loops_bounded(case)
    errors, compared = check_bit_errors(case, recording_channel, plan)
    return case, f"{errors} bit errors in {compared} decisions"


def build_latency(self_taps):
    # The impulse must move the reader 0 phase code at once. A fall does so
    # with any negative error, a rise only with a whole code, so the sign
    # that gives a negative error is kept. Reader 1 must not move earlier.
    for impulse_value in (-100, 100, -60, 60):
        plan = latency_plan(self_taps, impulse_value)
        case, _, _ = run_plan(plan, self_taps)
        expected = plan.impulse_edge + LOOP_LATENCY_EDGES
        other = first_phase_change(case, 1)
        if first_phase_change(case, 0) == expected and (other is None or other >= expected):
            return case, f"impulse {impulse_value} at edge {plan.impulse_edge}, phase moves after edge {expected}"
    raise GenerationError("no impulse moved the phase code exactly 15 edges later")


def build_extremes(self_taps):
    plan = extremes_plan(self_taps)
    case, channel, _ = run_plan(plan, self_taps, record=True)
    check_extremes(case, channel.trace)
    return case, "both equalizer rails reached, phase code wraps"


def build_low_snr(self_taps):
    plan = low_snr_plan(self_taps)
    case, channel, recording_channel = run_plan(plan, self_taps, record=True)
    check_square_bits(channel.trace, plan.zone_sets[0])
    errors, compared = check_bit_errors(case, recording_channel, plan, limit=0.25)
    return case, f"square bits of every branch toggle, {errors} bit errors in {compared} decisions"


BUILDERS = {
    "workload": lambda taps: build_channel_case(workload_plan(taps), taps),
    "latency": build_latency,
    "short": lambda taps: build_channel_case(short_plan(taps), taps),
    "extremes": build_extremes,
    "unused_fields": lambda taps: build_channel_case(unused_fields_plan(taps), taps),
    "low_snr": build_low_snr,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--self-taps", type=int, default=12, help="SELF_TAPS of the RTL under test (6 to 12)")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--only", nargs="*", choices=sorted(BUILDERS), help="cases to write")
    arguments = parser.parse_args()

    names = arguments.only or list(BUILDERS)
    failures = 0
    for name in names:
        start = time.monotonic()
        try:
            case, remark = BUILDERS[name](arguments.self_taps)
        except (GenerationError, tdmr_model.PathMetricSpreadError) as error:
            failures += 1
            print(f"{name:14s} FAILED: {error}")
            continue
        case_files.write_case(os.path.join(arguments.out, name), case)
        elapsed = time.monotonic() - start
        print(f"{name:14s} {len(case.samples):5d} samples {len(case.beats):5d} beats "
              f"{len(case.applies)} applies {elapsed:5.1f} s  {remark}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
