#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds.py  routed DEF merged with the cell layouts into GDS
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by the given ones, or the vias would be lost.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.design, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: {arguments.design} has no cell {arguments.top}")

    # Cells keep their names and lose the abstract shapes of the LEF, which
    # their own layouts then fill. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    black_box = re.compile(arguments.black_box)
    empty = [cell.name for cell in merged.each_cell()
             if cell.cell_index() != merged_top.cell_index() and cell.is_empty()]
    missing = [name for name in empty if not black_box.match(name)]
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing)[:10])}")

    merged.write(arguments.out)
    print(f"gds: {arguments.out}, {merged.cells()} cells, black boxes {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
