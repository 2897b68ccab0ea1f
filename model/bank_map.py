#!/usr/bin/env python3
# ------------------------------------------------------------------------
# bank_map.py
# Phase-to-bank map and its checks
# ------------------------------------------------------------------------

import math

import codes

PHASES = 124
MACRO_WORDS = 32
BANKS_ACCEPTED = range(8, 13)


# ========================================================================
# Map
# ========================================================================

def phase_index(phase):
    return 31 * (phase % 4) + phase // 4


def buffer_base(banks):
    return math.ceil(PHASES / banks)


def location(phase, banks, buffer=0):
    index = phase_index(phase)
    return index % banks, index // banks + buffer * buffer_base(banks)


def targets(chip, mask_value):
    return [(chip - 4 * k) % PHASES for k in codes.positions(mask_value)]


# ========================================================================
# Checks
# ========================================================================

def phases_per_bank(banks):
    counts = [0] * banks
    for phase in range(PHASES):
        counts[location(phase, banks)[0]] += 1
    return counts


def address_errors(banks):
    errors = []
    seen = {}
    for buffer in (0, 1):
        for phase in range(PHASES):
            key = location(phase, banks, buffer)
            if key[1] >= MACRO_WORDS:
                errors.append(f"phase {phase} buffer {buffer} at word {key[1]}")
            if key in seen:
                errors.append(f"phase {phase} buffer {buffer} shares {key} with {seen[key]}")
            seen[key] = (phase, buffer)
    return errors


def entries_per_chip(banks, mask_value):
    worst = 0
    for chip in range(PHASES):
        counts = [0] * banks
        for phase in targets(chip, mask_value):
            counts[location(phase, banks)[0]] += 1
        worst = max(worst, max(counts))
    return worst


def entries_per_chip_any_mask(banks):
    # A chip reaches q = (m - k) mod 31 for every set k, so a full mask shows
    # every q at once. Any bank's class holds at most 4 of the 31 values, and
    # 4 is below 16 pulses, so the full-mask count is reached by a legal mask.
    return entries_per_chip(banks, (1 << codes.LENGTH) - 1)


def check(banks):
    counts = phases_per_bank(banks)
    limit = buffer_base(banks)
    return {
        "banks":            banks,
        "phases_max":       max(counts),
        "phases_limit":     limit,
        "words_needed":     2 * limit,
        "address_errors":   address_errors(banks),
        "entries_any_mask": entries_per_chip_any_mask(banks),
        "entries_codes":    max(entries_per_chip(banks, m) for m in codes.MASKS.values()),
    }


def fits(result):
    return (result["phases_max"] <= result["phases_limit"]
            and not result["address_errors"]
            and result["entries_any_mask"] <= 4)


def main():
    print("banks  phases  limit  words  errors  any-mask  codes  fits")
    for banks in [7, *BANKS_ACCEPTED]:
        result = check(banks)
        print(f"{banks:5d}  {result['phases_max']:6d}  {result['phases_limit']:5d}  "
              f"{result['words_needed']:5d}  {len(result['address_errors']):6d}  "
              f"{result['entries_any_mask']:8d}  {result['entries_codes']:5d}  "
              f"{'yes' if fits(result) else 'no'}")


if __name__ == "__main__":
    main()
