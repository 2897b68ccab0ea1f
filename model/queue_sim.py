#!/usr/bin/env python3
# ------------------------------------------------------------------------
# queue_sim.py
# Per-bank queue occupancy of the slice distributor
# ------------------------------------------------------------------------

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import collections
import multiprocessing
import random
import time

import numpy as np

import bank_map
import codes
import pac_model

BANKS = pac_model.BANKS
QUEUE_DEPTH = pac_model.QUEUE_DEPTH
PATTERN = (2, 2, 2, 3)
PHASES = 124
LANE_STAGES = 4
DISTRIBUTOR_DELAY = 2
DUMP_SPACING = 2


# ========================================================================
# Targets
# ========================================================================

def bank_classes(banks=BANKS):
    classes = [[[] for _ in range(4)] for _ in range(banks)]
    for r in range(4):
        for q in range(31):
            classes[(31 * r + q) % banks][r].append(q)
    return classes


def chip_entries(mask_value, chip, banks=BANKS):
    entries = []
    for phase in bank_map.targets(chip, mask_value):
        bank, word = bank_map.location(phase, banks)
        entries.append((bank, phase))
    return entries


def schedule_gaps(pattern_phase, count, pattern=PATTERN):
    return [pattern[(pattern_phase + j) % len(pattern)] for j in range(count)]


# ========================================================================
# Cycle-level simulation
# ========================================================================

def simulate(mask_value, start_chip=0, pattern_phase=0, symbols=4,
             dwell_symbols=1, banks=BANKS, pattern=PATTERN):
    # Beat j reaches the slice input register at arrival[j]. Its entries sit
    # in the queues from the distributor edge on, and the head of a queue is
    # read in the same cycle, so the shortest wait is one cycle.
    beats = symbols * PHASES
    gaps = schedule_gaps(pattern_phase, beats, pattern)
    arrival = [0]
    for j in range(1, beats):
        arrival.append(arrival[-1] + gaps[j])

    incoming = collections.defaultdict(list)
    dwell_of_beat = []
    dwell = 0
    last_beat_cycle = {}
    for j in range(beats):
        chip = (start_chip + j) % PHASES
        if j > 0 and chip == 0:
            dwell += 1
        tag = dwell // dwell_symbols
        dwell_of_beat.append(tag)
        last_beat_cycle[tag] = arrival[j]
        for bank, phase in chip_entries(mask_value, chip, banks):
            incoming[arrival[j] + DISTRIBUTOR_DELAY].append((bank, phase, tag))

    queues = [collections.deque() for _ in range(banks)]
    lane_busy_until = [[-1] * (dwell_of_beat[-1] + 2) for _ in range(banks)]
    per_bank = bank_map.phases_per_bank(banks)
    pending = {tag: list(per_bank) for tag in set(dwell_of_beat[:-1]) if tag != dwell_of_beat[-1]}

    occupancy = [0] * banks
    worst_wait = 0
    waits = collections.Counter()
    drain_end = {}
    next_dump_cycle = 0
    end = arrival[-1] + DISTRIBUTOR_DELAY + 2 * PHASES * DUMP_SPACING

    # Drains are served oldest dwell first, once the dwell's last beat is in
    # and the bank holds no update of it in its queue or lane.
    for cycle in range(end + 1):
        for bank, phase, tag in incoming.get(cycle, ()):
            queues[bank].append((cycle, tag))
        port_free = []
        for bank in range(banks):
            occupancy[bank] = max(occupancy[bank], len(queues[bank]))
            if queues[bank]:
                entered, tag = queues[bank].popleft()
                wait = cycle + 1 - entered
                waits[wait] += 1
                worst_wait = max(worst_wait, wait)
                lane_busy_until[bank][tag] = cycle + LANE_STAGES
                port_free.append(False)
            else:
                port_free.append(True)

        if cycle < next_dump_cycle:
            continue
        for tag in sorted(pending):
            if cycle <= last_beat_cycle[tag] + DISTRIBUTOR_DELAY:
                continue
            if not any(pending[tag]):
                continue
            for bank in range(banks):
                if not pending[tag][bank] or not port_free[bank]:
                    continue
                if any(t == tag for _, t in queues[bank]) or lane_busy_until[bank][tag] >= cycle:
                    continue
                pending[tag][bank] -= 1
                next_dump_cycle = cycle + DUMP_SPACING
                if not any(pending[tag]):
                    drain_end[tag] = cycle - last_beat_cycle[tag]
                break
            break

    return {
        "occupancy":  occupancy,
        "worst":      max(occupancy),
        "worst_wait": worst_wait,
        "waits":      waits,
        "drain":      max(drain_end.values(), default=None),
        "undrained":  [t for t in pending if any(pending[t])],
    }


