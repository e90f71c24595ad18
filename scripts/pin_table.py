#!/usr/bin/env python3
"""Outline, keep-out, pin and supply tables of a DEF, as reStructuredText."""

import argparse
import collections
import os
import re
import sys

INTERFACES = [
    ("axi0", "``axi0_*``"),
    ("axi1", "``axi1_*``"),
    ("axi2", "``axi2_*``"),
    ("axi3", "``axi3_*``"),
    ("dfi", "``dfi_*``"),
    ("register", "``axil_*``, ``irq``"),
    ("clocks", "clocks, resets, ``test_mode``"),
    ("scan", "``scan_en``, ``scan_in``, ``scan_out``"),
]
CLOCK_PORTS = ["clk", "reg_clk", "test_clk", "rst_n", "reg_rst_n", "test_mode"]
SUPPLY_LAYER = "TopMetal2"


def fail(message):
    sys.exit(f"pin_table: {message}")


def interface(name):
    match = re.match(r"axi(\d)_", name)
    if match and match.group(1) in "0123":
        return f"axi{match.group(1)}"
    if name.startswith("dfi_"):
        return "dfi"
    if name.startswith("axil_") or name == "irq":
        return "register"
    if name in CLOCK_PORTS:
        return "clocks"
    if name == "scan_en" or name.startswith("scan_in[") or name.startswith("scan_out["):
        return "scan"
    fail(f"port {name} belongs to no interface")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail("a statement runs past the end of its section")


