#!/usr/bin/env python3
# ------------------------------------------------------------------------
# flat_summary.py
# Timing, clock and crossing figures of the flat runs
# ------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

CORNER = re.compile(r"^corner \S+ mode \S+ view \S+ slices(( \S+)*)$")
CROSSING = re.compile(r"^crossing (\S+) (\S+) setup (\S+) hold (\S+) hold_failing (\d+)$")
WORST = re.compile(r"^worst (setup|hold) (\S+) end (\S+)$")
REGION = re.compile(r"^region (\S+) setup (\S+) end (\S+) hold (\S+) end (\S+)$")
UNCONSTRAINED = re.compile(r"^unconstrained (\d+) of (\d+) endpoints$")


class SummaryError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def shown(value):
    return "none" if value is None else f"{value:.1f}"


def slack(value, end=None):
    if value is None:
        return "none (no path timed)"
    return f"{value:.1f} ps" + ("" if end is None else f" at {end}")


# A figure of -0.0 was under 0 before it was rounded and counts as a miss
def met(value):
    return value is not None and math.copysign(1.0, value) > 0


def read_summary(path, mode, view):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    found = {"crossings": {}, "worst": {}, "regions": {}, "unconstrained": None, "sinks": None, "slices": None}
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("crossing ") and line.endswith("pins none"):
                raise SummaryError(f"{path}: {line}")
            match = CROSSING.match(line)
            if match:
                instance, group, setup, hold, failing = match.groups()
                found["crossings"][(instance, group)] = (number(setup), number(hold), int(failing))
                continue
            match = WORST.match(line)
            if match:
                side, value, end = match.groups()
                found["worst"][side] = (number(value), end)
                continue
            match = REGION.match(line)
            if match:
                region, setup, setup_end, hold, hold_end = match.groups()
                found["regions"][region] = ((number(setup), setup_end), (number(hold), hold_end))
                continue
            match = UNCONSTRAINED.match(line)
            if match:
                found["unconstrained"] = (int(match.group(1)), int(match.group(2)))
            elif line.startswith("sinks "):
                words = line.split()
                found["sinks"] = (int(words[1]), int(words[3]))
            elif CORNER.match(line):
                found["slices"] = CORNER.match(line).group(1).split()
            else:
                raise SummaryError(f"{path}: unread line: {line}")
    if not found["slices"] or len(found["worst"]) != 2 or not found["crossings"]:
        raise SummaryError(f"{path}: no slices, worst paths or crossings, the run did not finish")
    if view == "flat" and (found["sinks"] is None or found["unconstrained"] is None or not found["regions"]):
        raise SummaryError(f"{path}: no sinks, endpoints or regions, the run did not finish")

    # Every region and crossing group that the run writes
    groups = ["broadcast", "dump"] + (["scan"] if mode == "shift" else [])
    absent = [f"crossing {instance} {group}" for instance in found["slices"] for group in groups
              if (instance, group) not in found["crossings"]]
    if view == "flat":
        absent += [f"region {region}" for region in ["top"] + found["slices"] if region not in found["regions"]]
    if absent:
        raise SummaryError(f"{path}: no {', '.join(absent)}, the run did not finish")
    return found


