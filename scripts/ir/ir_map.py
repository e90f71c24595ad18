#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import warnings
import zlib

import numpy

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
}
COLOURS = numpy.array([[48, 18, 59], [40, 120, 220], [30, 200, 160], [190, 230, 50], [250, 150, 30], [200, 20, 10]],
                      dtype=float)
MODE_NAMES = {"func": "write stream (func)", "shift": "shift"}
EMPTY = (225, 225, 225)
TEXT_SIZE = 2
CHARACTER_WIDTH = 6 * TEXT_SIZE


def fail(message):
    sys.exit(f"ir_map: {message}")


def colour(fraction):
    position = numpy.clip(fraction, 0, 1) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def text(image, string, left, top, ink=(0, 0, 0)):
    for character in string:
        if character not in GLYPHS:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row * TEXT_SIZE:top + (row + 1) * TEXT_SIZE,
                          left + column * TEXT_SIZE:left + (column + 1) * TEXT_SIZE] = ink
        left += CHARACTER_WIDTH


def text_width(string):
    return len(string) * CHARACTER_WIDTH - TEXT_SIZE


def outline(image, box, ink, thickness=1):
    x0, y0, x1, y1 = box
    image[y0:y1 + 1, x0:x0 + thickness] = ink
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = ink
    image[y0:y0 + thickness, x0:x1 + 1] = ink
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = ink


def nice_step(span, ticks):
    raw = span / ticks
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def label(value, step):
    decimals = max(0, -math.floor(math.log10(step))) if step < 1 else 0
    return f"{value:.{decimals}f}"


def read_run(folder, net):
    log_path = os.path.join(folder, "ir.log")
    voltage_path = os.path.join(folder, f"{net}.voltage.csv")
    for path in (log_path, voltage_path):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    log = open(log_path).read()
    die = re.search(r"^ir: die (\S+) (\S+) (\S+) (\S+)$", log, re.M)
    supply = re.search(r"^Net\s+: VDD\s*$.*?^Supply voltage\s*: (\S+)", log, re.M | re.S)
    power = re.search(rf"^Net\s+: {re.escape(net)}\s*$.*?^Total power\s*: (\S+)", log, re.M | re.S)
    if not die or not supply or not power:
        fail(f"{log_path} gives no die outline, supply voltage or power of {net}")
    die = [float(value) for value in die.groups()]
    macros = [[float(value) for value in box] for box in re.findall(r"^ir: macro (\S+) (\S+) (\S+) (\S+)$", log, re.M)]
    blockages = [[float(value) for value in box]
                 for box in re.findall(r"^ir: keepout (\S+) (\S+) (\S+) (\S+)$", log, re.M)]
    # the keep-out is the blockage in the die's northeast corner, the rest are soft placement blockages
    keepouts = [box for box in blockages if box[2] >= die[2] and box[3] >= die[3]]
    if not keepouts:
        fail(f"{log_path} lists no blockage in the northeast corner of the die")
    taps = [(float(x), float(y)) for x, y in re.findall(rf"^ir: {re.escape(net)} feed \S+ (\S+) (\S+)$", log, re.M)]
    if not taps:
        fail(f"{log_path} lists no feed point of {net}")

    supply = float(supply.group(1))
    x, y, drop = [], [], []
    with open(voltage_path) as channel:
        for row in csv.DictReader(channel):
            voltage = float(row["Voltage"])
            x.append(float(row["X location"]))
            y.append(float(row["Y location"]))
            drop.append(voltage if net == "VSS" else supply - voltage)
    if not drop:
        fail(f"{voltage_path} holds no pin")
    run = {"die": die, "supply": supply, "power": float(power.group(1)), "macros": macros, "keepouts": keepouts,
           "taps": taps, "x": numpy.array(x), "y": numpy.array(y), "drop_mv": 1e3 * numpy.array(drop)}
    return run


