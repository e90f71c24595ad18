#!/usr/bin/env python3
"""Slew at every pin of the clock tree, at each corner and mode, against the SDC's set_max_transition -clock_path."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_sessions

CORNERS = ("slow", "typical", "fast")


def write(report, lines):
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="database (.odb) or DEF")
    parser.add_argument("--spef-dir", help="folder of CORNER.spef; without it, placement estimates")
    parser.add_argument("--sdc", action="append", default=[],
                        help="MODE=FILE[,FILE...] in place of the sign-off configuration's modes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    log_dir = os.path.join(os.path.dirname(os.path.abspath(args.report)), "clock_slew")
    lines = [f"database {os.path.abspath(args.db)}"]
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

        # The limits are read first, in one session a mode, so that a design
        # without any clock-path limit is not timed nine times for nothing.
        limits = clock_sessions.run_all(os.path.abspath(args.db), [(mode, sdcs, "slow") for mode, sdcs in modes.items()],
                                        None, log_dir, task="limits")
        limited = [mode for mode in modes if limits[(mode, "slow")]["limits"]]
        for mode in modes:
            read = ", ".join(limits[(mode, "slow")]["sdc"])
            lines.append(f"{mode:<8} read {read}")
        if not limited:
            lines.append("no SDC sets a clock-path slew limit (set_max_transition -clock_path) in any mode, "
                         "so no clock slew was measured")
            lines.append("check_clock_slew: N/A")
            write(args.report, lines)
            return 0

        cases = [(mode, modes[mode], corner) for mode in limited for corner in CORNERS]
        results = clock_sessions.run_all(os.path.abspath(args.db), cases, args.spef_dir, log_dir)
    except clock_sessions.SessionError as error:
        write(args.report, lines + [f"check_clock_slew: FAIL: {error}"])
        return 1

    failures = []
    for mode in modes:
        if mode not in limited:
            lines.append(f"{mode:<8} no set_max_transition -clock_path in this mode, not measured")
    for (mode, corner), data in sorted(results.items()):
        where = f"{mode} {corner}"
        if not data["pins"]:
            failures.append(f"{where}: no clock-tree pin found")
            continue
        checked = 0
        over = []
        worst = None
        for pin, (slew, clocks) in sorted(data["pins"].items()):
            limits_here = [value for value, names in data["limits"] if names == ["*"] or set(names) & set(clocks)]
            if not clocks or not limits_here:
                continue
            limit = min(limits_here)
            checked += 1
            if slew is None:
                failures.append(f"{where}: no slew at {pin}")
                continue
            if worst is None or slew - limit > worst[0] - worst[1]:
                worst = (slew, limit, pin)
            if slew > limit:
                over.append((slew, limit, pin))
        if worst is None:
            failures.append(f"{where}: the limits cover no clock-tree pin with a slew")
            continue
        lines.append(f"{mode:<8} {corner:<8} parasitics {data['parasitics']}, {checked} pins, "
                     f"worst {worst[0]:.3f} ns against {worst[1]:.3f} at {worst[2]}, {len(over)} over")
        for slew, limit, pin in sorted(over, reverse=True)[:20]:
            failures.append(f"{where}: {pin} slew {slew:.3f} ns over {limit:.3f}")
        if len(over) > 20:
            failures.append(f"{where}: {len(over) - 20} more pins over")

    lines.extend(failures)
    lines.append(f"check_clock_slew: {'PASS' if not failures else 'FAIL'}")
    write(args.report, lines)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
