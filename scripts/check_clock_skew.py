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

CORE_GATE = re.compile(r"scan_group\\?\[(\d)\\?\]\.core_gate")


def mean_latency(pair):
    early, late = pair
    if early is None or late is None:
        return None
    return (early + late) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db")
    parser.add_argument("--spef-dir", help="folder of CORNER.spef; without it, placement estimates")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        modes = clock_sessions.modes()
        if args.mode not in modes:
            raise clock_sessions.SessionError(f"no mode {args.mode} in {clock_sessions.CONFIG}")
        cases = [(args.mode, modes[args.mode], corner) for corner in SRAM_OFFSET]
        results = clock_sessions.run_all(os.path.abspath(args.db), cases, args.spef_dir,
                                         os.path.join(os.path.dirname(os.path.abspath(args.report)), "clock_skew"))
    except clock_sessions.SessionError as error:
        print(f"check_clock_skew: FAIL: {error}")
        return 1

    for corner in SRAM_OFFSET:
        data = results[(args.mode, corner)]
        if not data["sinks"]:
            failures.append(f"{corner}: no register below any group gate")
            continue

        latency = {}
        domains = {}
        lines.append(f"{corner} corner, {args.mode} mode (latency in ns, mean of early and late)")
        lines.append(f"  {'group':<10} {'clock':<8} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
        for gate, sinks in sorted(data["sinks"].items()):
            match = CORE_GATE.search(gate)
            if match:
                kind, group, clock = "core", match.group(1), "clk"
            elif "register_gate" in gate:
                kind, group, clock = "register", "", "reg_clk"
            else:
                failures.append(f"{corner}: {gate} is neither a core nor the register group gate")
                continue
            values = []
            for pin, pair in sinks.items():
                value = mean_latency(pair)
                if value is None:
                    failures.append(f"{corner}: no clock reaches {pin}")
                    continue
                latency[pin] = value
                values.append(value)
            if not values:
                continue
            domains.setdefault(clock, []).extend(values)
            skew = max(values) - min(values)
            lines.append(f"  {(kind + ' ' + group).strip():<10} {clock:<8} {len(values):>6} {min(values):>7.3f} "
                         f"{statistics.mean(values):>7.3f} {max(values):>7.3f} {skew:>7.3f}")
            if skew > GROUP_SKEW:
                failures.append(f"{corner}: skew {skew:.3f} ns in the {(kind + ' ' + group).strip()} group, over {GROUP_SKEW}")
        for domain, values in sorted(domains.items()):
            skew = max(values) - min(values)
            lines.append(f"  {'all':<10} {domain:<8} {len(values):>6} {min(values):>7.3f} "
                         f"{statistics.mean(values):>7.3f} {max(values):>7.3f} {skew:>7.3f}")
            if skew > DOMAIN_SKEW:
                failures.append(f"{corner}: skew {skew:.3f} ns over the {domain} domain, over {DOMAIN_SKEW}")

        low, high = SRAM_OFFSET[corner]
        if not data["srams"]:
            failures.append(f"{corner}: no macro found")
        lines.append(f"  {'macro':<44} {'clock':>7} {'registers':>9} {'offset':>7}")
        for name, (gate, early, late) in sorted(data["srams"].items()):
            macro = mean_latency((early, late))
            neighbours = [latency[pin] for pin in data["neighbours"].get(name, []) if pin in latency]
            if gate is None or macro is None or not neighbours:
                failures.append(f"{corner}: no clock latency for macro {name} or its registers")
                continue
            registers = statistics.mean(neighbours)
            offset = registers - macro
            lines.append(f"  {name:<44} {macro:>7.3f} {registers:>9.3f} {offset:>7.3f}")
            if not low <= offset <= high:
                failures.append(f"{corner}: macro {name} is clocked {offset:.3f} ns ahead, outside {low} to {high}")
        lines.append("")

    verdict = "PASS" if not failures else "FAIL"
    lines.extend(failures)
    lines.append(f"check_clock_skew: {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
