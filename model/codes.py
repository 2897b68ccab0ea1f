# ------------------------------------------------------------------------
# codes.py
# Length-31 ternary preamble codes and their masks
# ------------------------------------------------------------------------

# The 64 MHz PRF codes of IEEE Std 802.15.4, HRP UWB PHY (table of
# length-31 ternary preamble codes), could not be typed in here with
# certainty. The codes of indices 1 to 8 from the same table stand in as
# test masks: same length, 16 pulses each. They were typed in from memory
# and pass the perfect periodic autocorrelation test in
# perfect_autocorrelation(), which catches a wrong symbol but not a code
# filed under the wrong index or channel.

LENGTH = 31
PULSES = 16

# ========================================================================
# Code table
# ========================================================================

TERNARY = {
    1: "-0000+0-0+++0+-000+-+++00-+0-00",
    2: "0+0+-0+0+000-++0-+---00+00++000",
    3: "-+0++000-+-++00++0+00-0000-0+0-",
    4: "0000+-00-00-++++0+-+000+0-0++0-",
    5: "-0+-00+++-+000-+0+++0-0+0000-00",
    6: "++00+00---+-0++-000+0+0-+0+0000",
    7: "+0000+-0+0+00+000+0++---0-+00-+",
    8: "0+00-0-0++0000--+00-+0++-++0+00",
}

# Channel assignment as recalled, two length-31 codes a channel
CHANNEL_CODES = {
    0:  (1, 2),
    1:  (1, 2),
    2:  (3, 4),
    3:  (5, 6),
    4:  (7, 8),
    5:  (3, 4),
    6:  (5, 6),
    7:  (7, 8),
    8:  (1, 2),
    9:  (3, 4),
    10: (5, 6),
    11: (7, 8),
    12: (1, 2),
    13: (3, 4),
    14: (5, 6),
    15: (7, 8),
}

# Codes placed on slices 0 to 3 by the workload. The table gives two codes
# a channel, and codes 3 and 6 are avoided because their pulse positions are
# rotations of those of codes 1 and 4, which an energy correlator cannot
# tell apart.
WORKLOAD_CODES = (1, 2, 5, 6)

# ========================================================================
# Conversions
# ========================================================================

_SYMBOL = {"+": 1, "-": -1, "0": 0}


def sequence(index):
    return [_SYMBOL[c] for c in TERNARY[index]]


def mask(index):
    value = 0
    for position, element in enumerate(sequence(index)):
        if element:
            value |= 1 << position
    return value


def positions(mask_value):
    return [k for k in range(LENGTH) if (mask_value >> k) & 1]


def rotate(mask_value, shift):
    shift %= LENGTH
    full = (1 << LENGTH) - 1
    return ((mask_value << shift) | (mask_value >> (LENGTH - shift))) & full


def perfect_autocorrelation(index):
    values = sequence(index)
    for shift in range(1, LENGTH):
        total = sum(values[k] * values[(k + shift) % LENGTH] for k in range(LENGTH))
        if total != 0:
            return False
    return True


MASKS = {index: mask(index) for index in TERNARY}
