#!/usr/bin/env python3
"""Clock skew and insertion delay per group and domain, and the SRAM clock offset, at the slow and fast corners."""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_sessions

# The macros' clock is built about 0.85 ns ahead of their neighbouring
# registers at the slow corner, and the offset shrinks to about half at the
# fast corner. Skew within a group or a domain adds to every hold check there,
# so it is held to a bar that the hold-buffer budget can absorb.
SRAM_OFFSET = {"slow": (0.70, 1.00), "fast": (0.25, 0.70)}
GROUP_SKEW = 0.30
DOMAIN_SKEW = 0.40

# Insertion delay of the functional clocks at the slow corner, so that the
# chip's tree can balance the block against its neighbours.
INSERTION = {"slow": 3.0}

# Shift is left out because its group clocks are the capture trees below the
# same gates, each group alone in its domain.
MODES = ("func", "capture")

CORE_GATE = re.compile(r"scan_group\\?\[(\d)\\?\]\.core_gate")


def mean_latency(early, late):
    if early is None or late is None:
        return None
    return (early + late) / 2


def check_corner(mode, corner, data, lines, failures):
    where = f"{mode} {corner}"
    if not data["sinks"]:
        failures.append(f"{where}: no register below any group gate")
        return

    latency = {}
    domains = {}
    lines.append(f"{corner} corner, {mode} mode, parasitics {data['parasitics']} (latency in ns, mean of early and late)")
    lines.append(f"  {'group':<10} {'clock':<9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    for gate, sinks in sorted(data["sinks"].items()):
        match = CORE_GATE.search(gate)
        if match:
            group = f"core {match.group(1)}"
        elif "register_gate" in gate:
            group = "register"
        else:
            failures.append(f"{where}: {gate} is neither a core nor the register group gate")
            continue
        values = []
        clocks = set()
        for pin, (early, late, pin_clocks) in sinks.items():
            value = mean_latency(early, late)
            if value is None or not pin_clocks:
                failures.append(f"{where}: no clock reaches {pin}")
                continue
            latency[pin] = value
            values.append(value)
            clocks.add(" ".join(sorted(pin_clocks)))
            domains.setdefault(" ".join(sorted(pin_clocks)), []).append(value)
        if not values:
            continue
        skew = max(values) - min(values)
        lines.append(f"  {group:<10} {','.join(sorted(clocks)):<9} {len(values):>6} {min(values):>7.3f} "
                     f"{statistics.mean(values):>7.3f} {max(values):>7.3f} {skew:>7.3f}")
        if skew > GROUP_SKEW:
            failures.append(f"{where}: skew {skew:.3f} ns in the {group} group, over {GROUP_SKEW}")
    for domain, values in sorted(domains.items()):
        skew = max(values) - min(values)
        lines.append(f"  {'all':<10} {domain:<9} {len(values):>6} {min(values):>7.3f} "
                     f"{statistics.mean(values):>7.3f} {max(values):>7.3f} {skew:>7.3f}")
        if skew > DOMAIN_SKEW:
            failures.append(f"{where}: skew {skew:.3f} ns over the {domain} domain, over {DOMAIN_SKEW}")
        if mode == "func" and corner in INSERTION and max(values) > INSERTION[corner]:
            failures.append(f"{where}: insertion delay {max(values):.3f} ns on {domain}, over {INSERTION[corner]}")

    low, high = SRAM_OFFSET[corner]
    if not data["srams"]:
        failures.append(f"{where}: no macro found")
    lines.append(f"  {'macro':<44} {'clock':>7} {'registers':>9} {'offset':>7}")
    for name, (gate, early, late) in sorted(data["srams"].items()):
        macro = mean_latency(early, late)
        neighbours = [latency[pin] for pin in data["neighbours"].get(name, []) if pin in latency]
        if gate is None or macro is None or not neighbours:
            failures.append(f"{where}: no clock latency for macro {name} or its registers")
            continue
        registers = statistics.mean(neighbours)
        offset = registers - macro
        lines.append(f"  {name:<44} {macro:>7.3f} {registers:>9.3f} {offset:>7.3f}")
        if not low <= offset <= high:
            failures.append(f"{where}: macro {name} is clocked {offset:.3f} ns ahead, outside {low} to {high}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="database (.odb) or DEF")
    parser.add_argument("--spef-dir", help="folder of CORNER.spef; without it, placement estimates")
    parser.add_argument("--mode", action="append", help=f"sign-off mode, {' and '.join(MODES)} unless given")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"database {os.path.abspath(args.db)}"]
    failures = []
    try:
        modes = clock_sessions.modes()
        cases = []
        for mode in args.mode or MODES:
            if mode not in modes:
                raise clock_sessions.SessionError(f"no mode {mode} in {clock_sessions.CONFIG}")
            cases.extend((mode, modes[mode], corner) for corner in SRAM_OFFSET)
        results = clock_sessions.run_all(os.path.abspath(args.db), cases, args.spef_dir,
                                         os.path.join(os.path.dirname(os.path.abspath(args.report)), "clock_skew"))
    except clock_sessions.SessionError as error:
        text = f"check_clock_skew: FAIL: {error}"
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
        print(text)
        return 1

    for mode, _, corner in cases:
        check_corner(mode, corner, results[(mode, corner)], lines, failures)

    lines.extend(failures)
    lines.append(f"check_clock_skew: {'PASS' if not failures else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
