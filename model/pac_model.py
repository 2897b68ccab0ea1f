# ------------------------------------------------------------------------
# pac_model.py
# Bit-exact reference model of the correlator bank
# ------------------------------------------------------------------------

import collections
import dataclasses

import bank_map

PHASES = 124
CELLS = 248
SLICES = 4
SUM_MAX = (1 << 23) - 1
SEQUENCE_MODULO = 32
RESULT_QUEUE = 8
BANKS = 12
QUEUE_DEPTH = 8

WINDOW_CELLS = (4, 8, 16)
RESET_CFAR = 0x40 | (1 << 8) | (1 << 12)


# ========================================================================
# Configuration
# ========================================================================

@dataclasses.dataclass(frozen=True)
class Config:
    enable: int = 0
    length: int = 16
    scale:  int = 0x40
    window: int = 1
    guard:  int = 1
    masks:  tuple = (0, 0, 0, 0)

    @classmethod
    def from_registers(cls, values):
        enable, dwell, cfar, *masks = values
        config = cls(
            enable=enable & 0xF,
            length=dwell & 0xFF,
            scale=cfar & 0xFF,
            window=(cfar >> 8) & 0x3,
            guard=(cfar >> 12) & 0x3,
            masks=tuple(m & 0x7FFF_FFFF for m in masks),
        )
        config.check()
        return config

    def registers(self):
        cfar = self.scale | (self.window << 8) | (self.guard << 12)
        return [self.enable, self.length, cfar, *self.masks]

    def check(self):
        # The register file refuses these with a slave error
        if not 16 <= self.length <= 128:
            raise ValueError(f"dwell length {self.length} outside 16 to 128")
        if self.window == 3:
            raise ValueError("window code 3")
        for slice_index, mask in enumerate(self.masks):
            if bin(mask).count("1") > 16:
                raise ValueError(f"mask {slice_index} has more than 16 pulses")


# ========================================================================
# Front end
# ========================================================================

def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def energy(data):
    i0, q0, i1, q1 = (signed6(data >> shift) for shift in (0, 6, 12, 18))
    return i0 * i0 + q0 * q0, i1 * i1 + q1 * q1


def pack_sample(i0, q0, i1, q1):
    return (i0 & 0x3F) | ((q0 & 0x3F) << 6) | ((i1 & 0x3F) << 12) | ((q1 & 0x3F) << 18)


# ========================================================================
# Slice
# ========================================================================

class Slice:
    def __init__(self, banks=BANKS, depth=QUEUE_DEPTH):
        self.banks = banks
        self.depth = depth
        self.sums = [[0, 0] for _ in range(PHASES)]
        self.occupancy = [0] * banks
        self.last_cycle = None
        self.overflow = False

    def start(self):
        self.sums = [[0, 0] for _ in range(PHASES)]
        self.overflow = False

    def update(self, phase, energies):
        cell = self.sums[phase]
        for h in (0, 1):
            cell[h] = min(cell[h] + energies[h], SUM_MAX)

    def retire(self, cycle):
        # One entry a cycle leaves every bank queue
        if self.last_cycle is not None:
            elapsed = cycle - self.last_cycle
            self.occupancy = [max(0, x - elapsed) for x in self.occupancy]
        self.last_cycle = cycle

    def beat(self, chip, mask, energies, cycle):
        # Entries enter their queues in ascending code position. An entry
        # that finds its queue full is dropped, as the hardware does.
        self.retire(cycle)
        for phase in bank_map.targets(chip, mask):
            bank = bank_map.location(phase, self.banks)[0]
            if self.occupancy[bank] >= self.depth:
                self.overflow = True
                continue
            self.occupancy[bank] += 1
            self.update(phase, energies)

    def dump(self):
        return [self.sums[p][h] for p in range(PHASES) for h in (0, 1)]


# ========================================================================
# CFAR and result word
# ========================================================================

def cfar(profile, scale, window, guard):
    cells = WINDOW_CELLS[window]
    size = len(profile)
    noise = []
    detected = []
    for j in range(size):
        total = 0
        for i in range(1, cells + 1):
            total += profile[(j - guard - i) % size] + profile[(j + guard + i) % size]
        level = total // (2 * cells)
        noise.append(level)
        detected.append(16 * profile[j] > scale * level)

    def strongest(candidates):
        best = None
        for j in candidates:
            if best is None or profile[j] > profile[best]:
                best = j
        return best

    hits = [j for j in range(size) if detected[j]]
    cell = strongest(hits) if hits else strongest(range(size))
    return cell, bool(hits), noise[cell]


