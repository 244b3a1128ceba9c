#!/usr/bin/env python3
# ============================================================================
# tdmr_model.py : bit-exact channel reference model
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zone
from zone import saturate, to_signed

STATES = 16
BRANCHES = 64
DESKEW_DEPTH = 16
CROSS_TAPS = 4
EXCHANGE_DEPTH = 4

METRIC_MODULUS = 4096
METRIC_SPREAD_LIMIT = 1024

PHASE_MODULUS = 1 << 20
PHASE_RESET = 1 << 19
PHASE_CODE_SHIFT = 13
PHASE_CODE_RESET = 64

BLOCK_STEPS = 128
SURVIVOR_ADDRESSES = 128
SAMPLE_DELAY_STEPS = 512


class PathMetricSpreadError(RuntimeError):
    pass


# ----------------------------------------------------------------------------
# Trellis
# ----------------------------------------------------------------------------

def predecessor(state, index):
    return ((state >> 2) & 1) << 3 | ((index >> 1) & 1) << 2 | (state & 1) << 1 | (index & 1)


def branch(state, index):
    return (state >> 2) << 4 | ((index >> 1) & 1) << 3 | (state & 3) << 1 | (index & 1)


PREDECESSOR = [[predecessor(state, index) for index in range(4)] for state in range(STATES)]
BRANCH = [[branch(state, index) for index in range(4)] for state in range(STATES)]


def metric_less(first, second):
    return ((first - second) % METRIC_MODULUS) >> 11 == 1


def smallest(values, candidates):
    """Index of the smallest value among candidates, ties to the first listed."""
    best = candidates[0]
    for index in candidates[1:]:
        if metric_less(values[index], values[best]):
            best = index
    return best


def metric_spread(metrics):
    reference = metrics[0]
    offsets = [to_signed(metric - reference, 12) for metric in metrics]
    return max(offsets) - min(offsets)


# ----------------------------------------------------------------------------
# Coefficient and expected-value registers
# ----------------------------------------------------------------------------

class Coefficients:
    def __init__(self, self_taps):
        self.self_tap_count = self_taps
        self.clear()

    def clear(self):
        self.deskew = [0, 0]
        self.self_taps = [[0] * self.self_tap_count for _ in range(2)]
        self.cross_taps = [[0] * CROSS_TAPS for _ in range(2)]
        self.kp = [0, 0]
        self.ki = [0, 0]
        self.kx = [0, 0]
        self.expected = [[0] * BRANCHES for _ in range(2)]

    def load(self, words):
        settings = zone.unpack(words)
        for reader in range(2):
            self.deskew[reader] = settings.deskew_in_force(reader)
            self.self_taps[reader] = settings.self_taps[reader][:self.self_tap_count]
            self.cross_taps[reader] = list(settings.cross_taps[reader])
            self.kp[reader] = settings.kp[reader]
            self.ki[reader] = settings.ki[reader]
            self.kx[reader] = settings.kx[reader]
            self.expected[reader] = zone.expected_values(settings.target[reader])


# ----------------------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------------------

class Deskew:
    def __init__(self):
        self.store = [[0] * DESKEW_DEPTH for _ in range(2)]
        self.output = [0, 0]

    def clock(self, samples, coefficients):
        for reader in range(2):
            delay = coefficients.deskew[reader]
            if delay == 0:
                self.output[reader] = samples[reader]
            else:
                self.output[reader] = self.store[reader][delay - 1]
            self.store[reader] = [samples[reader]] + self.store[reader][:-1]


# ----------------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------------

class Equalizer:
    def __init__(self, self_taps):
        self.self_tap_count = self_taps
        self.line = [[0] * (max(self_taps, CROSS_TAPS) - 1) for _ in range(2)]
        self.products = [[0] * (self_taps + CROSS_TAPS) for _ in range(2)]
        self.total = [0, 0]
        self.output = [0, 0]

    def clock(self, deskew, coefficients):
        # Round and saturate
        for reader in range(2):
            self.output[reader] = saturate((self.total[reader] + 32) >> 6, 10)

        # Tap sum
        for reader in range(2):
            self.total[reader] = sum(self.products[reader])

        # Products on the newest element and the delay line
        elements = [[deskew.output[reader]] + self.line[reader] for reader in range(2)]
        for reader in range(2):
            other = 1 - reader
            own = [coefficients.self_taps[reader][tap] * elements[reader][tap]
                   for tap in range(self.self_tap_count)]
            cross = [coefficients.cross_taps[reader][tap] * elements[other][tap]
                     for tap in range(CROSS_TAPS)]
            self.products[reader] = own + cross

        for reader in range(2):
            self.line[reader] = elements[reader][:-1]


