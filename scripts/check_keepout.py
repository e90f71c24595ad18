#!/usr/bin/env python3
"""Nothing inside the northeast keep-out, a quarter of the die width by a fifth of its height, through TopMetal1."""

import argparse
import os
import sys

import klayout.db as db

LAST_LAYER = "TopMetal1"
WIDTH_SHARE = 4
HEIGHT_SHARE = 5


def lef_layers(path):
    """Routing and cut layers of a technology LEF, bottom up."""
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(name)
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return layers


def gds_layers(path):
    """GDS layer and datatype pairs of each layer name in the kit's LEF/DEF map."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
                found.setdefault(words[0], set()).add((int(words[2]), int(words[3])))
    return found


def finish(report, lines, failed):
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.gds_file, args.lef, args.map):
        if not os.path.isfile(path):
            return finish(args.report, [f"check_keepout: FAIL: no file {path}"], True)

    order = lef_layers(args.lef)
    if "Metal1" not in order or LAST_LAYER not in order:
        return finish(args.report, [f"check_keepout: FAIL: {args.lef} has no Metal1 or {LAST_LAYER}"], True)
    blocked = order[order.index("Metal1"):order.index(LAST_LAYER) + 1]
    mapping = gds_layers(args.map)
    missing = [name for name in blocked + ["DIEAREA"] if name not in mapping]
    if missing:
        return finish(args.report, [f"check_keepout: FAIL: no GDS layer for {missing} in {args.map}"], True)

    layout = db.Layout()
    layout.read(args.gds_file)
    top = layout.top_cell()
    dbu = layout.dbu

    # the die is the outline that the DEF's DIEAREA was streamed to, in the top cell itself
    outline = db.Region()
    for layer, datatype in mapping["DIEAREA"]:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            outline.insert(top.shapes(index))
    if outline.count() != 1 or not outline.is_box():
        return finish(args.report, [f"check_keepout: FAIL: no single die outline on DIEAREA {sorted(mapping['DIEAREA'])} "
                                    f"in {args.gds_file}"], True)
    die = outline.bbox()
    keepout = db.Box(die.right - die.width() // WIDTH_SHARE, die.top - die.height() // HEIGHT_SHARE, die.right, die.top)
    inner = keepout.enlarged(-1, -1)

    lines = [f"file {os.path.abspath(args.gds_file)}",
             f"die ({die.left * dbu:.2f}, {die.bottom * dbu:.2f}) to ({die.right * dbu:.2f}, {die.top * dbu:.2f}), "
             f"keep-out ({keepout.left * dbu:.2f}, {keepout.bottom * dbu:.2f}) to ({keepout.right * dbu:.2f}, {keepout.top * dbu:.2f})"]
    failures = []
    checked = 0
    for name in blocked:
        for layer, datatype in sorted(mapping[name]):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            checked += 1
            shapes = db.Region(top.begin_shapes_rec_overlapping(index, inner)) & db.Region(inner)
            if not shapes.is_empty():
                box = shapes.bbox()
                failures.append(f"{name} ({layer}/{datatype}): {shapes.count()} shapes inside, within "
                                f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if checked == 0:
        failures.append(f"none of the layers {blocked} is in {args.gds_file}")

    cells = list(top.each_overlapping_inst(inner))
    if cells:
        names = sorted({layout.cell(child.cell_index).name for child in cells})
        failures.append(f"{len(cells)} cell instances inside, of {names[:10]}")

    lines.append(f"{checked} GDS layers of {blocked[0]} to {blocked[-1]} checked")
    verdict = "PASS" if not failures else "FAIL"
    return finish(args.report, lines + failures + [f"check_keepout: {verdict}"], bool(failures))


if __name__ == "__main__":
    sys.exit(main())
