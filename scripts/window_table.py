#!/usr/bin/env python3
# ------------------------------------------------------------------------
# window_table.py
# Logic power over the whole run and the window
# ------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

MACROS = ("fake", "pac_slice")


def logic_mw(path, problems):
    if not path.is_file():
        problems.append(f"missing {path}")
        return None
    total, rows = 0.0, 0
    with open(path) as table:
        if not table.readline().startswith("instance\tcell\t"):
            problems.append(f"{path} is no power table")
            return None
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                problems.append(f"{path}: unreadable row {line.strip()!r}")
                return None
            rows += 1
            if not fields[1].startswith(MACROS):
                total += float(fields[5])
    if rows == 0:
        problems.append(f"{path} has no rows")
        return None
    return total * 1000.0


def signoff_mw(path, problems):
    if not path.is_file():
        problems.append(f"missing {path}")
        return None
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        problems.append(f"{path} has no power figures")
        return None
    return figures["power_mw"] - figures["macro_power_mw"]


def summary(path, problems):
    if not path.is_file():
        problems.append(f"missing {path}")
        return {}
    values = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        values[key] = value.strip()
    for key in ("window_cycles", "window_share", "run_ns", "clock_ps"):
        if key not in values:
            problems.append(f"{path} has no {key}")
    return values


def chip(slice_mw, top_mw):
    if slice_mw is None or top_mw is None:
        return None
    return 4 * slice_mw + top_mw


def text(value, digits=3):
    return "--" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off folder root (LEVEL/report.json)")
    parser.add_argument("--folder", required=True, help="window folder root (LEVEL/whole.tsv, window.tsv)")
    parser.add_argument("--release", nargs=3, action="append", required=True, metavar=("NAME", "SLICE", "TOP"))
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest error of the whole run, in %%")
    args = parser.parse_args()

    run, folder = pathlib.Path(args.run), pathlib.Path(args.folder)
    problems = []
    releases = []
    for name, slice_level, top_level in args.release:
        rows = []
        for level in (slice_level, top_level):
            whole = logic_mw(folder / level / "whole.tsv", problems)
            window = logic_mw(folder / level / "window.tsv", problems)
            signoff = signoff_mw(run / level / "report.json", problems)
            facts = summary(folder / level / "summary.txt", problems)
            error = None
            if whole is not None and signoff:
                error = 100.0 * (whole - signoff) / signoff
                if abs(error) > args.tolerance:
                    problems.append(f"{level}: whole run {whole:.4f} mW misses sign-off's {signoff:.4f} mW "
                                    f"by {error:+.2f} %, more than {args.tolerance} %")
            rows.append((level, whole, signoff, error, window, facts))
        spans = {row[0]: row[5].get("window_cycles") for row in rows}
        if len(set(spans.values())) != 1:
            problems.append(f"release {name}: the levels' windows differ: {spans}")
        releases.append((name, rows))

    chips = {}
    for name, rows in releases:
        (_, slice_whole, slice_signoff, _, slice_window, facts), (_, top_whole, top_signoff, _, top_window, _) = rows
        chips[name] = (chip(slice_whole, top_whole), chip(slice_signoff, top_signoff), chip(slice_window, top_window))
        lines = [
            f"Release {name}: logic power in mW at the typical corner (sign-off run {run})",
            "",
            f"{'Level':<22} {'Whole run':>9} {'Sign-off':>9} {'Error %':>8} {'Window':>9}",
        ]
        for level, whole, signoff, error, window, _ in rows:
            lines.append(f"{level:<22} {text(whole):>9} {text(signoff):>9} {text(error, 2):>8} {text(window):>9}")
        whole_chip, signoff_chip, window_chip = chips[name]
        lines.append(f"{'Chip, 4 x slice + top':<22} {text(whole_chip, 2):>9} {text(signoff_chip, 2):>9} "
                     f"{'':>8} {text(window_chip, 2):>9}")
        if facts:
            cycles = float(facts.get("window_cycles", "0"))
            share = float(facts.get("window_share", "0"))
            lines += ["", f"Window: {facts.get('definition', '?')}, {facts.get('beats', '?')},",
                      f"{cycles:.0f} cycles in all, {100 * share:.1f} % of the run."]
        if len(chips) > 1:
            first = next(iter(chips))
            base = chips[first]
            saving = [None if base[i] is None or chips[name][i] is None else 100.0 * (1 - chips[name][i] / base[i])
                      for i in range(3)]
            lines.append(f"Chip saving against release {first}: {text(saving[1], 1)} % on sign-off's workload, "
                         f"{text(saving[2], 1)} % over the window.")
        (folder / f"release_{name}.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")

    if problems:
        for problem in problems:
            print(f"power window: FAIL, {problem}")
        sys.exit(1)
    print(f"power window: PASS, every level's whole run within {args.tolerance} % of sign-off")


if __name__ == "__main__":
    main()
