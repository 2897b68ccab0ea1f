#!/usr/bin/env python3
# ------------------------------------------------------------------------
# stamp.py
# Content stamp of one flow step's inputs
# ------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

SETTING = re.compile(r"^\s*set\s+(\w+)\(")


def settings_of(path, groups):
    # Settings are Tcl array entries; a step hashes only its own groups,
    # so a change of a later step leaves earlier steps alone.
    lines = []
    depth = 0
    taking = False
    with open(path) as source:
        for line in source:
            if depth == 0:
                match = SETTING.match(line)
                taking = bool(match) and match.group(1) in groups
            if taking:
                lines.append(line.rstrip())
            depth += line.count("{") - line.count("}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--groups", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--upstream", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    listing = []

    for path in args.files + args.upstream:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as source:
            content = hashlib.sha256(source.read()).hexdigest()
        listing.append(f"{content}  {path}")

    # A level may read a base file and then its own, which sets over it
    for path in args.settings:
        text = settings_of(path, set(args.groups))
        listing.append(f"{hashlib.sha256(text.encode()).hexdigest()}  "
                       f"{path} {' '.join(sorted(args.groups))}")

    for value in args.values:
        listing.append(f"value  {value}")

    record = "\n".join(listing) + "\n"
    digest.update(record.encode())
    record = f"{digest.hexdigest()}\n{record}"

    # Rewrite only on a change, so that make sees the old date otherwise
    if os.path.isfile(args.stamp):
        with open(args.stamp) as old:
            if old.read() == record:
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as target:
        target.write(record)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
