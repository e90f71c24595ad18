#!/usr/bin/env python3
"""A small picture of a layout: macros, the upper metals and the pins, with the kit's layer colours."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Metal5, TopMetal1 and TopMetal2 show the grid and the buses; the cell and
# macro outlines are drawn on top. Lower layers only blur at this size.
SHOWN = {(67, 0), (126, 0), (134, 0), (8, 2), (10, 2), (30, 2), (50, 2), (67, 2)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    for path in (args.gds_file, args.layers):
        if not os.path.isfile(path):
            print(f"layout_picture: no file {path}")
            return 1

    view = lay.LayoutView()
    view.load_layout(args.gds_file, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(0).layout()
    for node in view.each_layer():
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        node.visible = info is not None and (info.layer, info.datatype) in SHOWN
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.png_file, args.width, height, 0, 2, 0, db.DBox(), False)
    print(f"layout_picture: {args.png_file}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
