#!/usr/bin/env python3
"""Slew at every pin of the clock tree, at each corner and mode, against the SDC's set_max_transition -clock_path."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_sessions

CORNERS = ("slow", "typical", "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db")
    parser.add_argument("--spef-dir", help="folder of CORNER.spef; without it, placement estimates")
    parser.add_argument("--sdc", action="append", default=[],
                        help="MODE=FILE[,FILE...] in place of the sign-off configuration's modes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.sdc:
            modes = {}
            for entry in args.sdc:
                name, _, files = entry.partition("=")
                if not files:
                    raise clock_sessions.SessionError(f"--sdc {entry} is not MODE=FILE")
                modes[name] = [os.path.abspath(path) for path in files.split(",")]
        else:
            modes = clock_sessions.modes()
        cases = [(mode, sdcs, corner) for mode, sdcs in modes.items() for corner in CORNERS]
        results = clock_sessions.run_all(os.path.abspath(args.db), cases, args.spef_dir,
                                         os.path.join(os.path.dirname(os.path.abspath(args.report)), "clock_slew"),
                                         parallel=3)
    except clock_sessions.SessionError as error:
        print(f"check_clock_slew: FAIL: {error}")
        return 1

    lines = []
    failures = []
    limited = False
    for (mode, corner), data in sorted(results.items()):
        if not data["pins"]:
            failures.append(f"{mode} {corner}: no clock-tree pin found")
            continue
        if not data["limits"]:
            lines.append(f"{mode:<8} {corner:<8} no set_max_transition -clock_path in this mode")
            continue
        limited = True
        checked = 0
        over = []
        worst = (None, None, None)
        for pin, (slew, clocks) in sorted(data["pins"].items()):
            limits = [value for value, names in data["limits"] if names == ["*"] or set(names) & set(clocks)]
            if not clocks or not limits:
                continue
            limit = min(limits)
            checked += 1
            if slew is None:
                failures.append(f"{mode} {corner}: no slew at {pin}")
                continue
            if worst[0] is None or slew - limit > worst[0] - worst[1]:
                worst = (slew, limit, pin)
            if slew > limit:
                over.append((slew, limit, pin))
        if checked == 0:
            failures.append(f"{mode} {corner}: the limits cover no clock-tree pin")
            continue
        lines.append(f"{mode:<8} {corner:<8} {checked:>6} pins, worst {worst[0]:.3f} ns against {worst[1]:.3f} at {worst[2]}, "
                     f"{len(over)} over")
        for slew, limit, pin in sorted(over, reverse=True)[:20]:
            failures.append(f"{mode} {corner}: {pin} slew {slew:.3f} ns over {limit:.3f}")

    if not limited and not failures:
        lines.append("check_clock_slew: N/A, no mode SDC sets set_max_transition -clock_path")
        verdict = 0
    else:
        lines.extend(failures)
        lines.append(f"check_clock_slew: {'PASS' if not failures else 'FAIL'}")
        verdict = 0 if not failures else 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
