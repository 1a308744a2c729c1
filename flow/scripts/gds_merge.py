#!/usr/bin/env python3
"""Stream a level's DEF to GDS with the cells' and macros' own layouts merged in."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # LEF paths are made absolute, since KLayout counts relative ones from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

    # The LEF's abstracts make way for the real layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds_merge: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds_merge: ERROR, {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds_merge: ERROR, {cell.name} is an orphan")
            errors += 1
    if errors:
        sys.exit(f"gds_merge: {errors} errors")

    merged.write(arguments.out)
    print(f"gds_merge: {arguments.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
