#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map, the cells taken from the kit's GDS libraries."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", required=True, help="GDS libraries of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    args = parser.parse_args()

    for path in [args.def_file, args.map] + args.lef + args.cells:
        if not os.path.isfile(path):
            print(f"stream_gds: no file {path}")
            return 1

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_fills = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    config.produce_lef_pins = False
    config.produce_lef_labels = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    # every placed cell must come with its drawn layout, not as an empty abstract
    top = layout.top_cell()
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    if empty:
        print(f"stream_gds: {len(empty)} cells have no layout, first {sorted(empty)[:10]}")
        return 1

    layout.write(args.gds_file)
    print(f"stream_gds: {args.gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cell masters, "
          f"{len(layout.layer_indexes())} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