def write_tiles(path, run, tile, scale):
    die = run["die"]
    columns = ((run["x"] - die[0]) // tile).astype(int)
    rows = ((run["y"] - die[1]) // tile).astype(int)
    tiles = {}
    for column, row, drop in zip(columns, rows, run["drop_mv"]):
        entry = tiles.setdefault((row, column), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += drop
        entry[2] = max(entry[2], drop)
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["x_min_um", "y_min_um", "x_max_um", "y_max_um", "pins", "mean_drop_mv", "worst_drop_mv",
                         "worst_drop_scaled_mv"])
        for (row, column), (pins, total, worst) in sorted(tiles.items()):
            x0 = die[0] + column * tile
            y0 = die[1] + row * tile
            writer.writerow([f"{x0:.2f}", f"{y0:.2f}", f"{min(x0 + tile, die[2]):.2f}", f"{min(y0 + tile, die[3]):.2f}",
                             pins, f"{total / pins:.4f}", f"{worst:.4f}", f"{scale * worst:.4f}"])
    return len(tiles)


def draw_map(path, run, net, mode, scale, step):
    die = run["die"]
    scaled = scale * run["drop_mv"]
    top = float(scaled.max())
    width = int(math.ceil((die[2] - die[0]) / step))
    height = int(math.ceil((die[3] - die[1]) / step))

    columns = numpy.clip(((run["x"] - die[0]) / step).astype(int), 0, width - 1)
    rows = numpy.clip(((die[3] - run["y"]) / step).astype(int), 0, height - 1)
    worst = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(scaled)
    worst[rows[order], columns[order]] = scaled[order]

    # pins are sparse at this pixel size, so each empty pixel takes the worst of its neighbourhood
    filled = worst.copy()
    for radius in (1, 2, 3):
        padded = numpy.pad(filled, radius, constant_values=numpy.nan)
        stack = [padded[radius + dy:radius + dy + height, radius + dx:radius + dx + width]
                 for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)]
        with warnings.catch_warnings():
            warnings.simplefilter("ignore", RuntimeWarning)
            neighbourhood = numpy.nanmax(numpy.array(stack), axis=0)
        filled = numpy.where(numpy.isnan(filled), neighbourhood, filled)

    left, right, above, below = 76, 170, 84, 62
    canvas = numpy.full((above + height + below, left + width + right, 3), 255.0)
    plot = canvas[above:above + height, left:left + width]
    plot[:] = EMPTY
    known = ~numpy.isnan(filled)
    plot[known] = colour(filled[known] / top)

    def to_pixel(px, py):
        return (left + min(width - 1, max(0, int((px - die[0]) / step))),
                above + min(height - 1, max(0, int((die[3] - py) / step))))

    def box_pixels(box):
        x0, y0 = to_pixel(box[0], box[3])
        x1, y1 = to_pixel(box[2], box[1])
        return x0, y0, x1, y1

    for box in run["keepouts"]:
        x0, y0, x1, y1 = box_pixels(box)
        region = canvas[y0:y1 + 1, x0:x1 + 1]
        row_index, column_index = numpy.indices(region.shape[:2])
        region[:] = (250, 250, 250)
        region[(row_index + column_index) % 12 == 0] = (150, 150, 150)
        outline(canvas, (x0, y0, x1, y1), (0, 0, 0), 2)
        caption = "keep-out"
        caption_left = (x0 + x1 - text_width(caption)) // 2
        caption_top = (y0 + y1) // 2 - 7
        canvas[caption_top - 3:caption_top + 17, caption_left - 4:caption_left + text_width(caption) + 4] = 255
        text(canvas, caption, caption_left, caption_top)
    for box in run["macros"]:
        outline(canvas, box_pixels(box), (255, 255, 255), 2)
    for tap_x, tap_y in run["taps"]:
        column, row = to_pixel(tap_x, tap_y)
        canvas[max(0, row - 6):row + 7, max(0, column - 6):column + 7] = (0, 0, 0)
        canvas[max(0, row - 4):row + 5, max(0, column - 4):column + 5] = (255, 255, 255)
    outline(canvas, (left - 1, above - 1, left + width, above + height), (0, 0, 0))

    # axes in um
    for value in range(0, int(die[2]) + 1, 200):
        column, _ = to_pixel(value, die[1])
        length = 8 if value % 400 == 0 else 4
        canvas[above + height + 1:above + height + 1 + length, column] = 0
        if value % 400 == 0:
            text(canvas, str(value), column - text_width(str(value)) // 2, above + height + 12)
    for value in range(0, int(die[3]) + 1, 200):
        _, row = to_pixel(die[0], value)
        length = 8 if value % 400 == 0 else 4
        canvas[row, left - 1 - length:left - 1] = 0
        if value % 400 == 0:
            text(canvas, str(value), left - 12 - text_width(str(value)), row - 7)
    text(canvas, "x (um)", left + (width - text_width("x (um)")) // 2, above + height + 36)
    text(canvas, "y (um)", 4, above - 20)

    # colour scale in mV
    bar_left = left + width + 24
    fractions = numpy.linspace(1, 0, height)
    canvas[above:above + height, bar_left:bar_left + 24] = colour(fractions)[:, None, :]
    outline(canvas, (bar_left - 1, above - 1, bar_left + 24, above + height), (0, 0, 0))
    tick = nice_step(top, 6)
    value = 0.0
    while value <= top + 1e-9:
        row = above + height - 1 - int(round(value / top * (height - 1)))
        canvas[row, bar_left + 24:bar_left + 32] = 0
        text(canvas, label(value, tick), bar_left + 36, row - 7)
        value += tick
    text(canvas, "mV", bar_left, above - 20)

    title = f"{net}, {MODE_NAMES.get(mode, mode)}: static drop at {scale:g} times the power"
    worst_at = int(numpy.argmax(scaled))
    detail = (f"worst {top:.2f} mV ({100 * top / 1e3 / run['supply']:.3f}% of {run['supply']:g} V) "
              f"at {run['x'][worst_at]:.0f}, {run['y'][worst_at]:.0f} um, {1e3 * run['power']:.1f} mW")
    text(canvas, title, 4, 4)
    text(canvas, detail, 4, 24)
    write_png(path, canvas)
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--pixel-um", type=float, default=4.0)
    parser.add_argument("--tile-um", type=float, default=10.0)
    parser.add_argument("--data", help="CSV of the drop per tile")
    parser.add_argument("folder")
    parser.add_argument("output")
    arguments = parser.parse_args()

    mode = os.path.basename(os.path.normpath(arguments.folder))
    run = read_run(arguments.folder, arguments.net)
    top = draw_map(arguments.output, run, arguments.net, mode, arguments.scale, arguments.pixel_um)
    print(f"ir_map: {arguments.output}, {arguments.net} up to {top:.2f} mV at {arguments.scale:g} times the power")
    if arguments.data:
        tiles = write_tiles(arguments.data, run, arguments.tile_um, arguments.scale)
        print(f"ir_map: {arguments.data}, {tiles} tiles of {arguments.tile_um:g} um")


main()
