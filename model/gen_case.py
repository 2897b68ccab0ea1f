#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gen_case.py
# Writes the workload case for the top-level testbench
# ------------------------------------------------------------------------

import argparse
import os
import random

import codes
import pac_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(ROOT, "tests", "cases", "workload")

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
# Files
# ========================================================================

def render(config, beats, results, profiles):
    files = {}
    files["meta.hex"] = [f"{len(beats):08x}", f"{len(results):08x}", f"{DWELLS:08x}"]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, text in generate().items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
