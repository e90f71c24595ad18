#!/usr/bin/env python3
"""A small picture of a layout: macros, wiring and grid, with the kit's layer colours."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# The signal metals above Metal1, TopMetal1 and TopMetal2 show the macros, the
# wiring and the grid. Metal1 and the pin layers only blur at this size.
SHOWN = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}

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
    node = view.begin_layers()
    while not node.at_end():
        index = node.current().layer_index()
        info = layout.get_info(index) if index >= 0 else None
        node.current().visible = node.current().has_children() or (
            info is not None and (info.layer, info.datatype) in SHOWN)
        node.next()
    view.max_hier_levels = 99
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
