#!/usr/bin/env python3
# ------------------------------------------------------------------------
# flat_summary.py
# Clock and crossing figures of the flat runs
# ------------------------------------------------------------------------

import argparse
import os
import re
import sys

CROSSING = re.compile(r"^crossing (\S+) (\S+) setup (\S+) hold (\S+) hold_failing (\d+)$")


class SummaryError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def read_summary(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    found = {"crossings": [], "setup": None, "hold": None, "sinks": None}
    with open(path) as source:
        for line in source:
            line = line.strip()
            match = CROSSING.match(line)
            if match:
                instance, group, setup, hold, failing = match.groups()
                found["crossings"].append((instance, group, number(setup), number(hold), int(failing)))
            elif line.startswith("worst setup "):
                found["setup"] = number(line.split()[2])
            elif line.startswith("worst hold "):
                found["hold"] = number(line.split()[2])
            elif line.startswith("sinks "):
                words = line.split()
                found["sinks"] = (int(words[1]), int(words[3]))
            elif line.startswith("corner ") or line.startswith("crossing "):
                if line.startswith("crossing ") and line.endswith("pins none"):
                    raise SummaryError(f"{path}: {line}")
            else:
                raise SummaryError(f"{path}: unread line: {line}")
    if found["sinks"] is None or not found["crossings"]:
        raise SummaryError(f"{path}: no sinks or crossings, the run did not finish")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of the flat runs")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--insertion-max", type=float, default=595.0)
    parser.add_argument("--skew-max", type=float, default=100.0)
    parser.add_argument("--stage", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    misses = 0

    def check(passed, text):
        nonlocal misses
        lines.append(f"{'ok  ' if passed else 'MISS'}  {text}")
        misses += not passed

    try:
        runs = {(corner, mode): read_summary(os.path.join(args.runs, f"{corner}_{mode}.txt"))
                for corner in args.corners for mode in args.modes}
        arrivals = {corner: read_arrivals(os.path.join(args.runs, f"{corner}_func.arrivals"))
                    for corner in args.corners}
    except (SummaryError, ValueError, OSError) as error:
        sys.exit(f"flat: FAIL, {error}")

    if args.stage:
        lines.append(f"read  layouts and parasitics of stage {args.stage}")

    # Setup and hold over the whole design, and on every crossing
    for (corner, mode), run in runs.items():
        setup = "none" if run["setup"] is None else f"{run['setup']:.1f}"
        hold = "none" if run["hold"] is None else f"{run['hold']:.1f}"
        lines.append(f"info  {corner} {mode}: worst setup {setup} ps, worst hold {hold} ps")
        for instance, group, cross_setup, cross_hold, failing in run["crossings"]:
            passed = cross_hold is not None and cross_hold >= 0
            setup_text = "no path" if cross_setup is None else f"{cross_setup:.1f}"
            hold_text = "no path" if cross_hold is None else f"{cross_hold:.1f}"
            check(passed, f"{corner} {mode} {instance} {group}: hold {hold_text} ps "
                          f"({failing} ends under 0), setup {setup_text} ps")

    # Insertion and skew over every sink of clk, derates included
    for corner, (sinks, ports) in arrivals.items():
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
