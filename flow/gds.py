#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file with one LEF a line, technology first")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths are given in full, since those in the technology count from the DEF's folder
    lefdef.lef_files = [str(Path(name).resolve()) for name in Path(args.lefs).read_text().split()]
    lefdef.read_lef_with_def = False
    # cells stay empty placeholders here and take their layout from the GDS files
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell in {args.def_file}, found {len(tops)}")
    top = tops[0]

    for name in args.gds:
        layout.read(name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set(top.called_cells())
    missing = []
    allowed_empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if allowed and allowed.fullmatch(cell.name):
                # a placeholder is not written, and the instances would point nowhere
                cell.ghost_cell = False
                allowed_empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    for name in sorted(allowed_empty):
        print(f"gds: {name} left empty, it has no layout")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out} with {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()