# ----------------------------------------------------------------------------
# Branch metrics
# ----------------------------------------------------------------------------

class BranchMetrics:
    def __init__(self):
        self.copies = [0, 0]
        self.metrics = [0] * BRANCHES

    def clock(self, equalizer, coefficients):
        expected0, expected1 = coefficients.expected
        y0, y1 = self.copies
        for index in range(BRANCHES):
            error0 = saturate(y0 - expected0[index], 6)
            error1 = saturate(y1 - expected1[index], 6)
            self.metrics[index] = (error0 * error0 + error1 * error1) >> 2

        self.copies = list(equalizer.output)


# ----------------------------------------------------------------------------
# Add-compare-select
# ----------------------------------------------------------------------------

class AddCompareSelect:
    def __init__(self):
        self.metrics = [0] * STATES
        self.decisions = [0] * STATES

    def clock(self, branch_metrics):
        metrics = [0] * STATES
        decisions = [0] * STATES
        for state in range(STATES):
            candidates = [(self.metrics[PREDECESSOR[state][index]]
                           + branch_metrics.metrics[BRANCH[state][index]]) % METRIC_MODULUS
                          for index in range(4)]
            choice = smallest(candidates, [0, 1, 2, 3])
            metrics[state] = candidates[choice]
            decisions[state] = choice

        spread = metric_spread(metrics)
        if spread > METRIC_SPREAD_LIMIT:
            raise PathMetricSpreadError(f"path metric spread {spread} exceeds {METRIC_SPREAD_LIMIT}")

        self.metrics = metrics
        self.decisions = decisions


# ----------------------------------------------------------------------------
# Register exchange, best state and tentative branch
# ----------------------------------------------------------------------------

def best_state(metrics):
    winners = [smallest(metrics, [4 * group + member for member in range(4)]) for group in range(4)]
    return smallest(metrics, winners)


class Exchange:
    def __init__(self):
        self.entries = [[0] * EXCHANGE_DEPTH for _ in range(STATES)]
        self.best = 0
        self.tentative = 0

    def clock(self, acs):
        entries = []
        for state in range(STATES):
            decision = acs.decisions[state]
            survivor = self.entries[PREDECESSOR[state][decision]]
            entries.append([decision] + survivor[:EXCHANGE_DEPTH - 1])

        # Entries 1 to 3 of the best state are steps n-3 to n-5
        self.best = best_state(acs.metrics)
        chosen = entries[self.best]
        track0 = [(chosen[entry] >> 1) & 1 for entry in (1, 2, 3)]
        track1 = [chosen[entry] & 1 for entry in (1, 2, 3)]
        self.tentative = (track0[0] << 5 | track0[1] << 4 | track0[2] << 3
                          | track1[0] << 2 | track1[1] << 1 | track1[2])
        self.entries = entries


# ----------------------------------------------------------------------------
# Timing loops
# ----------------------------------------------------------------------------

class TimingLoops:
    # The equalized sample of step m is needed at edge m+11 (detector product)
    # and step m-1 at m+12 (timing error), eight edges after the y copies.
    LINE_LENGTH = 8
    PRODUCT_TAP = 5
    ERROR_TAP = 7

    def __init__(self):
        self.line = [[0] * self.LINE_LENGTH for _ in range(2)]
        self.decision = [0, 0]
        self.product = [0, 0]
        self.error = [0, 0]
        self.proportional = [0, 0]
        self.integral = [0, 0]
        self.frequency = [0, 0]
        self.phase = [PHASE_RESET, PHASE_RESET]
        self.code = [PHASE_CODE_RESET, PHASE_CODE_RESET]

    def clock(self, branch_metrics, exchange, coefficients):
        # Phase code
        for reader in range(2):
            self.code[reader] = self.phase[reader] >> PHASE_CODE_SHIFT

        # Frequency and phase
        for reader in range(2):
            self.phase[reader] = (self.phase[reader] + self.frequency[reader]
                                  + self.proportional[reader]) % PHASE_MODULUS
            self.frequency[reader] = (self.frequency[reader] + self.integral[reader]) % PHASE_MODULUS

        # Loop products
        error = list(self.error)
        for reader in range(2):
            other = 1 - reader
            self.proportional[reader] = (coefficients.kp[reader] * error[reader]) >> 4
            self.integral[reader] = (((coefficients.ki[reader] * error[reader]) >> 8)
                                     + ((coefficients.kx[reader] * error[other]) >> 8))

        # Timing error
        for reader in range(2):
            previous_y = self.line[reader][self.ERROR_TAP]
            self.error[reader] = (self.product[reader] - previous_y * self.decision[reader]) >> 8

        # Detector decision and product
        for reader in range(2):
            y = self.line[reader][self.PRODUCT_TAP]
            self.product[reader] = y * self.decision[reader]
            self.decision[reader] = coefficients.expected[reader][exchange.tentative]

        for reader in range(2):
            self.line[reader] = [branch_metrics.copies[reader]] + self.line[reader][:-1]


