# ============================================================================
# case_files.py : test case folders in readmemh form
# ============================================================================

import os
from dataclasses import dataclass, field

from zone import ZONE_WORDS, to_signed

# File name, hexadecimal digits per line
COUNTS = ("counts.hex", 8)
SAMPLES = ("samples.hex", 4)
ZONES = ("zones.hex", 16)
ZONE_IDS = ("zone_ids.hex", 2)
APPLIES = ("applies.hex", 8)
PHASE = ("phase.hex", 4)
BEATS = ("beats.hex", 6)
IMPULSE = ("impulse.hex", 6)


@dataclass
class Case:
    samples: list = field(default_factory=list)
    zone_ids: list = field(default_factory=list)
    zone_sets: list = field(default_factory=list)
    applies: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    impulse_edge: int = None


def write_hex(folder, kind, values):
    name, digits = kind
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(folder, kind):
    name, _ = kind
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


# ----------------------------------------------------------------------------
# Line formats
# ----------------------------------------------------------------------------

def pack_sample(pair):
    return (pair[0] & 0xFF) << 8 | (pair[1] & 0xFF)


def unpack_sample(value):
    return (to_signed(value >> 8, 8), to_signed(value, 8))


def pack_phase(codes):
    return (codes[0] & 0x7F) << 8 | (codes[1] & 0x7F)


def unpack_phase(value):
    return ((value >> 8) & 0x7F, value & 0x7F)


def pack_beat(beat):
    bit0, bit1, sample0, sample1 = beat
    return bit0 << 21 | bit1 << 20 | (sample0 & 0x3FF) << 10 | (sample1 & 0x3FF)


def unpack_beat(value):
    return ((value >> 21) & 1, (value >> 20) & 1, to_signed(value >> 10, 10), to_signed(value, 10))


def pack_apply(apply):
    edge, zone = apply
    return (edge & 0xFFFFFF) << 8 | (zone & 0xFF)


def unpack_apply(value):
    return (value >> 8, value & 0xFF)


# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    counts = [len(case.samples), len(case.beats), len(case.zone_ids), len(case.applies)]
    write_hex(folder, COUNTS, counts)
    write_hex(folder, SAMPLES, [pack_sample(pair) for pair in case.samples])
    write_hex(folder, ZONES, [word for words in case.zone_sets for word in words])
    write_hex(folder, ZONE_IDS, case.zone_ids)
    write_hex(folder, APPLIES, [pack_apply(apply) for apply in case.applies])
    write_hex(folder, PHASE, [pack_phase(codes) for codes in case.phases])
    write_hex(folder, BEATS, [pack_beat(beat) for beat in case.beats])
    if case.impulse_edge is not None:
        write_hex(folder, IMPULSE, [case.impulse_edge])


def read_case(folder):
    samples, beats, zones, applies = read_hex(folder, COUNTS)
    case = Case()
    case.samples = [unpack_sample(value) for value in read_hex(folder, SAMPLES)]
    words = read_hex(folder, ZONES)
    case.zone_sets = [words[ZONE_WORDS * index:ZONE_WORDS * (index + 1)] for index in range(zones)]
    case.zone_ids = read_hex(folder, ZONE_IDS)
    case.applies = [unpack_apply(value) for value in read_hex(folder, APPLIES)]
    case.phases = [unpack_phase(value) for value in read_hex(folder, PHASE)]
    case.beats = [unpack_beat(value) for value in read_hex(folder, BEATS)]
    if os.path.exists(os.path.join(folder, IMPULSE[0])):
        case.impulse_edge = read_hex(folder, IMPULSE)[0]

    lengths = {"samples": (len(case.samples), samples), "beats": (len(case.beats), beats),
               "zone words": (len(words), ZONE_WORDS * zones), "zone ids": (len(case.zone_ids), zones),
               "applies": (len(case.applies), applies), "phase codes": (len(case.phases), samples)}
    for name, (found, counted) in lengths.items():
        if found != counted:
            raise ValueError(f"{folder}: {found} {name} where counts.hex gives {counted}")
    return case
