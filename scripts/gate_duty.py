#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gate_duty.py
# Gated clock activity of new gates from a bench run
# ------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="bench log with the probes' GATE-DUTY lines")
    parser.add_argument("--scope", required=True, help="hierarchical path of the level in the bench")
    parser.add_argument("--activity", required=True, help="annotation script of the reference workload run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--skip", help="gates to leave out, as a pattern (those of blocks inside the level)")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    known = set()
    clock_rate = None
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(args.activity):
        match = pattern.match(line.rstrip("\n"))
        if match:
            name = match.group(1).replace("\\", "")
            known.add(name)
            if name == args.clock:
                clock_rate = float(match.group(2))
    if clock_rate is None:
        sys.exit(f"gate duty: FAIL, no activity for {args.clock}")

    prefix = args.scope + "."
    rows = []
    seen = 0
    for line in open(args.log):
        match = re.match(r"^GATE-DUTY (\S+)\.u_duty_probe (\d+) (\d+)$", line.strip())
        if not match or not match.group(1).startswith(prefix):
            continue
        seen += 1
        gate = match.group(1)[len(prefix):]
        if args.skip and re.match(args.skip, gate):
            continue
        cell = gate + ".u_icg"
        if cell + ".GCLK" in known:
            continue
        share = int(match.group(2)) / max(1, int(match.group(3)))
        rows.append((cell.replace("[", "\\[").replace("]", "\\]"), clock_rate * share, 0.5 * share))
    if seen == 0:
        sys.exit(f"gate duty: FAIL, no probe under {args.scope}")
    with open(args.out, "w") as out:
        out.write("# gate\ttoggles per second\tduty\n")
        for row in rows:
            out.write(f"{row[0]}\t{row[1]:.6g}\t{row[2]:.6g}\n")
    print(f"gate duty: {len(rows)} new gates of {seen} under {args.scope}")


if __name__ == "__main__":
    main()