def read_def(path):
    design = {"pins": [], "blockages": [], "stripes": [], "rows": []}
    section = None
    body = []
    with open(path) as channel:
        for line in channel:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word == "UNITS":
                    design["dbu"] = int(re.search(r"MICRONS\s+(\d+)", line).group(1))
                elif word == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif word == "ROW":
                    row = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", line)
                    if not row:
                        fail(f"unread row: {line.strip()}")
                    design["rows"].append(tuple(int(value) for value in row.groups()))
                elif word in ("PINS", "BLOCKAGES", "SPECIALNETS"):
                    section = word
                    body = []
                continue
            if word == "END" and line.split()[1] == section:
                design[section] = body
                section = None
                if "PINS" in design and "BLOCKAGES" in design and "SPECIALNETS" in design:
                    break
                continue
            body.append(line)
    for needed in ("dbu", "die", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if needed not in design:
            fail(f"{path} has no {needed} section")
    if not design["rows"]:
        fail(f"{path} has no rows")
    scale = 1.0 / design["dbu"]

    for statement in statements(design["PINS"]):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r"\s+\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not direction or not ports:
            fail(f"unread pin statement: {statement[:120]}")
        for layer, x0, y0, x1, y1, x, y, orientation in ports:
            if orientation != "N":
                fail(f"pin {name} has orientation {orientation}, which this script does not turn")
            design["pins"].append({
                "name": name, "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                "layer": layer, "x": int(x) * scale, "y": int(y) * scale,
                "width": (int(x1) - int(x0)) * scale, "height": (int(y1) - int(y0)) * scale,
            })

    for statement in statements(design["BLOCKAGES"]):
        box = [int(value) * scale for value in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                          statement)[0]]
        layer = re.search(r"- LAYER (\S+)", statement)
        kind = "layer" if layer else ("soft" if "+ SOFT" in statement else "placement")
        design["blockages"].append((kind, layer.group(1) if layer else None, tuple(box)))

    net = None
    for line in design["SPECIALNETS"]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        shape = re.search(rf"(?:ROUTED|NEW) {SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                          r"\( (\S+) (\S+)", line)
        if shape:
            width, x0, y0, x1, y1 = shape.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1.rstrip(")")
            design["stripes"].append((net, int(width) * scale, int(x0) * scale, int(y0) * scale,
                                      int(x1) * scale, int(y1) * scale))
    design["die"] = [value * scale for value in design["die"]]
    return design


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def table(header, rows, comment):
    lines = [f".. {comment}", "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:.2f}"


def outline_table(design):
    die = design["die"]
    scale = 1.0 / design["dbu"]
    heights = sorted({row[1] for row in design["rows"]})
    if len(heights) < 2:
        fail("fewer than two rows, so the row height is unknown")
    row_height = (heights[1] - heights[0]) * scale
    core = [min(row[0] for row in design["rows"]) * scale, heights[0] * scale,
            max(row[0] + row[2] * row[3] for row in design["rows"]) * scale, heights[-1] * scale + row_height]
    hard = [box for kind, _, box in design["blockages"] if kind == "placement"]
    if len(hard) != 1:
        fail(f"{len(hard)} hard placement blockages, not the one of the keep-out")
    boxes = {tuple(box) for kind, _, box in design["blockages"] if kind == "layer"}
    if len(boxes) != 1:
        fail(f"{len(boxes)} routing obstruction boxes, not the one of the keep-out")
    keepout = list(boxes.pop())
    layers = [layer for kind, layer, box in design["blockages"] if kind == "layer"]
    guard = hard[0]
    if not (guard[0] <= keepout[0] and guard[1] <= keepout[1] and guard[2] >= keepout[2] and guard[3] >= keepout[3]):
        fail("the hard placement blockage does not cover the keep-out")
    rows = [
        ["die", f"{number(die[0])}, {number(die[1])}", f"{number(die[2])}, {number(die[3])}",
         f"{number(die[2] - die[0])} x {number(die[3] - die[1])}", "pins"],
        ["core (rows)", f"{number(core[0])}, {number(core[1])}", f"{number(core[2])}, {number(core[3])}",
         f"{number(core[2] - core[0])} x {number(core[3] - core[1])}", "cells, macros and grid"],
        ["keep-out", f"{number(keepout[0])}, {number(keepout[1])}", f"{number(keepout[2])}, {number(keepout[3])}",
         f"{number(keepout[2] - keepout[0])} x {number(keepout[3] - keepout[1])}",
         f"{layers[0]} to {layers[-1]} blocked"],
        ["placement blockage", f"{number(guard[0])}, {number(guard[1])}", f"{number(guard[2])}, {number(guard[3])}",
         f"{number(guard[2] - guard[0])} x {number(guard[3] - guard[1])}", "the keep-out and its guard band"],
    ]
    return table(["Area", "Lower left (um)", "Upper right (um)", "Size (um)", "Contents"], rows,
                 "pin_table.py: outline and keep-out")


def signal_tables(design):
    die = design["die"]
    groups = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pin["edge"] = edge_of(pin, die)
        groups[interface(pin["name"])].append(pin)

    rows = []
    for key, label in INTERFACES:
        pins = groups.get(key)
        if not pins:
            fail(f"no pin of {label}")
        edges = sorted({pin["edge"] for pin in pins})
        along = "y" if edges[0] in ("west", "east") else "x"
        positions = sorted(pin[along] for pin in pins)
        layers = collections.Counter(pin["layer"] for pin in pins)
        inputs = sum(pin["direction"] == "INPUT" for pin in pins)
        outputs = sum(pin["direction"] == "OUTPUT" for pin in pins)
        if inputs + outputs != len(pins):
            fail(f"{label} has pins that are neither inputs nor outputs")
        pitch = (positions[-1] - positions[0]) / (len(pins) - 1) if len(pins) > 1 else 0
        rows.append([label, ", ".join(edges), ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
                     str(inputs), str(outputs), f"{along} {number(positions[0])} to {number(positions[-1])}",
                     number(pitch)])
    pins_table = table(["Ports", "Edge", "Layers (pins)", "In", "Out", "Pin centres (um)", "Mean pitch (um)"],
                       rows, "pin_table.py: signal pins by interface")

    shapes = collections.defaultdict(set)
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            shapes[pin["layer"]].add((round(pin["width"], 3), round(pin["height"], 3)))
    shape_rows = [[layer, ", ".join(f"{width:g} x {height:g}" for width, height in sorted(sizes)),
                   str(sum(pin["layer"] == layer for pin in design["pins"]))]
                  for layer, sizes in sorted(shapes.items())]
    shape_table = table(["Layer", "Pin shape, x by y (um)", "Pins"], shape_rows, "pin_table.py: pin shapes")

    single = [pin for pin in groups["clocks"]]
    single.sort(key=lambda pin: CLOCK_PORTS.index(pin["name"]))
    single_table = table(["Port", "Edge", "Layer", "x (um)", "y (um)"],
                         [[f"``{pin['name']}``", pin["edge"], pin["layer"], number(pin["x"]), number(pin["y"])]
                          for pin in single], "pin_table.py: clock, reset and mode pins")
    return pins_table, shape_table, single_table


def supply_tables(design):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    bars = []
    for net, width, x0, y0, x1, y1 in design["stripes"]:
        if y0 != y1:
            fail(f"{SUPPLY_LAYER} shape of {net} is not horizontal")
        bars.append([net, "north" if y0 > middle else "south", SUPPLY_LAYER, number(min(x0, x1)), number(max(x0, x1)),
                     number(y0), number(width)])
    if len(bars) != 4:
        fail(f"{len(bars)} {SUPPLY_LAYER} bars, not one for each supply on each edge")
    bars.sort(key=lambda row: (row[0], row[1]))
    bar_table = table(["Net", "Edge", "Layer", "x from (um)", "x to (um)", "y centre (um)", "Width (um)"], bars,
                      "pin_table.py: landing bars")

    taps = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_LAYER:
                fail(f"supply pin of {pin['name']} on {pin['layer']}")
            taps[(pin["name"], "north" if pin["y"] > middle else "south")].append(pin)
    rows = []
    for (net, edge), pins in sorted(taps.items()):
        pins.sort(key=lambda pin: pin["x"])
        rows.append([net, edge, ", ".join(number(pin["x"]) for pin in pins), number(pins[0]["y"]),
                     f"{pins[0]['width']:g} x {pins[0]['height']:g}"])
    tap_table = table(["Net", "Edge", "Tap centres, x (um)", "y (um)", "Tap, x by y (um)"], rows,
                      "pin_table.py: supply taps")
    return bar_table, tap_table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    design = read_def(arguments.def_file)
    print(f".. pin_table.py {os.path.basename(arguments.def_file)}\n")
    print(outline_table(design))
    for text in signal_tables(design):
        print(text)
    for text in supply_tables(design):
        print(text)


main()
