#!/usr/bin/env python3
# ------------------------------------------------------------------------
# strip_macro_power.py
# Macro Liberty copy without internal power groups
# ------------------------------------------------------------------------

import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    kept = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            kept.append(text[position:])
            break
        kept.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"unbalanced {name} group at offset {match.start()}")
        position = index + 1
        removed += 1
    return "".join(kept), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_macro_power.py IN.lib OUT.lib")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Power and IR count each macro at its budget, so the copy must carry
    # no clock or data pin energy of its own.
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{sys.argv[1]}: no internal_power group found")
    if "internal_power" in text:
        sys.exit(f"{sys.argv[1]}: internal_power left after stripping")

    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"{sys.argv[2]}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
