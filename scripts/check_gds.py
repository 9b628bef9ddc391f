import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read a block's GDS back and report its top cell and layers.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", default="fakeram_.*", help="pattern of the macros that have no layout")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL gds {args.gds}: {error}")
        sys.exit(1)

    tops = [cell.name for cell in layout.top_cells()]
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    faults = 0
    if tops != [args.top]:
        print(f"FAIL gds top cells: {', '.join(tops) or 'none'}, expected {args.top}")
        faults += 1
    else:
        top = layout.cell(args.top)
        box = top.dbbox()
        instances = sum(1 for _ in top.each_inst())
        print(f"PASS gds top cell {args.top}: {box.width():.3f} x {box.height():.3f} um, {instances} instances, "
              f"{layout.cells()} cells, {len(layers)} layers")

    # the macros without layout are empty cells of their own name, every other cell has shapes
    black_box = re.compile(args.black_box)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    boxes = [name for name in empty if black_box.fullmatch(name)]
    others = [name for name in empty if not black_box.fullmatch(name)]
    if others or not layers:
        print(f"FAIL gds cells without layout: {', '.join(others) or 'none'}, layers {len(layers)}")
        faults += 1
    else:
        print(f"PASS gds black boxes without layout: {', '.join(boxes) or 'none'}; layers "
              + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