# ----------------------------------------------------------------------------
# Survivor memories, traceback, reorder and sample delay
# ----------------------------------------------------------------------------

def pack_decisions(decisions):
    word = 0
    for state, decision in enumerate(decisions):
        word |= decision << (2 * state)
    return word


class Traceback:
    def __init__(self):
        self.memories = [[0] * SURVIVOR_ADDRESSES for _ in range(2)]
        self.even_half = 0
        self.delayed = [[0] * SAMPLE_DELAY_STEPS for _ in range(2)]
        self.beats = []

    def write_sample(self, step, y):
        for reader in range(2):
            self.delayed[reader][step % SAMPLE_DELAY_STEPS] = y[reader]

    def write_decisions(self, step, decisions):
        half = pack_decisions(decisions)
        if step % 2 == 0:
            self.even_half = half
        else:
            word = step >> 1
            self.memories[word % 2][(word >> 1) % SURVIVOR_ADDRESSES] = half << 32 | self.even_half

        if step % BLOCK_STEPS == BLOCK_STEPS - 1:
            self.trace(step // BLOCK_STEPS)

    def decision(self, step, state):
        word = step >> 1
        stored = self.memories[word % 2][(word >> 1) % SURVIVOR_ADDRESSES]
        half = (stored >> (32 * (step % 2))) & 0xFFFFFFFF
        return (half >> (2 * state)) & 3

    def trace(self, block):
        # Merge
        state = 0
        last = BLOCK_STEPS * block + BLOCK_STEPS - 1
        for step in range(last, last - BLOCK_STEPS, -1):
            state = PREDECESSOR[state][self.decision(step, state)]
        if block == 0:
            return

        # Decode, newest first
        decoded = []
        for step in range(last - BLOCK_STEPS, last - 2 * BLOCK_STEPS, -1):
            decoded.append((step, (state >> 3) & 1, (state >> 1) & 1))
            state = PREDECESSOR[state][self.decision(step, state)]

        # Reorder
        for step, bit0, bit1 in reversed(decoded):
            slot = step % SAMPLE_DELAY_STEPS
            self.beats.append((bit0, bit1, self.delayed[0][slot], self.delayed[1][slot]))


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

class Channel:
    # Edges from a step to the edge that reads its y and its decisions
    Y_LATENCY = 4
    DECISION_LATENCY = 7

    def __init__(self, self_taps=12, record=False):
        if not 6 <= self_taps <= 12:
            raise ValueError(f"SELF_TAPS must lie between 6 and 12, not {self_taps}")
        self.self_taps = self_taps
        self.record = record
        self.coefficients = Coefficients(self_taps)
        self.deskew = Deskew()
        self.equalizer = Equalizer(self_taps)
        self.branch_metrics = BranchMetrics()
        self.acs = AddCompareSelect()
        self.exchange = Exchange()
        self.loops = TimingLoops()
        self.traceback = Traceback()
        self.edge = 0
        self.phase_codes = []
        self.trace = []

    @property
    def beats(self):
        return self.traceback.beats

    def apply(self, words):
        self.coefficients.load(words)

    def step(self, sample0, sample1):
        samples = [to_signed(sample0, 8), to_signed(sample1, 8)]

        # Units are clocked from the last stage back to the first, so that
        # each reads what its upstream registers held before this edge.
        sample_step = self.edge - self.Y_LATENCY
        if sample_step >= 0:
            self.traceback.write_sample(sample_step, self.equalizer.output)
        decision_step = self.edge - self.DECISION_LATENCY
        if decision_step >= 0:
            self.traceback.write_decisions(decision_step, self.acs.decisions)
        self.loops.clock(self.branch_metrics, self.exchange, self.coefficients)
        self.exchange.clock(self.acs)
        self.acs.clock(self.branch_metrics)
        self.branch_metrics.clock(self.equalizer, self.coefficients)
        self.equalizer.clock(self.deskew, self.coefficients)
        self.deskew.clock(samples, self.coefficients)

        codes = tuple(self.loops.code)
        self.phase_codes.append(codes)
        if self.record:
            self.trace.append(self._snapshot())
        self.edge += 1
        return codes

    def _snapshot(self):
        loops = self.loops
        return {
            "edge": self.edge,
            "y": tuple(self.equalizer.output),
            "dec": pack_decisions(self.acs.decisions),
            "best": self.exchange.best,
            "tb": self.exchange.tentative,
            "z": tuple(loops.error),
            "F": tuple(to_signed(value, 20) for value in loops.frequency),
            "P": tuple(loops.phase),
            "code": tuple(loops.code),
        }


# ----------------------------------------------------------------------------
# Case replay
# ----------------------------------------------------------------------------

def run_case(case, self_taps=12, record=False):
    sets = dict(zip(case.zone_ids, case.zone_sets))
    pending = sorted(case.applies)
    if pending and pending[-1][0] >= len(case.samples):
        raise ValueError(f"apply at edge {pending[-1][0]} lies beyond the last sample")

    channel = Channel(self_taps, record)
    for sample0, sample1 in case.samples:
        while pending and pending[0][0] == channel.edge:
            channel.apply(sets[pending.pop(0)[1]])
        channel.step(sample0, sample1)
    return channel


# Debug columns: y of step k-3, decisions of step k-6, tentative branch of
# step k-10 and timing error of step k-12, all after active edge k.
DUMP_HEADER = (f"{'edge':>6} {'y0':>5} {'y1':>5} {'dec':>8} {'bs':>3} {'tb':>3} "
               f"{'z0':>6} {'z1':>6} {'F0':>8} {'F1':>8} {'P0':>6} {'P1':>6} {'ph0':>4} {'ph1':>4}")


def dump_line(entry):
    return (f"{entry['edge']:6d} {entry['y'][0]:5d} {entry['y'][1]:5d} {entry['dec']:08x} "
            f"{entry['best']:3d} {entry['tb']:3d} {entry['z'][0]:6d} {entry['z'][1]:6d} "
            f"{entry['F'][0]:8d} {entry['F'][1]:8d} {entry['P'][0]:06x} {entry['P'][1]:06x} "
            f"{entry['code'][0]:4d} {entry['code'][1]:4d}")


def main():
    import case_files

    parser = argparse.ArgumentParser(description="Replay a test case through the reference model.")
    parser.add_argument("case", help="case folder, for example tests/cases/short")
    parser.add_argument("--self-taps", type=int, default=8)
    parser.add_argument("--dump", metavar="FIRST:LAST", help="print internal registers for these edges")
    arguments = parser.parse_args()

    case = case_files.read_case(arguments.case)
    channel = run_case(case, arguments.self_taps, record=arguments.dump is not None)

    if arguments.dump:
        first, last = (int(text) for text in arguments.dump.split(":"))
        print(DUMP_HEADER)
        for entry in channel.trace[first:last + 1]:
            print(dump_line(entry))

    failures = 0
    for edge, (expected, found) in enumerate(zip(case.phases, channel.phase_codes)):
        if expected != found:
            failures += 1
            if failures <= 10:
                print(f"phase after edge {edge}: file {expected}, model {found}")
    if len(channel.beats) < len(case.beats):
        failures += 1
        print(f"model gives {len(channel.beats)} beats, file holds {len(case.beats)}")
    for step, (expected, found) in enumerate(zip(case.beats, channel.beats)):
        if expected != found:
            failures += 1
            if failures <= 10:
                print(f"beat {step}: file {expected}, model {found}")

    print(f"{arguments.case}: {len(case.samples)} edges, {len(case.beats)} beats, {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
