# ============================================================================
# zone.py : zone set words and expected values
# ============================================================================

from dataclasses import dataclass, field

MAX_SELF_TAPS = 12
CROSS_TAPS = 4
TARGET_TAPS = 6
BRANCHES = 64
MAX_DESKEW = 16
ZONE_WORDS = 8
WORD_MASK = (1 << 64) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


# ----------------------------------------------------------------------------
# Zone set fields
# ----------------------------------------------------------------------------

def _readers(length):
    return field(default_factory=lambda: [[0] * length, [0] * length])


@dataclass
class ZoneSet:
    self_taps: list = _readers(MAX_SELF_TAPS)
    cross_taps: list = _readers(CROSS_TAPS)
    target: list = _readers(TARGET_TAPS)
    kp: list = field(default_factory=lambda: [0, 0])
    ki: list = field(default_factory=lambda: [0, 0])
    kx: list = field(default_factory=lambda: [0, 0])
    deskew: list = field(default_factory=lambda: [0, 0])
    reserved: int = 0

    # Unused bits are kept so that any eight words unpack and pack unchanged
    target_spare: list = field(default_factory=lambda: [0, 0])
    deskew_spare: list = field(default_factory=lambda: [0, 0])

    def deskew_in_force(self, reader):
        return min(self.deskew[reader], MAX_DESKEW)


def _pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def _unpack_bytes(word):
    return [to_signed(word >> (8 * index), 8) for index in range(8)]


def pack(zone):
    self0 = zone.self_taps[0]
    self1 = zone.self_taps[1]
    words = [0] * ZONE_WORDS

    # Equalizer taps
    words[0] = _pack_bytes(self0[0:8])
    words[1] = _pack_bytes(self0[8:12] + self1[0:4])
    words[2] = _pack_bytes(self1[4:12])
    words[3] = _pack_bytes(zone.cross_taps[0] + zone.cross_taps[1])

    # Targets
    for reader in range(2):
        words[4 + reader] = _pack_bytes(zone.target[reader]) | (zone.target_spare[reader] & 0xFFFF) << 48

    # Loop gains and deskew
    gains = []
    for reader in range(2):
        deskew_byte = (zone.deskew[reader] & 0x1F) | (zone.deskew_spare[reader] & 0x7) << 5
        gains += [zone.kp[reader], zone.ki[reader], zone.kx[reader], deskew_byte]
    words[6] = _pack_bytes(gains)

    words[7] = zone.reserved & WORD_MASK
    return words


def unpack(words):
    if len(words) != ZONE_WORDS:
        raise ValueError(f"a zone set has {ZONE_WORDS} words, not {len(words)}")
    zone = ZoneSet()

    # Equalizer taps
    word0 = _unpack_bytes(words[0])
    word1 = _unpack_bytes(words[1])
    word2 = _unpack_bytes(words[2])
    word3 = _unpack_bytes(words[3])
    zone.self_taps = [word0 + word1[0:4], word1[4:8] + word2]
    zone.cross_taps = [word3[0:4], word3[4:8]]

    # Targets
    for reader in range(2):
        zone.target[reader] = _unpack_bytes(words[4 + reader])[0:TARGET_TAPS]
        zone.target_spare[reader] = (words[4 + reader] >> 48) & 0xFFFF

    # Loop gains and deskew
    gains = _unpack_bytes(words[6])
    for reader in range(2):
        base = 4 * reader
        zone.kp[reader] = gains[base]
        zone.ki[reader] = gains[base + 1]
        zone.kx[reader] = gains[base + 2]
        deskew_byte = gains[base + 3] & 0xFF
        zone.deskew[reader] = deskew_byte & 0x1F
        zone.deskew_spare[reader] = deskew_byte >> 5

    zone.reserved = words[7] & WORD_MASK
    return zone


# ----------------------------------------------------------------------------
# Expected values
# ----------------------------------------------------------------------------

def branch_bits(branch):
    """Track bits of a branch index, in target tap order."""
    return [(branch >> (TARGET_TAPS - 1 - tap)) & 1 for tap in range(TARGET_TAPS)]


def expected_sum(target, branch):
    return sum(tap * (2 * bit - 1) for tap, bit in zip(target, branch_bits(branch)))


def expected_values(target):
    return [saturate(expected_sum(target, branch), 10) for branch in range(BRANCHES)]
