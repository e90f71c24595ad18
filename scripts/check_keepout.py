#!/usr/bin/env python3
"""Nothing inside the keep-out through TopMetal1: the DEF's blockages against the shapes and cells of the GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

LAST_LAYER = "TopMetal1"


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


def def_blockages(path):
    """Placement and layer blockages of a DEF, in DEF units, and the units."""
    units = None
    placement = []
    layers = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                units = int(match.group(1))
            if text.startswith("BLOCKAGES"):
                inside = True
                continue
            if text.startswith("END BLOCKAGES"):
                break
            if not inside:
                continue
            entry += " " + text
            if not text.endswith(";"):
                continue
            numbers = [int(value) for value in re.findall(r"-?\d+", entry.split("RECT", 1)[-1])]
            rects = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
            layer = re.search(r"- LAYER (\S+)", entry)
            if layer:
                layers.setdefault(layer.group(1), []).extend(rects)
            elif "- PLACEMENT" in entry:
                placement.extend(rects)
            entry = ""
    return units, placement, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    for path in (args.def_file, args.gds_file, args.lef, args.map):
        if not os.path.isfile(path):
            print(f"check_keepout: FAIL: no file {path}")
            return 1

    order = lef_layers(args.lef)
    if "Metal1" not in order or LAST_LAYER not in order:
        print(f"check_keepout: FAIL: {args.lef} has no Metal1 or {LAST_LAYER}")
        return 1
    blocked = order[order.index("Metal1"):order.index(LAST_LAYER) + 1]
    mapping = gds_layers(args.map)
    missing = [name for name in blocked if name not in mapping]
    if missing:
        print(f"check_keepout: FAIL: no GDS layer for {missing} in {args.map}")
        return 1

    units, placement, layer_rects = def_blockages(args.def_file)
    if units is None:
        print(f"check_keepout: FAIL: no UNITS in {args.def_file}")
        return 1
    # the keep-out is the placement blockage that every layer up to TopMetal1 also blocks
    keepouts = [rect for rect in placement if all(rect in layer_rects.get(name, []) for name in blocked)]
    if not keepouts:
        print(f"check_keepout: FAIL: no placement blockage in {args.def_file} is blocked on every layer of {blocked}")
        return 1

    layout = db.Layout()
    layout.read(args.gds_file)
    top = layout.top_cell()
    scale = 1.0 / units / layout.dbu
    for rect in keepouts:
        box = db.Box(*[round(value * scale) for value in rect])
        inner = box.enlarged(-1, -1)
        lines.append(f"keep-out ({rect[0] / units:.2f}, {rect[1] / units:.2f}) to ({rect[2] / units:.2f}, {rect[3] / units:.2f})")
        for name in blocked:
            for layer, datatype in sorted(mapping[name]):
                index = layout.find_layer(layer, datatype)
                if index is None:
                    continue
                shapes = db.Region(top.begin_shapes_rec_overlapping(index, inner)) & db.Region(inner)
                if not shapes.is_empty():
                    bbox = shapes.bbox()
                    failures.append(f"{name} ({layer}/{datatype}): {shapes.count()} shapes inside, within "
                                    f"({bbox.left * layout.dbu:.2f}, {bbox.bottom * layout.dbu:.2f}) to "
                                    f"({bbox.right * layout.dbu:.2f}, {bbox.top * layout.dbu:.2f})")
        cells = [child for child in top.each_overlapping_inst(inner)]
        if cells:
            names = sorted({layout.cell(child.cell_index).name for child in cells})
            failures.append(f"{len(cells)} cell instances inside, of {names[:10]}")

    verdict = "PASS" if not failures else "FAIL"
    text = "\n".join(lines + failures + [f"check_keepout: {verdict}"])
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
