#!/usr/bin/env python3
# ------------------------------------------------------------------------
# chip_power.py
# Chip logic power from the slice's and the top's sign-off
# ------------------------------------------------------------------------

import argparse
import json
import sys


def logic_power(path):
    """A level's logic power: its power less what its macros draw."""
    try:
        with open(path) as report:
            data = json.load(report)
        figures = data["figures"]
        verdict = data.get("verdict", "")
        return float(figures["power_mw"]) - float(figures["macro_power_mw"]), verdict
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"chip power: FAIL, {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--max", type=float, required=True, help="chip logic power allowed, mW")
    args = parser.parse_args()

    slice_mw, slice_verdict = logic_power(args.slice)
    top_mw, top_verdict = logic_power(args.top)
    chip = args.copies * slice_mw + top_mw
    print(f"chip power: slice {slice_mw:.3f} mW ({slice_verdict}), top {top_mw:.3f} mW ({top_verdict}), "
          f"chip {args.copies} x {slice_mw:.3f} + {top_mw:.3f} = {chip:.3f} mW, limit {args.max:.2f} mW")
    if chip > args.max:
        sys.exit(f"chip power: FAIL, {chip:.3f} mW over {args.max:.2f} mW")
    print("chip power: PASS")


if __name__ == "__main__":
    main()
