#!/usr/bin/env python3
# ------------------------------------------------------------------------
# window_activity.py
# Net toggles and duty of a dump over chosen windows
# ------------------------------------------------------------------------

import argparse
import bisect
import pathlib
import re
import sys
import zlib

BEAT = re.compile(r"^WINDOW-BEAT (\d+) ([0-9.]+) ([0-9.]+)$")
RESULT = re.compile(r"^WINDOW-RESULT (\d+) ([0-9.]+)$")
END = re.compile(r"^WINDOW-END ([0-9.]+) (\d+) (\d+)$")
SCOPE = re.compile(r"^WINDOW-SCOPE (\S+)$")
PS = 1000.0
DEFINITIONS = {
    "none": "from each dwell's first beat to one cycle past its last beat",
    "results": "from each dwell's first beat to one cycle past its last result word",
}


def fail(message):
    sys.exit(f"window activity: FAIL, {message}")


# ------------------------------------------------------------------------
# Windows from the bench log
# ------------------------------------------------------------------------

def read_log(path):
    beats, period, results, end, scope, passed = [], [], [], None, None, False
    for line in open(path, errors="replace"):
        line = line.strip()
        match = BEAT.match(line)
        if match:
            if int(match.group(1)) != len(beats) + 1:
                fail(f"beat {match.group(1)} out of order in {path}")
            beats.append(round(float(match.group(2)) * PS))
            period.append(round(float(match.group(3)) * PS))
            continue
        match = RESULT.match(line)
        if match:
            if int(match.group(1)) != len(results) + 1:
                fail(f"result {match.group(1)} out of order in {path}")
            results.append(round(float(match.group(2)) * PS))
            continue
        match = END.match(line)
        if match:
            end = round(float(match.group(1)) * PS)
        match = SCOPE.match(line)
        if match:
            scope = match.group(1)
        if line == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"no BENCH PASS in {path}")
    if end is None or scope is None:
        fail(f"the probe's lines are missing from {path}")
    return beats, period, results, end, scope


def read_case(folder):
    words = [line.split("//")[0].strip() for line in open(pathlib.Path(folder) / "meta.hex")]
    words = [int(word, 16) for word in words if word]
    if len(words) < 3 or words[2] == 0 or words[0] % words[2] or words[1] % words[2]:
        fail(f"meta.hex of {folder} gives no whole dwells: {words}")
    return words[0], words[1], words[2]


