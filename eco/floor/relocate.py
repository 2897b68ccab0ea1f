#!/usr/bin/env python3
# ------------------------------------------------------------------------
# relocate.py
# Patched design description pointed at its copy
# ------------------------------------------------------------------------

import argparse
import json
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    parser.add_argument("--staged", help="the folder where the copy is made before it moves to the prefix")
    args = parser.parse_args()
    staged = args.staged or args.prefix

    with open(args.design) as source:
        design = json.load(source)

    # Sign-off reads every path from the project's root, so the sources,
    # the bench and its cases move into the copy. Constraints stay.
    def moved(path):
        if not os.path.exists(os.path.join(staged, path)):
            raise SystemExit(f"relocate: {path} is not in the copy {staged}")
        return os.path.join(args.prefix, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [re.sub(r"\+cases=(\S+)", lambda m: "+cases=" + moved(m.group(1)), entry)
                         for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])

    with open(args.design, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
