#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdmr_model
import zone

SEED = 20261


def noiseless_zone(deskew0=0):
    settings = zone.ZoneSet()
    settings.self_taps[0][0] = 64
    settings.self_taps[1][0] = 64
    settings.target[0] = [11, 23, 9, 3, 5, -2]
    settings.target[1] = [-2, 4, 3, 13, 21, 8]
    settings.deskew[0] = deskew0
    return settings


def noiseless_samples(settings, bits, advance0=0):
    """Samples whose equalized value is exactly the expected value of the true branch."""
    length = len(bits[0])

    def bit(track, step):
        return bits[track][step] if 0 <= step < length else 0

    samples = []
    for step in range(length):
        pair = []
        for reader in range(2):
            position = step + (advance0 if reader == 0 else 0)
            index = (bit(0, position) << 5 | bit(0, position - 1) << 4 | bit(0, position - 2) << 3
                     | bit(1, position) << 2 | bit(1, position - 1) << 1 | bit(1, position - 2))
            pair.append(zone.expected_sum(settings.target[reader], index))
        samples.append(pair)
    return samples


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_spread_assertion():
    channel = tdmr_model.Channel()
    channel.apply(zone.pack(noiseless_zone()))
    for _ in range(200):
        channel.step(0, 0)

    # States 8 to 15 have predecessors only among themselves when s[2] = 1
    channel.acs.metrics = [0] * 8 + [2000] * 8
    try:
        channel.step(0, 0)
    except tdmr_model.PathMetricSpreadError as error:
        return f"tripped as intended ({error})"
    raise AssertionError("a path metric spread of 2000 was not caught")


def check_noiseless_decode(deskew0):
    generator = random.Random(SEED + deskew0)
    steps = 1500
    bits = [[generator.getrandbits(1) for _ in range(steps)] for _ in range(2)]
    settings = noiseless_zone(deskew0)
    samples = noiseless_samples(settings, bits, advance0=deskew0)

    channel = tdmr_model.Channel()
    channel.apply(zone.pack(settings))
    for sample0, sample1 in samples:
        channel.step(sample0, sample1)

    if not channel.beats:
        raise AssertionError("no beats left the traceback")
    errors = 0
    for step, (bit0, bit1, _, _) in enumerate(channel.beats):
        if deskew0 and step < deskew0:
            continue
        errors += (bit0 != bits[0][step]) + (bit1 != bits[1][step])
    if errors:
        raise AssertionError(f"{errors} bit errors on a noiseless channel with deskew {deskew0}")
    if any(codes != (64, 64) for codes in channel.phase_codes):
        raise AssertionError("phase codes moved with every loop gain at zero")
    return f"{len(channel.beats)} beats decoded without error"


def check_zone_round_trip():
    generator = random.Random(SEED)
    for _ in range(200):
        words = [generator.getrandbits(64) for _ in range(zone.ZONE_WORDS)]
        if zone.pack(zone.unpack(words)) != words:
            raise AssertionError(f"words {words} did not survive unpack and pack")

        settings = zone.unpack(words)
        if zone.unpack(zone.pack(settings)) != settings:
            raise AssertionError("fields did not survive pack and unpack")

    settings = zone.ZoneSet()
    settings.self_taps[0] = list(range(1, 13))
    settings.self_taps[1] = list(range(-1, -13, -1))
    settings.cross_taps = [[21, 22, 23, 24], [-21, -22, -23, -24]]
    settings.kp, settings.ki, settings.kx = [1, -1], [2, -2], [3, -3]
    settings.deskew = [16, 17]
    words = zone.pack(settings)
    if (words[1] & 0xFF) != 9 or ((words[1] >> 32) & 0xFF) != 0xFF or (words[2] & 0xFF) != 0xFB:
        raise AssertionError(f"self taps are not at their bytes: {words[1]:016x} {words[2]:016x}")
    if ((words[6] >> 24) & 0xFF) != 16 or ((words[6] >> 56) & 0xFF) != 17:
        raise AssertionError(f"deskew fields are not at their bytes: {words[6]:016x}")
    if settings.deskew_in_force(1) != 16:
        raise AssertionError("a deskew field above 16 does not act as 16")
    return "200 random zone sets and one hand-placed set round-trip"


def check_expected_symmetry():
    generator = random.Random(SEED)
    saturated = 0
    for _ in range(200):
        target = [generator.randint(-128, 127) for _ in range(zone.TARGET_TAPS)]
        values = zone.expected_values(target)
        for branch in range(zone.BRANCHES):
            total = zone.expected_sum(target, branch)
            if zone.expected_sum(target, branch ^ 0x3F) != -total:
                raise AssertionError(f"target {target} branch {branch} is not antisymmetric")
            if values[branch] != max(-512, min(511, total)):
                raise AssertionError(f"target {target} branch {branch} saturates wrongly")
            saturated += values[branch] != -values[branch ^ 0x3F]

    # Symmetry breaks after saturation, where +768 gives 511 and -768 gives -512
    if zone.expected_values([127] * 6)[0x3F] != 511 or zone.expected_values([127] * 6)[0] != -512:
        raise AssertionError("full-scale target does not saturate to 511 and -512")
    return f"antisymmetric before saturation, {saturated} saturated pairs differ after it"


def check_loop_latency():
    settings = noiseless_zone()
    settings.kp = [40, 40]
    channel = tdmr_model.Channel()
    channel.apply(zone.pack(settings))
    impulse = 300
    for edge in range(400):
        channel.step(-100 if edge == impulse else 0, 0)
    first = next(edge for edge, codes in enumerate(channel.phase_codes) if codes != (64, 64))
    if first != impulse + 15:
        raise AssertionError(f"first phase change after edge {first}, expected {impulse + 15}")
    return f"impulse at edge {impulse} first moves the phase code after edge {first}"


CHECKS = [
    ("path metric spread assertion", check_spread_assertion),
    ("noiseless decode, deskew 0", lambda: check_noiseless_decode(0)),
    ("noiseless decode, deskew 3", lambda: check_noiseless_decode(3)),
    ("zone pack and unpack", check_zone_round_trip),
    ("expected value symmetry", check_expected_symmetry),
    ("loop latency", check_loop_latency),
]


def main():
    failures = 0
    for name, check in CHECKS:
        try:
            result = check()
            print(f"PASS {name}: {result}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
