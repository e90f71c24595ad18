#!/usr/bin/env python3
"""TopMetal2 spacing in a GDS: 5 um where one line is wider than 5 um and they run side by side for over 50 um."""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def finish(report, lines, failed):
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.gds_file):
        return finish(args.report, [f"check_topmetal2: FAIL: no file {args.gds_file}"], True)
    layout = db.Layout()
    layout.read(args.gds_file)
    top = layout.top_cell()
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        return finish(args.report, [f"check_topmetal2: FAIL: no TopMetal2 shape in {args.gds_file}"], True)

    dbu = layout.dbu
    space = round(SPACE_UM / dbu)
    # an opening by just over half the width keeps the parts wider than 5 um
    half = round(WIDE_UM / dbu) // 2 + 1
    wide = metal.sized(-half).sized(half)

    # Every line is measured against the wide parts only, so that a narrow
    # line beside a short wide head is not counted over its whole run.
    # Shielding is off because each wide part lies on its own line and would
    # otherwise hide every pair.
    pairs = metal.separation_check(wide, space, False, db.Metrics.Projection, None,
                                   round(RUN_UM / dbu) + 1, None, False)
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key in found:
            continue
        found[key] = (f"{pair.distance() * dbu:.3f} um apart over {min(pair.first.length(), pair.second.length()) * dbu:.1f} um "
                      f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    lines = [found[key] for key in sorted(found)]

    summary = (f"{metal.count()} TopMetal2 shapes, {wide.count()} of them wider than {WIDE_UM} um in part, "
               f"{len(lines)} pairs under {SPACE_UM} um")
    verdict = "PASS" if not lines else "FAIL"
    return finish(args.report, [f"file {os.path.abspath(args.gds_file)}"] + lines[:50] + [summary, f"check_topmetal2: {verdict}"],
                  bool(lines))


if __name__ == "__main__":
    sys.exit(main())