def pack_result(slice_index, detect, overflow, overrun, phase, peak, noise, sequence):
    return ((slice_index & 0x3) << 62
            | int(detect) << 61
            | int(overflow) << 60
            | int(overrun) << 59
            | (phase & 0xFF) << 51
            | (peak & SUM_MAX) << 28
            | (noise & SUM_MAX) << 5
            | (sequence & 0x1F))


def unpack_result(word):
    return {
        "slice":    (word >> 62) & 0x3,
        "detect":   (word >> 61) & 1,
        "overflow": (word >> 60) & 1,
        "overrun":  (word >> 59) & 1,
        "phase":    (word >> 51) & 0xFF,
        "peak":     (word >> 28) & SUM_MAX,
        "noise":    (word >> 5) & SUM_MAX,
        "sequence": word & 0x1F,
    }


# ========================================================================
# Core
# ========================================================================

@dataclasses.dataclass
class Dwell:
    config:   Config
    sequence: int
    beats:    int = 0


class PacModel:
    def __init__(self, ready=True, banks=BANKS, depth=QUEUE_DEPTH):
        self.ready = ready
        self.slices = [Slice(banks, depth) for _ in range(SLICES)]
        self.profiles = [[0] * CELLS for _ in range(SLICES)]
        self.results = []
        self.queue = collections.deque()
        self.held = None
        self.received = None
        self.dwell = None
        self.aligned = None
        self.sequence = 0
        self.first_sequence = 0
        self.pending = False
        self.overflow = [False] * SLICES
        self.overrun = False
        self.mark_overrun = False
        self.realign = False
        self.cycle = None

    # Configuration and status

    def commit(self, config):
        config.check()
        self.received = config
        self.pending = True

    def status(self):
        value = self.first_sequence & 0x1F
        value |= int(self.pending) << 8
        value |= 1 << 9
        value |= int(self.held is not None or self.received is not None) << 10
        for slice_index, flag in enumerate(self.overflow):
            value |= int(flag) << (16 + slice_index)
        value |= int(self.overrun) << 20
        value |= int(self.realign) << 21
        return value

    def clear(self):
        self.overflow = [False] * SLICES
        self.overrun = False
        self.realign = False

    # Sample port

    def beat(self, data, strobe=False, gap=2):
        self.cycle = 0 if self.cycle is None else self.cycle + gap
        energies = energy(data)

        if strobe:
            self.aligned = 0
        elif self.aligned is not None:
            self.aligned = (self.aligned + 1) % PHASES

        if self.dwell is None and self.aligned == 0:
            self._start()

        if self.dwell is None:
            for unit in self.slices:
                unit.retire(self.cycle)
            return

        chip = self.dwell.beats % PHASES
        if strobe and chip != 0:
            self.realign = True

        config = self.dwell.config
        for slice_index, unit in enumerate(self.slices):
            if (config.enable >> slice_index) & 1:
                unit.beat(chip, config.masks[slice_index], energies, self.cycle)
            else:
                unit.retire(self.cycle)

        self.dwell.beats += 1
        if self.dwell.beats == config.length * PHASES:
            self._finish()

    def _start(self):
        if self.received is not None:
            self.held = self.received
            self.received = None
            self.first_sequence = self.sequence
            self.pending = False
        if self.held is None:
            return
        self.dwell = Dwell(self.held, self.sequence)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULO
        for slice_index, unit in enumerate(self.slices):
            if (self.held.enable >> slice_index) & 1:
                unit.start()

    def _finish(self):
        dwell = self.dwell
        self.dwell = None
        config = dwell.config
        for slice_index, unit in enumerate(self.slices):
            if not (config.enable >> slice_index) & 1:
                continue
            profile = unit.dump()
            self.profiles[slice_index] = profile
            if unit.overflow:
                self.overflow[slice_index] = True
            cell, detect, noise = cfar(profile, config.scale, config.window, config.guard)
            self._offer(slice_index, detect, unit.overflow, cell, profile[cell], noise,
                        dwell.sequence)

    # Result port

    def _offer(self, slice_index, detect, overflow, cell, peak, noise, sequence):
        if len(self.queue) >= RESULT_QUEUE:
            self.overrun = True
            self.mark_overrun = True
            return
        word = pack_result(slice_index, detect, overflow, self.mark_overrun, cell, peak,
                           noise, sequence)
        self.mark_overrun = False
        self.queue.append(word)
        if self.ready:
            self.take()

    def take(self, count=None):
        taken = 0
        while self.queue and (count is None or taken < count):
            self.results.append(self.queue.popleft())
            taken += 1
        return taken

    def run(self, beats):
        for data, strobe, gap in beats:
            self.beat(data, strobe, gap)
        return self.results
