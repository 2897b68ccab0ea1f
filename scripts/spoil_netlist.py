#!/usr/bin/env python3
# ------------------------------------------------------------------------
# spoil_netlist.py
# Netlist copies with one scan connection broken
# ------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = r"\.{pin}\(([^()]*)\)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--flop", type=int, default=100, help="index of the scan flop in file order")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--rewire-si", action="store_true",
                       help="take the flop's scan input from the output of a flop further on")
    group.add_argument("--tie-se", action="store_true", help="tie the flop's scan enable low")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    flops = list(INSTANCE.finditer(text))
    if len(flops) < args.flop + 40:
        sys.exit(f"spoil: only {len(flops)} scan flops in {args.netlist}")
    target = flops[args.flop]
    body = target.group(3)

    if args.rewire_si:
        donor = re.search(PIN.format(pin="QN"), flops[args.flop + 37].group(3))
        if donor is None:
            sys.exit("spoil: the donor flop has no QN net")
        body, count = re.subn(PIN.format(pin="SI"), f".SI({donor.group(1)})", body)
        change = f"SI of {target.group(2)} taken from {donor.group(1).strip()}"
    else:
        body, count = re.subn(PIN.format(pin="SE"), ".SE(1'b0)", body)
        change = f"SE of {target.group(2)} tied low"
    if count != 1:
        sys.exit(f"spoil: pin not found on {target.group(2)}")

    with open(args.output, "w") as out:
        out.write(text[:target.start(3)] + body + text[target.end(3):])
    print(f"spoil: {change}")


if __name__ == "__main__":
    main()
