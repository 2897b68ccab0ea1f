#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gen_case.py
# Writes the case files of the top-level testbench
# ------------------------------------------------------------------------

import argparse
import os
import random

import codes
import pac_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SEED = 31124
DWELLS = 3
DWELL_SYMBOLS = 16
PATTERN = (2, 2, 2, 3)
NOISE_LIMIT = 8

# Planted peaks: slice, chip phase p, half-chip h
PEAKS = (
    (0, 17, 0),
    (1, 58, 1),
    (2, 93, 0),
    (3, 30, 1),
)


# ========================================================================
# Workload
# ========================================================================

def workload_config():
    masks = tuple(codes.MASKS[index] for index in codes.WORKLOAD_CODES)
    return pac_model.Config(enable=0xF, length=DWELL_SYMBOLS, scale=0x40, window=1,
                            guard=1, masks=masks)


def pulse_chips(config):
    # Half-chip h of chip n carries a pulse when the planted code of some
    # slice has its own pulse there
    chips = {}
    for slice_index, phase, half in PEAKS:
        for k in codes.positions(config.masks[slice_index]):
            chips.setdefault((phase + 4 * k) % pac_model.PHASES, set()).add(half)
    return chips


def make_beats(config):
    generator = random.Random(SEED)
    chips = pulse_chips(config)
    beats = []
    total = DWELLS * DWELL_SYMBOLS * pac_model.PHASES
    for index in range(total):
        chip = index % pac_model.PHASES
        values = [generator.randrange(-NOISE_LIMIT, NOISE_LIMIT) for _ in range(4)]
        for half in chips.get(chip, ()):
            for part in (2 * half, 2 * half + 1):
                magnitude = generator.randrange(24, 33)
                values[part] = -magnitude if magnitude == 32 or generator.random() < 0.5 else magnitude
        strobe = chip == 0
        gap = PATTERN[(index - 1) % len(PATTERN)]
        beats.append((pac_model.pack_sample(*values), strobe, gap))
    return beats


def expected(config, beats):
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)
    for word in results:
        fields = pac_model.unpack_result(word)
        _, phase, half = PEAKS[fields["slice"]]
        if not fields["detect"] or fields["phase"] != 2 * phase + half:
            raise RuntimeError(f"planted peak not found: {fields}")
    return results, model.profiles


# ========================================================================
# Drops
# ========================================================================

DROPS_SEED = 2417
DROPS_DWELLS = 2
FLOOD_START = 7 * pac_model.PHASES + 30
FLOOD_BEATS = 48
PEAK_PHASE = 44

# Chips 120 to 123 close each dwell one cycle apart. Of their updates only
# code position 19 of chip 120 reaches bank 11, at phase 44, which is the
# bank's first word. The bank's last update of the dwell is then still in
# its lane while every other bank is busy, so the drain's first read of it
# meets that update.
DRAIN_KEPT = (1, 3, 11, 19)
DRAIN_LEFT_OUT = (2, 4, 7, 9, 14, 16, 21, 26, 28)
CLOSING_CHIPS = (121, 122, 123)


def drops_config(generator):
    choices = [k for k in range(codes.LENGTH) if k not in DRAIN_KEPT + DRAIN_LEFT_OUT]
    masks = []
    for _ in range(pac_model.SLICES):
        positions = set(DRAIN_KEPT) | set(generator.sample(choices, codes.PULSES - len(DRAIN_KEPT)))
        masks.append(sum(1 << k for k in positions))
    return pac_model.Config(enable=0xF, length=DWELL_SYMBOLS, scale=0x40, window=1,
                            guard=1, masks=tuple(masks))


def drops_beats(config, generator):
    # Half-chip 0 of phase 44 carries the peak of every slice
    chips = set()
    for mask in config.masks:
        for k in codes.positions(mask):
            chips.add((PEAK_PHASE + 4 * k) % pac_model.PHASES)
    beats = []
    total = DROPS_DWELLS * DWELL_SYMBOLS * pac_model.PHASES
    for index in range(total):
        chip = index % pac_model.PHASES
        dwell_beat = index % (DWELL_SYMBOLS * pac_model.PHASES)
        values = [generator.randrange(-NOISE_LIMIT, NOISE_LIMIT) for _ in range(4)]
        if chip in chips:
            values[0] = -generator.randrange(20, 33)
            values[1] = generator.randrange(20, 32)
        gap = PATTERN[(index - 1) % len(PATTERN)]
        flood = index >= total // DROPS_DWELLS and FLOOD_START <= dwell_beat < FLOOD_START + FLOOD_BEATS
        if chip in CLOSING_CHIPS or flood:
            gap = 1
        beats.append((pac_model.pack_sample(*values), chip == 0, gap))
    return beats


def generate_drops():
    generator = random.Random(DROPS_SEED)
    config = drops_config(generator)
    beats = drops_beats(config, generator)
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)
    overflow = [pac_model.unpack_result(word)["overflow"] for word in results]
    if overflow != [0] * pac_model.SLICES + [1] * pac_model.SLICES:
        raise RuntimeError(f"the flood dropped no update or the first dwell did: {overflow}")
    return render(config, beats, results, model.profiles, DROPS_DWELLS)


# ========================================================================
# Files
# ========================================================================

def render(config, beats, results, profiles, dwells=DWELLS):
    files = {}
    files["meta.hex"] = [f"{len(beats):08x}", f"{len(results):08x}", f"{dwells:08x}"]
    files["config.hex"] = [f"{value:08x}" for value in config.registers()]
    files["beats.hex"] = [f"{data | (int(strobe) << 24) | (gap << 25):08x}"
                          for data, strobe, gap in beats]
    files["results.hex"] = [f"{word:016x}" for word in results]
    files["profile.hex"] = [f"{cell:06x}" for profile in profiles for cell in profile]
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def generate():
    config = workload_config()
    beats = make_beats(config)
    results, profiles = expected(config, beats)
    return render(config, beats, results, profiles)


CASE_WRITERS = {
    "workload": generate,
    "drops":    generate_drops,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=sorted(CASE_WRITERS), default="workload")
    parser.add_argument("--out")
    args = parser.parse_args()
    out = args.out or os.path.join(CASES, args.case)
    os.makedirs(out, exist_ok=True)
    for name, text in CASE_WRITERS[args.case]().items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