# ========================================================================
# Chip-level recurrence
# ========================================================================

# With one retirement a cycle the occupancy just after beat j is
# X[j] = max(0, X[j-1] - gap[j]) + a[j], and the last entry of the beat
# waits X[j] cycles. X only grows when a gap shrinks, so a stream with every
# gap at 2 bounds every legal stream.

def mask_bits(masks):
    masks = np.asarray(masks, dtype=np.uint32)
    return ((masks[None, :] >> np.arange(31, dtype=np.uint32)[:, None]) & 1).astype(np.int16)


def arrival_counts(bits, bank, classes):
    # Rows are chips of the symbol, columns are masks
    counts = np.zeros((PHASES, bits.shape[1]), dtype=np.int16)
    m = np.arange(31)
    for r in range(4):
        for q in classes[bank][r]:
            counts[r::4] += bits[(m - q) % 31]
    return counts


def recurrence(counts, gaps):
    # gaps[n] is the gap in front of chip n of the symbol
    occupancy = np.zeros(counts.shape[1], dtype=np.int16)
    steady = np.empty_like(counts)
    for lap in range(2):
        for chip in range(PHASES):
            occupancy = np.maximum(occupancy - gaps[chip], 0) + counts[chip]
            if lap:
                steady[chip] = occupancy
    return steady


