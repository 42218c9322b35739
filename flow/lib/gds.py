"""Stream a routed DEF to GDS, with the kit's cell layouts in place of their LEF abstracts."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Every path is given whole, so the platform's LEF list, which counts from the DEF's folder,
    # is replaced. Cells take their layouts from the GDS files and never their LEF shapes.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell without a layout would pass unnoticed as an empty box
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or cell.name.startswith("via"):
            continue
        if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.add(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: " + ", ".join(sorted(empty)[:10]))

    layout.write(args.out)
    print(f"GDS: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
