import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="", help="pattern of the macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # the technology file names its LEF relative to the DEF's folder, where it is not, and the vias
    # would then be lost with only a warning: every LEF is given here by its absolute path
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # the cells keep only their names from the LEF, and take their shapes from the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"black box {cell.name}: no layout")
            else:
                print(f"error: cell {cell.name} has no layout")
                faults += 1
    instances = sum(1 for _ in merged.cell(args.top).each_inst())
    print(f"{args.top}: {merged.cells()} cells, {instances} instances in the top cell")
    merged.write(args.out)
    if faults:
        os.remove(args.out)
        sys.exit(f"{faults} cells have no layout")


if __name__ == "__main__":
    main()
