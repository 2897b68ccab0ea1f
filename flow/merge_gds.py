#!/usr/bin/env python3
# ------------------------------------------------------------------------
# merge_gds.py
# Final DEF merged with the cell layouts into one GDS
# ------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so every LEF
    # is given with its full path, or the vias of the DEF are lost.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells made from the LEF views are emptied and filled from the GDS
    # files; vias stay as the DEF reader built them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout, allowed")
        else:
            print(f"merge_gds: {cell.name} has no layout")
            errors += 1
    for cell in merged.top_cells():
        if cell.name != args.top:
            print(f"merge_gds: stray top cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} faults")

    # No time stamps, so that the same layout gives the same file
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    merged.write(args.out, writer)
    print(f"merge_gds: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
