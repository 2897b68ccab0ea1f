# ------------------------------------------------------------------------
# test_model.py
# Checks of the reference model, bank map and workload
# ------------------------------------------------------------------------

import math
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bank_map
import codes
import gen_case
import pac_model
import queue_sim

WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload")
DROPS = os.path.join(ROOT, "tests", "cases", "drops")


# ========================================================================
# Codes
# ========================================================================

@pytest.mark.parametrize("index", sorted(codes.TERNARY))
def test_code_shape(index):
    assert len(codes.TERNARY[index]) == codes.LENGTH
    assert bin(codes.MASKS[index]).count("1") == codes.PULSES
    assert codes.perfect_autocorrelation(index)


# ========================================================================
# Bank map
# ========================================================================

@pytest.mark.parametrize("banks", list(bank_map.BANKS_ACCEPTED))
def test_bank_map_fits(banks):
    result = bank_map.check(banks)
    assert result["phases_max"] == math.ceil(124 / banks)
    assert result["address_errors"] == []
    assert result["words_needed"] <= bank_map.MACRO_WORDS
    assert result["entries_any_mask"] <= 4
    assert result["entries_codes"] <= 4


def test_bank_map_seven_banks_fail():
    result = bank_map.check(7)
    assert not bank_map.fits(result)
    assert result["words_needed"] > bank_map.MACRO_WORDS


def test_ten_banks_formula():
    for phase in range(124):
        q, r = phase // 4, phase % 4
        assert bank_map.location(phase, 10)[0] == (q + r) % 10


# ========================================================================
# Front end and accumulation
# ========================================================================

def zero_dwell(length=16):
    return [(0, index % 124 == 0, 2) for index in range(length * 124)]


def test_energy_extremes():
    assert pac_model.energy(pac_model.pack_sample(-32, -32, 31, 0)) == (2048, 961)
    assert pac_model.energy(pac_model.pack_sample(3, -4, 0, -1)) == (25, 1)


def test_one_beat_one_phase():
    # Chip 5 with code position 0 lands on phase 5, cells 10 and 11
    config = pac_model.Config(enable=0x1, masks=(0x1, 0, 0, 0))
    beats = zero_dwell()
    beats[5] = (pac_model.pack_sample(3, -4, -32, -32), False, 2)
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)

    expected = [0] * 248
    expected[10] = 25
    expected[11] = 2048
    assert model.profiles[0] == expected
    assert model.profiles[1] == [0] * 248
    assert results == [(1 << 61) | (11 << 51) | (2048 << 28)]


def test_pulse_offset_moves_phase():
    # Chip 5 with code position 2 lands on phase (5 - 8) mod 124 = 121
    config = pac_model.Config(enable=0x2, masks=(0, 0x4, 0, 0))
    beats = zero_dwell()
    beats[5] = (pac_model.pack_sample(0, 0, 1, 1), False, 2)
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)
    assert model.profiles[1][243] == 2
    assert pac_model.unpack_result(results[0])["phase"] == 243
    assert pac_model.unpack_result(results[0])["slice"] == 1


def test_saturation():
    unit = pac_model.Slice()
    unit.sums[7] = [pac_model.SUM_MAX - 100, pac_model.SUM_MAX]
    unit.update(7, (2048, 1))
    assert unit.sums[7] == [pac_model.SUM_MAX, pac_model.SUM_MAX]


def test_no_dwell_before_strobe():
    config = pac_model.Config(enable=0x1, masks=(0x1, 0, 0, 0))
    beats = [(pac_model.pack_sample(1, 0, 0, 0), False, 2)] * 200 + zero_dwell()
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)
    assert len(results) == 1
    assert model.profiles[0] == [0] * 248


def test_realign_keeps_dwell():
    config = pac_model.Config(enable=0x1, masks=(0x1, 0, 0, 0))
    beats = zero_dwell()
    beats[50] = (0, True, 2)
    model = pac_model.PacModel()
    model.commit(config)
    model.run(beats)
    assert len(model.results) == 1
    assert model.status() >> 21 & 1
    assert model.dwell is None


def test_sequence_and_pending():
    first = pac_model.Config(enable=0x1, masks=(0x1, 0, 0, 0))
    second = pac_model.Config(enable=0x3, masks=(0x1, 0x2, 0, 0))
    model = pac_model.PacModel()
    model.commit(first)
    model.run(zero_dwell())
    model.commit(second)
    assert model.status() & 0x11F == 0x100
    model.run(zero_dwell())
    assert model.status() & 0x11F == 1
    sequences = [pac_model.unpack_result(w)["sequence"] for w in model.results]
    slices = [pac_model.unpack_result(w)["slice"] for w in model.results]
    assert sequences == [0, 1, 1]
    assert slices == [0, 0, 1]


