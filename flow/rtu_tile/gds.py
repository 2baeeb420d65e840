#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF for the vias, and the cell LEFs for their sizes")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH THE KIT'S LAYER MAP
    # The LEF paths of the technology file count from the DEF's folder, so
    # they are replaced by absolute ones. Without the technology LEF the vias
    # are lost, and without the cell LEFs every flipped cell lands one cell
    # width off.
    # A relative LEF path would count from the DEF's folder, and a LEF that is
    # not found is skipped with a warning only: a mirrored block then lands one
    # block height off.
    lefs = [os.path.abspath(name) for name in args.lef]
    missing = [name for name in lefs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"gds: no LEF {' '.join(missing)}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Cells from the DEF are placeholders. They are emptied, and reading the
    # kit's GDS into the same layout fills them by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in args.cells:
        layout.read(name)

    # TOP ONLY
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"gds: cell {name} has no layout")
    for name in orphans:
        print(f"gds: cell {name} is placed nowhere")
    if empty or orphans:
        return 1

    merged.write(args.out)
    print(f"gds: {args.out}, {merged.cells()} cells, top {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