# A dwell's window runs from the edge that samples its first beat to one
# cycle past the edge of its last beat, or with the drain, of its last
# result word.
def dwell_windows(beats, period, results, case, drain):
    count, result_count, dwells = case
    if len(beats) < count:
        fail(f"{len(beats)} beats in the log, the case has {count}")
    if drain == "results" and len(results) < result_count:
        fail(f"{len(results)} results in the log, the case has {result_count}")
    size = count // dwells
    windows = []
    for dwell in range(dwells):
        first = dwell * size
        last = first + size - 1
        cycle = period[last]
        stop = beats[last]
        if drain == "results":
            stop = max(stop, results[(dwell + 1) * (result_count // dwells) - 1])
        windows.append([beats[first], stop + cycle, cycle])
    merged = [windows[0]]
    for window in windows[1:]:
        if window[0] <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], window[1])
        else:
            merged.append(window)
    return [(start, stop) for start, stop, _ in merged], windows[0][2]


class Windows:
    """Union of intervals (start, stop] in ps, with the covered time up to any instant."""

    def __init__(self, intervals):
        self.bounds = [edge for interval in intervals for edge in interval]
        self.before = [0]
        for start, stop in intervals:
            self.before.append(self.before[-1] + stop - start)
        self.length = self.before[-1]

    def inside(self, time):
        return bisect.bisect_left(self.bounds, time) % 2 == 1

    def covered(self, time):
        index = bisect.bisect_right(self.bounds, time)
        done = self.before[index // 2]
        if index % 2:
            done += time - self.bounds[index - 1]
        return done


# ------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------

def read_header(handle):
    names, codes = [], {}
    for raw in handle:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$enddefinitions"):
            break
        if not line.startswith("$var"):
            continue
        fields = line.split()
        width, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
        span = fields[5] if len(fields) > 6 and fields[5].startswith("[") else None
        if width == 1:
            if span and ":" not in span:
                name += span
            bits = [name]
        else:
            match = re.match(r"^\[(\d+):(\d+)\]$", span or "")
            if not match:
                fail(f"vector {name} has no range")
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
        indices = []
        for bit in bits:
            indices.append(len(names))
            names.append(bit)
        codes.setdefault(code.encode(), []).extend(indices)
    if not names:
        fail("the dump holds no wires")
    if len(set(names)) != len(names):
        fail("the dump names a wire twice (more than one scope)")
    return names, codes


def count(path, windows, end, unknown_mode):
    level = {48: 0, 49: 1, 120: -1, 88: -1, 122: -1, 90: -1}
    with open(path, "rb") as handle:
        names, codes = read_header(handle)
        size = len(names)

        # Sign-off's two-state run gives an undefined value (the macros'
        # read data between reads) a fixed random bit. An unknown here takes
        # a fixed bit drawn from the wire's name, so that the toggles into
        # and out of it are kept.
        drawn = [zlib.crc32(name.encode()) & 1 for name in names]
        scalar = {code: indices[0] for code, indices in codes.items() if len(indices) == 1}
        value = [-1] * size
        known = [False] * size
        toggles = [[0] * size for _ in windows]
        high = [[0] * size for _ in windows]
        mark = [[0] * size for _ in windows]
        unknown = [0] * size
        pending = {}
        now = 0

        def settle(time):
            inside = [window.inside(time) for window in windows]
            covered = [window.covered(time) for window in windows]
            for index, new in pending.items():
                old = value[index]
                if new < 0:
                    unknown[index] += known[index]
                    if unknown_mode == "hold":
                        continue
                    new = drawn[index]
                else:
                    known[index] = True
                if new == old:
                    continue
                for slot in range(len(windows)):
                    if old == 1:
                        high[slot][index] += covered[slot] - mark[slot][index]
                    if old >= 0 and inside[slot]:
                        toggles[slot][index] += 1
                    mark[slot][index] = covered[slot]
                value[index] = new
            pending.clear()

        for line in handle:
            head = line[0]
            if head == 35:
                settle(now)
                now = int(line[1:])
            elif head in level:
                code = line[1:].rstrip()
                if code in scalar:
                    pending[scalar[code]] = level[head]
                elif code in codes:
                    for index in codes[code]:
                        pending[index] = level[head]
            elif head in (98, 66):
                bits, code = line[1:].split()
                indices = codes.get(code)
                if indices is None:
                    continue
                bits = bits.decode().lower()
                pad = bits[0] if bits[0] in "xz" else "0"
                bits = bits.rjust(len(indices), pad)[-len(indices):]
                for index, bit in zip(indices, bits):
                    pending[index] = 0 if bit == "0" else 1 if bit == "1" else -1
        settle(now)
    if now != end:
        fail(f"the dump ends at {now} ps, the bench at {end} ps")
    for slot, window in enumerate(windows):
        done = window.covered(end)
        for index in range(size):
            if value[index] == 1:
                high[slot][index] += done - mark[slot][index]
    return names, known, toggles, high, unknown


# ------------------------------------------------------------------------
# Annotation script
# ------------------------------------------------------------------------

APPLY = r"""
# Every pin of a net takes the net's activity, and every input port its own
set ::window::annotated 0
set ::window::missing {}
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} continue
  set name [string map {\\ {}} [get_full_name $net]]
  if {![info exists ::window::activity($name)]} {
    lappend ::window::missing $name
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin {*}$::window::activity($name)
    incr ::window::annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [info exists ::window::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::window::activity($name)
  }
}
puts "window: $::window::annotated pins annotated, [llength $::window::missing] nets without activity"
foreach name [lrange $::window::missing 0 9] {
  puts "window: no activity for $name"
}
"""


def write_activity(path, title, names, toggles, high, length):
    seconds = length / PS * 1e-9
    with open(path, "w") as out:
        out.write(f"# {title}\n")
        out.write("namespace eval ::window {}\n")
        out.write("array set ::window::activity {\n")
        for index, name in enumerate(names):
            out.write(f"  {name} {{{toggles[index] / seconds:.6g} {high[index] / length:.6g}}}\n")
        out.write("}\n")
        out.write(APPLY)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump of the level's wires")
    parser.add_argument("--log", required=True, help="bench log with the probe's lines")
    parser.add_argument("--case", required=True, help="case folder of the run (meta.hex)")
    parser.add_argument("--drain", choices=["none", "results"], default="none",
                        help="each dwell's window ends at its last beat, or at its last result word")
    parser.add_argument("--unknown", choices=["drawn", "hold"], default="drawn",
                        help="an unknown takes a fixed bit drawn from the wire's name, or keeps the last value")
    parser.add_argument("--whole", required=True, help="annotation of the whole run")
    parser.add_argument("--window", required=True, help="annotation of the dwells' windows")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    beats, period, results, end, scope = read_log(args.log)
    case = read_case(args.case)
    count_beats, _, dwells = case
    intervals, cycle = dwell_windows(beats, period, results, case, args.drain)
    whole = Windows([(0, end)])
    window = Windows(intervals)
    names, known, toggles, high, unknown = count(args.vcd, [whole, window], end, args.unknown)

    # Both clock edges of every cycle fall inside the window
    if "clk" not in names:
        fail("the dump has no clk")
    clock = names.index("clk")
    cycles = window.length / cycle
    if abs(toggles[1][clock] - 2 * cycles) > 2:
        fail(f"clk toggles {toggles[1][clock]} times in a window of {cycles:.1f} cycles")

    write_activity(args.whole, f"whole run, 0 to {end / PS:.3f} ns", names, toggles[0], high[0], whole.length)
    spans = ", ".join(f"{start / PS:.3f} to {stop / PS:.3f}" for start, stop in intervals)
    write_activity(args.window, f"{DEFINITIONS[args.drain]}: {spans} ns", names, toggles[1], high[1],
                   window.length)

    never = known.count(False)
    flickers = sum(1 for changes in unknown if changes)
    with open(args.summary, "w") as out:
        out.write(f"scope            {scope}\n")
        out.write(f"wires            {len(names)}\n")
        out.write(f"run_ns           {end / PS:.3f}\n")
        out.write(f"clock_ps         {cycle}\n")
        out.write(f"beats            {count_beats} beats in {dwells} dwells\n")
        out.write(f"definition       {DEFINITIONS[args.drain]}\n")
        out.write(f"unknown          {args.unknown}\n")
        for number, (start, stop) in enumerate(intervals):
            out.write(f"window_{number}_ns      {start / PS:.3f} {stop / PS:.3f} {(stop - start) / cycle:.1f} cycles\n")
        out.write(f"window_cycles    {cycles:.1f}\n")
        out.write(f"window_share     {window.length / whole.length:.4f}\n")
        out.write(f"clock_toggles    {toggles[0][clock]} whole, {toggles[1][clock]} window\n")
        out.write(f"never_known      {never}\n")
        out.write(f"ever_unknown     {flickers}\n")
    print(f"window activity: {len(names)} wires, window of {cycles:.0f} cycles in "
          f"{len(intervals)} parts, {never} never known, {flickers} unknown at times")


if __name__ == "__main__":
    main()
