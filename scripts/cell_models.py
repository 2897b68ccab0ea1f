#!/usr/bin/env python3
# ------------------------------------------------------------------------
# cell_models.py
# Kit cell models copied for each Vt
# ------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--flavors", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--clock-to-q", default="0.01", help="flop output delay in ns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"cell models: missing in {folder}: {missing or 'library files'}")

    # Flops and latches get a small output delay in the copy. Clock trees
    # are zero-delay buffers here, so without it a flop behind a deeper
    # branch would capture the value its neighbour has just launched.
    text = ""
    for path in sources:
        body = path.read_text()
        if "_SEQ_" in path.name:
            body, count = FLOP_OUTPUT.subn(rf"\1buf #{args.clock_to_q} (\2, \3);", body)
            if count == 0:
                sys.exit(f"cell models: no flop output found in {path.name}")
        text += body + "\n"

    modules = 0
    with open(args.output, "w") as out:
        for flavor in args.flavors:
            copy = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            modules += len(re.findall(r"^module ", copy, re.M))
            out.write(copy)
    print(f"cell models: {modules} modules in {args.output}")


if __name__ == "__main__":
    main()
