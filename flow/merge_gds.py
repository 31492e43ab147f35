"""Stream the final DEF to GDS with the kit's cell layouts (KLayout)."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are made absolute, because KLayout reads relative
    # ones from the DEF's folder and drops the vias of a LEF it misses.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells come from the kit's GDS. The DEF reader's own cells are
    # emptied first, except its vias.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's tree goes out, with every cell kept as an instance.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"merge_gds: error: {cell.name} has no layout")
            errors += 1
    if errors:
        sys.exit(1)

    merged.write(args.out)
    print(f"merge_gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