def read_arrivals(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    sinks = []
    ports = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[0] == "sink" and len(words) == 5:
                sinks.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "port" and len(words) == 5:
                ports.setdefault(words[1], []).append((float(words[3]), float(words[4])))
            else:
                raise SummaryError(f"{path}: unread line: {line.strip()}")
    if not sinks:
        raise SummaryError(f"{path}: no clock sinks")
    return sinks, ports


def read_unconstrained(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path) as source:
        return [line.strip() for line in source if line.strip()]


# Sign-off's own slack of each level, in ps; None where the figure is missing
def read_levels(folder, names, corners, modes):
    levels = {}
    for level in names:
        path = os.path.join(folder, level, "report.json")
        if not os.path.isfile(path):
            raise SummaryError(f"missing {path}")
        with open(path) as source:
            figures = json.load(source).get("figures", {})
        for corner in corners:
            for mode in modes:
                for side in ("setup", "hold"):
                    value = figures.get(f"{side}_slack_{mode}_{corner.upper()}_ns")
                    levels[level, corner, mode, side] = None if value is None else float(value) * 1000
    return levels


def level_text(value):
    return "missing" if value is None else f"{value:.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of the flat runs")
    parser.add_argument("--signoff", required=True, help="folder of the levels' sign-off runs")
    parser.add_argument("--top-level", default="pac_top", help="sign-off run of the top in that folder")
    parser.add_argument("--slice-level", default="pac_slice", help="sign-off run of the slice in that folder")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--insertion-max", type=float, default=595.0)
    parser.add_argument("--skew-max", type=float, default=100.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = (args.top_level, args.slice_level)
    lines = []
    misses = 0

    def check(passed, text):
        nonlocal misses
        lines.append(f"{'ok  ' if passed else 'MISS'}  {text}")
        misses += not passed

    try:
        runs = {}
        for corner in args.corners:
            for mode in args.modes:
                stem = os.path.join(args.runs, f"{corner}_{mode}")
                runs[corner, mode] = (read_summary(stem + ".txt", mode, "flat"),
                                      read_summary(stem + "_liberty.txt", mode, "liberty"),
                                      read_unconstrained(stem + ".unconstrained"))
        arrivals = {corner: read_arrivals(os.path.join(args.runs, f"{corner}_func.arrivals"))
                    for corner in args.corners}
        levels = read_levels(args.signoff, names, args.corners, args.modes)
    except (SummaryError, ValueError, OSError, IndexError) as error:
        sys.exit(f"flat: FAIL, {error}")

    lines.append(f"read  sign-off netlists and SPEF of {' and '.join(names)} in {args.signoff}")

    # Setup and hold over the whole design, beside each level's sign-off
    differences = {}
    for (corner, mode), (flat, liberty, open_ends) in runs.items():
        for side in ("setup", "hold"):
            value, end = flat["worst"][side]
            check(met(value), f"{corner} {mode}: worst {side} {slack(value, end)}, sign-off " + ", ".join(
                f"{level} {level_text(levels[level, corner, mode, side])}" for level in names))
            for level in names:
                if levels[level, corner, mode, side] is None:
                    check(False, f"{corner} {mode}: {level} sign-off {side} slack missing")

        # Top and each slice copy
        for region, ends in sorted(flat["regions"].items()):
            for side, (value, end) in zip(("setup", "hold"), ends):
                check(met(value), f"{corner} {mode} region {region}: {side} {slack(value, end)}")

        lines.append(f"info  {corner} {mode}: top with the slice's Liberty view, worst setup "
                     f"{shown(liberty['worst']['setup'][0])} ps, worst hold {shown(liberty['worst']['hold'][0])} ps")

        missing, timed = flat["unconstrained"]
        if missing != len(open_ends):
            sys.exit(f"flat: FAIL, {corner} {mode}: {missing} unconstrained endpoints counted, "
                     f"{len(open_ends)} listed")
        listed = ", ".join(open_ends[:3]) + (", ..." if missing > 3 else "")
        check(missing == 0, f"{corner} {mode}: unconstrained endpoints {missing} of {timed}"
                            + (f" ({listed})" if missing else ""))

        # Every crossing, flat and through the slice's Liberty view
        for (instance, group), (cross_setup, cross_hold, failing) in sorted(flat["crossings"].items()):
            other = liberty["crossings"][instance, group]
            for side, mine, theirs in (("hold", cross_hold, other[1]), ("setup", cross_setup, other[0])):
                failing_text = f" ({failing} ends under 0)" if side == "hold" else ""
                check(met(mine), f"{corner} {mode} {instance} {group}: {side} {slack(mine)}{failing_text}, "
                                 f"Liberty view {slack(theirs)}")
                if mine is not None and theirs is not None:
                    differences.setdefault(corner, []).append(
                        (abs(mine - theirs), mine - theirs, mode, instance, group, side, mine, theirs))

    # Largest difference of flat against Liberty on the crossings
    for corner in args.corners:
        found = differences.get(corner)
        if not found:
            check(False, f"{corner} crossings: no crossing timed in both views")
            continue
        _, change, mode, instance, group, side, mine, theirs = max(found)
        lines.append(f"info  {corner} crossings: largest difference of flat against Liberty {change:+.1f} ps "
                     f"at {instance} {group} {side} in {mode} (flat {mine:.1f} ps, Liberty {theirs:.1f} ps), "
                     f"over {len(found)} figures")

    # Insertion and skew over every sink of clk, derates included
    for corner, (sinks, ports) in arrivals.items():
        without = runs[corner, "func"][0]["sinks"][1]
        check(without == 0, f"{corner} sinks without an arrival: {without} of {len(sinks) + without}")
        late = max(sinks, key=lambda sink: sink[3])
        early = min(sinks, key=lambda sink: sink[2])
        check(late[3] <= args.insertion_max,
              f"{corner} insertion {late[3]:.1f} ps at {late[0]}, at most {args.insertion_max:.0f}")
        skew = late[3] - early[2]
        check(skew <= args.skew_max,
              f"{corner} skew {skew:.1f} ps, late {late[3]:.1f} less early {early[2]:.1f} "
              f"({early[0]}), at most {args.skew_max:.0f}")
        flops = [sink for sink in sinks if sink[1].startswith("SDF")]
        if flops:
            flop_skew = max(sink[3] for sink in flops) - min(sink[2] for sink in flops)
            lines.append(f"info  {corner} skew over flops alone {flop_skew:.1f} ps, {len(flops)} flops, "
                         f"{len(sinks) - len(flops)} macro pins")

        # Latency of each slice from its clock pin, read at the nearest load
        for instance in sorted(ports):
            inside = [sink for sink in sinks if sink[0].startswith(instance + "/")]
            if not inside:
                check(False, f"{corner} {instance} has no clock sinks")
                continue
            pin_early, pin_late = min(ports[instance])
            least = min(sink[2] for sink in inside) - pin_early
            most = max(sink[3] for sink in inside) - pin_late
            lines.append(f"info  {corner} {instance}: pin {pin_early:.1f} to {pin_late:.1f} ps, "
                         f"pin to sinks {least:.1f} to {most:.1f} ps, {len(inside)} sinks")

    text = "\n".join(lines)
    print(text)
    with open(args.output, "w") as out:
        out.write(text + "\n")
    if misses:
        sys.exit(f"flat: FAIL, {misses} limits missed")
    print("flat: PASS")


if __name__ == "__main__":
    main()