def boundary_terms(counts, steady, gaps):
    # For a dwell that starts at chip c of the mask's own rotation, the
    # residual is what the old dwell leaves in front of chip c, and the
    # rise is the largest excess of arrivals over service counted from c.
    # Only c = 0 mod 4 is a rotation of the mask, and every rotation keeps
    # the beat pattern in step with the chip.
    gap_column = np.asarray(gaps, dtype=np.int32)[:, None]
    cumulative = np.cumsum(counts - gap_column, axis=0, dtype=np.int32)
    total = cumulative[-1]
    prefix = np.maximum.accumulate(cumulative, axis=0)
    suffix = np.maximum.accumulate(cumulative[::-1], axis=0)[::-1]
    starts = np.arange(0, PHASES, 4)
    residual = np.maximum(steady[starts - 1] - gap_column[starts].astype(np.int16), 0).max(axis=0)
    before = np.vstack([np.zeros((1, counts.shape[1]), dtype=np.int32), cumulative[starts[1:] - 1]])
    wrapped = np.vstack([np.full((1, counts.shape[1]), np.iinfo(np.int32).min // 2, dtype=np.int32),
                         prefix[starts[1:] - 1] + total])
    best = np.maximum(suffix[starts], wrapped)
    rise = (best - before + gap_column[starts]).max(axis=0)
    return residual, rise


def switch_worst(pairs, gaps, banks=BANKS):
    # Mask A runs to its steady state, then mask B starts at chip 0 with
    # A's leftovers in the queues
    classes = bank_classes(banks)
    first = mask_bits([a for a, b in pairs])
    second = mask_bits([b for a, b in pairs])
    worst = np.zeros(len(pairs), dtype=np.int16)
    for bank in range(banks):
        counts_first = arrival_counts(first, bank, classes)
        counts_second = arrival_counts(second, bank, classes)
        occupancy = recurrence(counts_first, gaps)[-1].copy()
        for lap in range(2):
            for chip in range(PHASES):
                occupancy = np.maximum(occupancy - gaps[chip], 0) + counts_second[chip]
                worst = np.maximum(worst, occupancy)
    return worst


def chip_gaps(pattern_phase, pattern=PATTERN):
    return np.array([pattern[(pattern_phase + n) % len(pattern)] for n in range(PHASES)],
                    dtype=np.int16)


SCHEDULES = {f"nominal phase {phase}": chip_gaps(phase) for phase in range(4)}
SCHEDULES["every gap 2"] = np.full(PHASES, 2, dtype=np.int16)


def evaluate(masks, banks=BANKS):
    classes = bank_classes(banks)
    bits = mask_bits(masks)
    result = {}
    for name, gaps in SCHEDULES.items():
        worst = np.zeros(bits.shape[1], dtype=np.int16)
        residual = np.zeros(bits.shape[1], dtype=np.int16)
        rise = np.zeros(bits.shape[1], dtype=np.int32)
        for bank in range(banks):
            counts = arrival_counts(bits, bank, classes)
            steady = recurrence(counts, gaps)
            worst = np.maximum(worst, steady.max(axis=0))
            bank_residual, bank_rise = boundary_terms(counts, steady, gaps)
            residual = np.maximum(residual, bank_residual)
            rise = np.maximum(rise, bank_rise)
        result[name] = (worst, residual, rise)
    return result


# ========================================================================
# Mask sets
# ========================================================================

def canonical_masks():
    # Rotating a 16-pulse mask by s adds 16s to the sum of its positions
    # modulo 31, so exactly one rotation of every mask has a sum of 0.
    # Rotation only shifts the arrivals in time by whole groups of four
    # chips, so these 9,694,845 masks stand for all C(31, 16).
    low = np.arange(1 << 16, dtype=np.uint32)
    high = np.arange(1 << 15, dtype=np.uint32)

    def describe(values, width, offset):
        bits = (values[:, None] >> np.arange(width, dtype=np.uint32)) & 1
        count = bits.sum(axis=1)
        total = (bits * (np.arange(width) + offset)).sum(axis=1) % 31
        return count, total

    low_count, low_sum = describe(low, 16, 0)
    high_count, high_sum = describe(high, 15, 16)
    parts = []
    for count in range(1, 17):
        for total in range(31):
            lows = low[(low_count == count) & (low_sum == total)]
            highs = high[(high_count == 16 - count) & (high_sum == (-total) % 31)]
            if len(lows) and len(highs):
                parts.append((lows[:, None] | (highs[None, :] << 16)).ravel())
    return np.concatenate(parts)


def random_masks(count, seed):
    generator = random.Random(seed)
    return [sum(1 << k for k in generator.sample(range(31), 16)) for _ in range(count)]


def _evaluate_batch(masks):
    result = evaluate(masks)
    summary = {}
    for name, (worst, residual, rise) in result.items():
        index = int(np.argmax(worst))
        summary[name] = (int(worst.max()), int(residual.max()), int(rise.max()),
                         int(masks[index]), np.bincount(worst, minlength=32)[:32])
    return summary


def exhaustive(workers=4, batch=100_000):
    masks = canonical_masks()
    batches = [masks[i:i + batch] for i in range(0, len(masks), batch)]
    with multiprocessing.Pool(workers) as pool:
        summaries = pool.map(_evaluate_batch, batches)
    merged = {}
    for name in SCHEDULES:
        worst = max(s[name][0] for s in summaries)
        example = next(s[name][3] for s in summaries if s[name][0] == worst)
        merged[name] = {
            "worst":     worst,
            "residual":  max(s[name][1] for s in summaries),
            "rise":      max(s[name][2] for s in summaries),
            "example":   example,
            "histogram": sum(s[name][4] for s in summaries),
        }
    return len(masks), merged


def steady_worst(masks, gaps, banks=BANKS):
    classes = bank_classes(banks)
    bits = mask_bits(masks)
    worst = np.zeros(bits.shape[1], dtype=np.int16)
    for bank in range(banks):
        steady = recurrence(arrival_counts(bits, bank, classes), gaps)
        worst = np.maximum(worst, steady.max(axis=0))
    return worst


def _scores(masks):
    bound = steady_worst(masks, SCHEDULES["every gap 2"]).astype(np.int32)
    nominal = np.max([steady_worst(masks, SCHEDULES[f"nominal phase {p}"]) for p in range(4)],
                     axis=0)
    return 100 * bound + nominal


def adversarial(seed, rounds=200, steps=40):
    # Steepest ascent over single-pulse moves from random starts, scored on
    # the every-gap-2 occupancy first and the nominal one second
    generator = random.Random(seed)
    best_mask, best_score = 0, -1
    for _ in range(rounds):
        current = random_masks(1, generator.random())[0]
        current_score = int(_scores([current])[0])
        for _ in range(steps):
            ones = codes.positions(current)
            zeros = [k for k in range(31) if not (current >> k) & 1]
            moves = [current ^ (1 << one) ^ (1 << zero) for one in ones for zero in zeros]
            scores = _scores(moves)
            index = int(np.argmax(scores))
            if scores[index] <= current_score:
                break
            current, current_score = moves[index], int(scores[index])
        if current_score > best_score:
            best_mask, best_score = current, current_score
    return best_mask, best_score


# ========================================================================
# Report
# ========================================================================

def _standard_code(index):
    value = codes.MASKS[index]
    worst, wait, drain = 0, 0, 0
    waits = collections.Counter()
    for phase in range(4):
        for start in range(PHASES):
            run = simulate(value, start, phase, symbols=3)
            worst = max(worst, run["worst"])
            wait = max(wait, run["worst_wait"])
            waits.update(run["waits"])
            if run["drain"] is not None:
                drain = max(drain, run["drain"])
            if run["undrained"]:
                raise RuntimeError(f"code {index}: drain unfinished")
    fast = evaluate([value])
    nominal = max(int(fast[f"nominal phase {p}"][0][0]) for p in range(4))
    bound = int(fast["every gap 2"][0][0])
    boundary = max(int(fast[name][1][0] + fast[name][2][0]) for name in SCHEDULES)
    if nominal != worst or wait != worst:
        raise RuntimeError(f"code {index}: recurrence {nominal} against simulation {worst}")
    return index, worst, wait, bound, boundary, drain, waits


def standard_report(pool):
    return pool.map(_standard_code, sorted(codes.MASKS))


def _cross_check_mask(value):
    fast = evaluate([value])
    mismatches = 0
    for phase in range(4):
        run = simulate(value, 0, phase, symbols=3)
        expected = int(fast[f"nominal phase {phase}"][0][0])
        if run["worst"] != expected or run["worst_wait"] != expected:
            mismatches += 1
    return mismatches


def cross_check(pool, count, seed):
    return sum(pool.map(_cross_check_mask, random_masks(count, seed)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=100_000)
    parser.add_argument("--cross-check", type=int, default=500)
    parser.add_argument("--seed", type=int, default=2718)
    parser.add_argument("--skip-exhaustive", action="store_true")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    print(f"Banks {BANKS}, beat pattern {PATTERN}, queue depth {QUEUE_DEPTH}")
    print()
    pool = multiprocessing.Pool(args.workers)
    print("Standard codes, every start chip and pattern phase (cycle-level)")
    print("code  occupancy  wait  gap-2  boundary  drain  waits")
    for index, worst, wait, bound, boundary, drain, waits in standard_report(pool):
        print(f"{index:4d}  {worst:9d}  {wait:4d}  {bound:5d}  {boundary:8d}  {drain:5d}  "
              f"{dict(sorted(waits.items()))}")
    print()

    standard = sorted(codes.MASKS.values())
    pairs = [(a, b) for a in standard for b in standard]
    print("Standard codes, any code followed by any code at a dwell start:")
    for name, gaps in SCHEDULES.items():
        print(f"  {name:16s} occupancy {int(switch_worst(pairs, gaps).max()):2d}")
    print()

    mismatches = cross_check(pool, args.cross_check, args.seed)
    pool.close()
    print(f"Cycle-level against recurrence, {args.cross_check} random masks x 4 phases: "
          f"{mismatches} mismatches")
    if mismatches:
        raise SystemExit(1)

    masks = np.array(random_masks(args.random, args.seed + 1), dtype=np.uint32)
    result = evaluate(masks)
    print(f"Random 16-pulse masks ({args.random}):")
    for name, (worst, residual, rise) in result.items():
        print(f"  {name:16s} occupancy {int(worst.max()):2d}  "
              f"histogram {np.bincount(worst).tolist()}")

    mask_value, score = adversarial(args.seed + 2)
    print(f"Adversarial search: mask 0x{mask_value:08x}, every-gap-2 occupancy "
          f"{score // 100}, nominal {score % 100}")

    if not args.skip_exhaustive:
        count, merged = exhaustive(args.workers)
        print(f"Every 16-pulse mask ({count} rotation classes):")
        for name, item in merged.items():
            print(f"  {name:16s} occupancy {item['worst']:2d}  residual {item['residual']:2d}  "
                  f"rise {item['rise']:2d}  boundary bound "
                  f"{max(item['worst'], item['residual'] + item['rise']):2d}  "
                  f"example 0x{item['example']:08x}")
            print(f"  {'':16s} histogram {item['histogram'].tolist()}")
    print(f"Elapsed {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
