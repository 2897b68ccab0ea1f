#!/usr/bin/env python3
# ------------------------------------------------------------------------
# changes.py
# Cells and nets of the patched top against the release
# ------------------------------------------------------------------------

import argparse
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    name = None
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets" and name:
                    nets[name] = "".join(text)
                section = None
                continue
            if section == "cells":
                match = COMPONENT.match(line)
                if match and not PHYSICAL.match(match.group(2)):
                    cells[match.group(1)] = match.groups()[1:]
            elif section == "nets":
                if line.startswith("    - "):
                    if name:
                        nets[name] = "".join(text)
                    name = line.split()[1]
                    text = [line]
                else:
                    text.append(line)
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--patched", required=True, help="routed DEF of the patched top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    old_cells, old_nets = read_def(args.release)
    new_cells, new_nets = read_def(args.patched)

    added = sorted(n for n in new_cells if n not in old_cells)
    removed = sorted(n for n in old_cells if n not in new_cells)
    resized = sorted(n for n in old_cells if n in new_cells and old_cells[n][0] != new_cells[n][0])
    moved = sorted(n for n in old_cells if n in new_cells and old_cells[n][1:] != new_cells[n][1:])
    rerouted = sorted(n for n in new_nets if old_nets.get(n) != new_nets[n])

    with open(args.output, "w") as out:
        for name in added:
            out.write(f"added {name} {new_cells[name][0]}\n")
        for name in removed:
            out.write(f"removed {name} {old_cells[name][0]}\n")
        for name in resized:
            out.write(f"resized {name} {old_cells[name][0]} {new_cells[name][0]}\n")
        for name in moved:
            out.write(f"moved {name}\n")
        for name in rerouted:
            out.write(f"rerouted {name}\n")
    print(f"changes: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(rerouted)} nets rerouted or new, fill and taps aside")


if __name__ == "__main__":
    main()
