#!/usr/bin/env python3
# ------------------------------------------------------------------------
# area_shares.py
# Slice utilization, hold-buffer area and SLVT share
# ------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]


class ShareError(Exception):
    pass


# ------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        in_pin = False
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    in_pin = True
                elif words[0] == "CLASS" and not in_pin and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    else:
                        in_pin = False
    return macros


def read_components(path):
    components = []
    die = None
    dbu = None
    inside = False
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", stripped)[:4]]
            elif stripped.startswith("COMPONENTS"):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                inside = False
            elif inside and stripped.startswith("- "):
                words = stripped.split()
                components.append((words[1], words[2]))
    if dbu is None or die is None or not components:
        raise ShareError(f"{path}: no units, die or components")
    die = [value / dbu for value in die]
    return components, (die[2] - die[0]) * (die[3] - die[1]), die


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+\(\w+\))\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_area(path, lefs):
    area = 0.0
    unknown = set()
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = cell.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            if match.group(1) in lefs and lefs[match.group(1)]["size"]:
                width, height = lefs[match.group(1)]["size"]
                area += width * height
            else:
                unknown.add(match.group(1))
    if unknown:
        raise ShareError(f"{path}: cells without a LEF view: {sorted(unknown)[:5]}")
    return area


# ------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------

def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def level_counts(components, lefs, args):
    counts = {"cells": 0, "slvt": 0, "cell_area": 0.0, "hold": 0, "hold_area": 0.0,
              "block_area": 0.0, "blocks": {}}
    unknown = set()
    for instance, master in components:
        if master not in lefs or lefs[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = lefs[master]["size"]
        if lefs[master]["class"] == "BLOCK":
            counts["block_area"] += width * height
            counts["blocks"][master] = counts["blocks"].get(master, 0) + 1
            continue
        if matches(master, PHYSICAL):
            continue
        counts["cells"] += 1
        counts["cell_area"] += width * height
        if matches(master, args.slvt):
            counts["slvt"] += 1
        if matches(instance, args.hold):
            counts["hold"] += 1
            counts["hold_area"] += width * height
    if unknown:
        raise ShareError(f"masters without a LEF view: {sorted(unknown)[:5]}")
    if counts["cells"] == 0:
        raise ShareError("no standard cells")
    return counts


class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def add(self, passed, text):
        self.lines.append(f"{'ok  ' if passed else 'MISS'}  {text}")
        self.misses += not passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--slice-netlist", required=True, help="synthesized slice netlist")
    parser.add_argument("--slice-master", default="pac_slice")
    parser.add_argument("--hold", nargs="+", default=["hold*"], help="instance names of hold buffers")
    parser.add_argument("--hold-max", type=float, default=0.10)
    parser.add_argument("--slvt", nargs="+", default=["*_ASAP7_75t_SL"])
    parser.add_argument("--slvt-max", type=float, default=0.35)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    for path in [args.slice_def, args.top_def, args.slice_settings, args.slice_netlist] + args.lefs:
        if not os.path.isfile(path):
            sys.exit(f"shares: FAIL, missing {path}")

    report = Report()
    try:
        lefs = read_lefs(args.lefs)
        levels = {}
        for level, path in (("pac_slice", args.slice_def), ("pac_top", args.top_def)):
            components, die_area, die = read_components(path)
            levels[level] = level_counts(components, lefs, args)
            levels[level]["die"] = die
            report.lines.append(f"read  {level}: {path}")
        settings = read_settings(args.slice_settings)
        target = float(settings["targets(utilization)"])
        tolerance = float(settings["targets(utilization_tolerance)"])
        margin = float(settings["floorplan(core_margin)"])
        frozen_area = netlist_area(args.slice_netlist, lefs)
    except (ShareError, KeyError, ValueError, OSError) as error:
        sys.exit(f"shares: FAIL, {error}")

    # Utilization of the slice core, from the die less its margin
    slice_level = levels["pac_slice"]
    die = slice_level["die"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    frozen = frozen_area / core
    placed = (slice_level["cell_area"] + slice_level["block_area"]) / core
    report.add(abs(frozen - target) <= tolerance,
               f"slice utilization at synthesis {100 * frozen:.1f} % within {100 * target:.0f} "
               f"+- {100 * tolerance:.0f} % (core {core:.0f} um2)")
    report.lines.append(f"info  slice utilization in the layout {100 * placed:.1f} %, taps and fill aside")

    # Hold buffers and SLVT at each level
    for level, counts in levels.items():
        hold_share = counts["hold_area"] / counts["cell_area"]
        report.add(hold_share < args.hold_max,
                   f"{level} hold buffers {counts['hold']}, {counts['hold_area']:.1f} of "
                   f"{counts['cell_area']:.1f} um2, {100 * hold_share:.2f} % under {100 * args.hold_max:.0f} %")
        slvt_share = counts["slvt"] / counts["cells"]
        report.add(slvt_share <= args.slvt_max,
                   f"{level} SLVT {counts['slvt']} of {counts['cells']} cells, {100 * slvt_share:.1f} % "
                   f"at most {100 * args.slvt_max:.0f} %")

    # The whole chip counts the top's cells and those of every slice copy
    copies = levels["pac_top"]["blocks"].get(args.slice_master, 0)
    if copies == 0:
        sys.exit(f"shares: FAIL, no {args.slice_master} in the top layout")
    cells = levels["pac_top"]["cells"] + copies * slice_level["cells"]
    slvt = levels["pac_top"]["slvt"] + copies * slice_level["slvt"]
    report.add(slvt / cells <= args.slvt_max,
               f"chip SLVT {slvt} of {cells} cells ({copies} slices), {100 * slvt / cells:.1f} % "
               f"at most {100 * args.slvt_max:.0f} %")

    text = "\n".join(report.lines)
    print(text)
    if args.output:
        with open(args.output, "w") as out:
            out.write(text + "\n")
    if report.misses:
        sys.exit(f"shares: FAIL, {report.misses} limits missed")
    print("shares: PASS")


if __name__ == "__main__":
    main()
