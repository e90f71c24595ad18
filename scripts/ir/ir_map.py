#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import warnings
import zlib

import numpy

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}
COLOURS = numpy.array([[48, 18, 59], [40, 120, 220], [30, 200, 160], [190, 230, 50], [250, 150, 30], [200, 20, 10]],
                      dtype=float)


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


def text(image, string, left, top, size=3, ink=(0, 0, 0)):
    for character in string:
        glyph = FONT[character]
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[top + row * size:top + (row + 1) * size, left + column * size:left + (column + 1) * size] = ink
        left += 4 * size


def outline(image, box, to_pixel, ink):
    x0, y0 = to_pixel(box[0], box[3])
    x1, y1 = to_pixel(box[2], box[1])
    image[y0:y1 + 1, [x0, x1]] = ink
    image[[y0, y1], x0:x1 + 1] = ink


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--pixel-um", type=float, default=4.0)
    parser.add_argument("folder")
    parser.add_argument("output")
    arguments = parser.parse_args()

    log_path = os.path.join(arguments.folder, "ir.log")
    voltage_path = os.path.join(arguments.folder, f"{arguments.net}.voltage.csv")
    for path in (log_path, voltage_path):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    log = open(log_path).read()
    die = re.search(r"^ir: die (\S+) (\S+) (\S+) (\S+)$", log, re.M)
    supply = re.search(r"^Net\s+: VDD\s*$.*?^Supply voltage\s*: (\S+)", log, re.M | re.S)
    if not die or not supply:
        fail(f"{log_path} gives no die outline or supply voltage")
    die = [float(value) for value in die.groups()]
    supply = float(supply.group(1))
    macros = [[float(value) for value in box] for box in re.findall(r"^ir: macro (\S+) (\S+) (\S+) (\S+)$", log, re.M)]
    keepouts = [[float(value) for value in box]
                for box in re.findall(r"^ir: keepout (\S+) (\S+) (\S+) (\S+)$", log, re.M)]
    taps = [(float(x), float(y))
            for x, y in re.findall(rf"^ir: {re.escape(arguments.net)} feed \S+ (\S+) (\S+)$", log, re.M)]
    if not taps:
        fail(f"{log_path} lists no feed point of {arguments.net}")

    x, y, drop = [], [], []
    with open(voltage_path) as channel:
        for row in csv.DictReader(channel):
            voltage = float(row["Voltage"])
            x.append(float(row["X location"]))
            y.append(float(row["Y location"]))
            drop.append(voltage if arguments.net == "VSS" else supply - voltage)
    if not drop:
        fail(f"{voltage_path} holds no pin")
    percent = 100 * arguments.scale * numpy.array(drop) / supply

    step = arguments.pixel_um
    width = int((die[2] - die[0]) / step) + 1
    height = int((die[3] - die[1]) / step) + 1

    def to_pixel(px, py):
        return (min(width - 1, max(0, int((px - die[0]) / step))),
                min(height - 1, max(0, int((die[3] - py) / step))))

    columns = numpy.clip(((numpy.array(x) - die[0]) / step).astype(int), 0, width - 1)
    rows = numpy.clip(((die[3] - numpy.array(y)) / step).astype(int), 0, height - 1)
    worst = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(percent)
    worst[rows[order], columns[order]] = percent[order]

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

    top = float(numpy.nanmax(percent))
    image = numpy.full((height, width, 3), 225.0)
    known = ~numpy.isnan(filled)
    image[known] = colour(filled[known] / top)
    for box in macros:
        outline(image, box, to_pixel, (255, 255, 255))
    for box in keepouts:
        outline(image, box, to_pixel, (0, 0, 0))
    for tap_x, tap_y in taps:
        column, row = to_pixel(tap_x, tap_y)
        image[max(0, row - 5):row + 6, max(0, column - 5):column + 6] = (0, 0, 0)
        image[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = (255, 255, 255)

    bar_width = 120
    canvas = numpy.full((height, width + bar_width, 3), 255.0)
    canvas[:, :width] = image
    bar_top, bar_bottom = 40, height - 40
    fractions = numpy.linspace(1, 0, bar_bottom - bar_top)
    canvas[bar_top:bar_bottom, width + 20:width + 50] = colour(fractions)[:, None, :]
    text(canvas, f"{top:.3f}%", width + 20, bar_top - 25)
    text(canvas, "0%", width + 20, bar_bottom + 10)
    write_png(arguments.output, canvas)
    print(f"ir_map: {arguments.output}, {arguments.net} up to {top:.3f}% of {supply:g} V at "
          f"{arguments.scale:g} times the power")


main()
