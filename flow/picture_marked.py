import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# muted metals by GDS layer, so that the marked cells keep the only strong colour
ROUTING_COLOURS = {
    19: 0x3a4a5a, 20: 0x2f5f6f, 30: 0x6a4060, 40: 0x5a5a30, 50: 0x405a40,
    60: 0x504070, 70: 0x6a5040, 80: 0x405060, 90: 0x604848,
}
OTHER_COLOUR = 0x404040
MARK_COLOUR = 0xffff00
OUTLINE_LAYER = db.LayerInfo(100, 0, "OUTLINE")
MARK_LAYER = db.LayerInfo(1000, 0, "MARKED")
REGION_LAYER = db.LayerInfo(1001, 0, "REGION")


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def add_layer(view, source, colour, dither, width=1):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


def save(view, path, box, width):
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(path, width, height, 0, 0, 0, box, False)
    if not os.path.getsize(path):
        sys.exit(f"{path} is empty")
    print(f"{path}: {width} x {height} pixels, {box.left:.1f} {box.bottom:.1f} to {box.right:.1f} {box.top:.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF with a list of its cells marked.")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="instance names to mark, one a line")
    parser.add_argument("--full", required=True, help="picture of the whole block")
    parser.add_argument("--detail", required=True, help="picture of the region of the marked cells")
    parser.add_argument("--width", type=int, default=1000, help="width of each picture in pixels")
    parser.add_argument("--margin", type=float, default=3.0, help="margin around the marked cells in the detail, um")
    parser.add_argument("--dot", type=float, default=1.6, help="least side of a mark in the whole block, um")
    args = parser.parse_args()

    names = read_names(args.cells)
    if not names:
        sys.exit(f"{args.cells} names no cell")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.instance_property_name = "name"
    # the cells' LEF name a GDS layout, which is not read here: take their shapes and outlines from the LEF
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.cell_outline_layer = "OUTLINE (100/0)"

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # boxes of the listed instances
    # names compare without the escapes of their brackets, which the DEF reader may drop
    wanted = {name.replace("\\", ""): name for name in names}
    outline = layout.layer(OUTLINE_LAYER)
    boxes = {}
    for instance in top.each_inst():
        name = str(instance.property("name")).replace("\\", "")
        if name in wanted:
            boxes[wanted[name]] = instance.dbbox(outline)
    missing = [name for name in names if name not in boxes or boxes[name].empty()]
    for name in missing:
        print(f"error: {name} is not in {args.def_file}")
    if missing:
        sys.exit(f"{len(missing)} of {len(names)} listed cells are not in the DEF")

    region = db.DBox()
    for box in boxes.values():
        region += box
    die = top.dbbox()
    region = region.enlarged(args.margin, args.margin) & die
    print(f"{len(boxes)} cells marked, within {region.left:.1f} {region.bottom:.1f} to {region.right:.1f} "
          f"{region.top:.1f} um (margin {args.margin} um)")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        colour = ROUTING_COLOURS.get(info.layer, OTHER_COLOUR)
        add_layer(view, f"{info.layer}/{info.datatype}@{index + 1}", colour, 1)

    # whole block: a cell is below a pixel here, so each mark is grown to a dot about its centre, and the
    # detail region is framed
    marks = top.shapes(layout.layer(MARK_LAYER))
    for box in boxes.values():
        half_width = max(box.width(), args.dot) / 2
        half_height = max(box.height(), args.dot) / 2
        marks.insert(db.DBox(box.center().x - half_width, box.center().y - half_height,
                             box.center().x + half_width, box.center().y + half_height))
    top.shapes(layout.layer(REGION_LAYER)).insert(db.DBox(region))
    add_layer(view, f"{MARK_LAYER.layer}/{MARK_LAYER.datatype}@{index + 1}", MARK_COLOUR, 0, 2)
    add_layer(view, f"{REGION_LAYER.layer}/{REGION_LAYER.datatype}@{index + 1}", MARK_COLOUR, 1, 2)
    save(view, args.full, die, args.width)

    # detail: the cells' own outlines
    marks.clear()
    top.shapes(layout.layer(REGION_LAYER)).clear()
    for box in boxes.values():
        marks.insert(box)
    save(view, args.detail, region, args.width)


if __name__ == "__main__":
    main()