def test_result_overrun():
    config = pac_model.Config(enable=0xF, masks=(0x1, 0x2, 0x4, 0x8))
    model = pac_model.PacModel(ready=False)
    model.commit(config)
    model.run(zero_dwell() * 3)
    assert len(model.queue) == 8
    assert model.status() >> 20 & 1
    model.take()
    model.run(zero_dwell())
    model.take()
    flags = [pac_model.unpack_result(w)["overrun"] for w in model.results]
    assert flags == [0] * 8 + [1, 0, 0, 0]


def test_overflow_on_single_cycle_gaps():
    # A beat every cycle brings 208 updates a symbol to the busiest bank in
    # 124 cycles, so its queue must fill
    config = pac_model.Config(enable=0x1, masks=(codes.MASKS[1], 0, 0, 0))
    beats = [(pac_model.pack_sample(1, 1, 1, 1), index % 124 == 0, 1)
             for index in range(16 * 124)]
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)
    assert pac_model.unpack_result(results[0])["overflow"] == 1
    assert model.status() >> 16 & 0xF == 0x1


def test_no_overflow_at_nominal_spacing():
    config = pac_model.Config(enable=0xF, masks=tuple(codes.MASKS[i] for i in (1, 5, 7, 8)))
    beats = [(pac_model.pack_sample(1, 1, 1, 1), index % 124 == 0, (2, 2, 2, 3)[index % 4])
             for index in range(16 * 124)]
    model = pac_model.PacModel()
    model.commit(config)
    results = model.run(beats)
    assert [pac_model.unpack_result(w)["overflow"] for w in results] == [0] * 4
    assert model.profiles[0][0] == 16 * 16 * 2


# ========================================================================
# CFAR
# ========================================================================

def test_cfar_tie_goes_to_lowest_cell():
    profile = [0] * 248
    profile[40] = 500
    profile[200] = 500
    cell, detect, noise = pac_model.cfar(profile, 0x40, 1, 1)
    assert (cell, detect, noise) == (40, True, 0)


def test_cfar_tie_without_detection():
    profile = [100] * 248
    cell, detect, noise = pac_model.cfar(profile, 0x40, 1, 1)
    assert (cell, detect, noise) == (0, False, 100)


def test_cfar_window_wraps():
    # Cell 0 with W = 4 and G = 0 averages cells 244 to 247 and 1 to 4
    profile = [0] * 248
    for j, value in ((0, 1000), (244, 8), (247, 16), (1, 40), (4, 8), (5, 500)):
        profile[j] = value
    assert pac_model.cfar(profile, 0x40, 0, 0) == (0, True, 9)


def test_cfar_detect_rule_is_strict():
    # 16 x 64 = 1024 against SCALE 4.0 x NOISE 16 = 1024 is no detection
    profile = [0] * 248
    profile[100] = 64
    for j in range(102, 110):
        profile[j] = 32
    assert pac_model.cfar(profile, 0x40, 1, 1) == (100, False, 16)


# ========================================================================
# Queues
# ========================================================================

def test_recurrence_matches_cycle_level():
    for index in (1, 7):
        value = codes.MASKS[index]
        fast = queue_sim.evaluate([value])
        for phase in range(4):
            run = queue_sim.simulate(value, 0, phase, symbols=3)
            assert run["worst"] == int(fast[f"nominal phase {phase}"][0][0])
            assert run["worst_wait"] == run["worst"]


def test_standard_codes_fit_queue_depth():
    standard = sorted(codes.MASKS.values())
    pairs = [(a, b) for a in standard for b in standard]
    for gaps in queue_sim.SCHEDULES.values():
        assert queue_sim.switch_worst(pairs, gaps).max() <= pac_model.QUEUE_DEPTH


def test_canonical_masks_cover_rotations():
    masks = queue_sim.canonical_masks()
    assert len(masks) == math.comb(31, 16) // 31
    sample = [int(m) for m in masks[::500_000]]
    for value in sample:
        sums = [sum(codes.positions(codes.rotate(value, s))) % 31 for s in range(31)]
        assert sums.count(0) == 1


# ========================================================================
# Workload
# ========================================================================

def test_workload_files_reproduce():
    generated = gen_case.generate()
    for name, text in generated.items():
        with open(os.path.join(WORKLOAD, name)) as handle:
            assert handle.read() == text, name


def test_drops_case_matches_model():
    generated = gen_case.generate_drops()
    for name, text in generated.items():
        with open(os.path.join(DROPS, name)) as handle:
            assert handle.read() == text, name
