#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys


def fail(message):
    sys.exit(f"ir_check: {message}")


def read_run(folder, supply_nets):
    log_path = os.path.join(folder, "ir.log")
    if not os.path.exists(log_path):
        fail(f"{log_path} does not exist")
    text = open(log_path).read()
    database = re.search(r"^ir: database (\S+)$", text, re.M)
    if not database:
        fail(f"{log_path} names no database")
    reports = {}
    for block in re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S):
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*: (\S+)", block, re.M))
        try:
            reports[fields["Net"]] = {
                "power": float(fields["Total power"]),
                "supply": float(fields["Supply voltage"]),
                "drop": float(fields["Worstcase IR drop"]),
            }
        except (KeyError, ValueError):
            fail(f"unread IR report in {log_path}: {block.strip()}")
    for net in supply_nets:
        if net not in reports:
            fail(f"{log_path} has no IR report for {net}")
    supply = max(report["supply"] for report in reports.values())
    if supply <= 0:
        fail(f"{log_path} gives no supply voltage")

    rails = {}
    for net in supply_nets:
        voltage_path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(voltage_path):
            fail(f"{voltage_path} does not exist")
        worst = None
        with open(voltage_path) as channel:
            for row in csv.DictReader(channel):
                voltage = float(row["Voltage"])
                drop = supply - voltage if reports[net]["supply"] > 0 else voltage
                if worst is None or drop > worst[0]:
                    worst = (drop, float(row["X location"]), float(row["Y location"]), row["Instance"])
        if worst is None:
            fail(f"{voltage_path} holds no pin")
        rails[net] = {"report": reports[net], "worst_pin": worst}
    return database.group(1), supply, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    supply_nets = arguments.nets.split()

    passed = True
    largest = None
    for folder in arguments.folders:
        mode = os.path.basename(os.path.normpath(folder))
        database, supply, rails = read_run(folder, supply_nets)
        lines = [f"mode {mode}, database {database}, drop at {arguments.scale:g} times the power, "
                 f"limit {arguments.limit:g}% of {supply:g} V",
                 f"{'rail':6} {'power mW':>9} {'drop mV':>8} {'scaled mV':>9} {'scaled %':>8}  worst pin"]
        for net in supply_nets:
            report = rails[net]["report"]
            drop, x, y, instance = rails[net]["worst_pin"]
            scaled = report["drop"] * arguments.scale
            percent = 100 * scaled / supply
            verdict = "ok" if percent <= arguments.limit else "OVER"
            passed &= percent <= arguments.limit
            lines.append(f"{net:6} {1e3 * report['power']:9.2f} {1e3 * report['drop']:8.2f} "
                         f"{1e3 * scaled:9.2f} {percent:8.3f}  {instance} at {x:.1f} {y:.1f} um  {verdict}")
            if largest is None or percent > largest[0]:
                largest = (percent, mode, net)
        summary = "\n".join(lines) + "\n"
        with open(os.path.join(folder, "summary.txt"), "w") as output:
            output.write(summary)
        print(summary)
    if len(arguments.folders) > 1:
        print(f"largest drop {largest[0]:.3f}% ({largest[1]}, {largest[2]})")
    if not passed:
        fail(f"static IR drop over {arguments.limit:g}%")


main()
