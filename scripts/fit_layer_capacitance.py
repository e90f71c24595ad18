#!/usr/bin/env python3
"""Fit each routing layer's wire capacitance per micron to an extraction.

Reads the routed DEF and the extracted wire capacitance of each signal net
written by layer_capacitance.tcl, and solves extracted capacitance against
routed length per layer by least squares over nets longer than --min-length.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)"
                     r"(?:\s*\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\))?")


def routed_lengths(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    start, end = def_text.find("\nNETS "), def_text.find("\nEND NETS")
    if not units or start < 0 or end < 0:
        sys.exit("fit_layer_capacitance: the DEF has no UNITS or NETS section")
    scale = float(units.group(1))
    lengths = {}
    for entry in def_text[start:end].split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = dict.fromkeys(LAYERS, 0.0)
        for segment in SEGMENT.finditer(entry):
            layer, x1, y1, x2, y2 = segment.groups()
            if layer not in layers or x2 is None:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            layers[layer] += (abs(x2 - x1) + abs(y2 - y1)) / scale
        lengths[name.group(1).replace("\\", "")] = layers
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of layer_capacitance.tcl")
    parser.add_argument("--min-length", type=float, default=50.0, help="shortest net fitted, in um")
    args = parser.parse_args()

    with open(f"{args.folder}/routed.def") as handle:
        lengths = routed_lengths(handle.read())
    rows, values = [], []
    with open(f"{args.folder}/capacitance.txt") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"fit_layer_capacitance: capacitance.txt line {number} is not 'net value'")
            layers = lengths.get(fields[0].replace("\\", ""))
            if layers is None:
                sys.exit(f"fit_layer_capacitance: net {fields[0]} is not in the DEF")
            if sum(layers.values()) > args.min_length:
                rows.append([layers[layer] for layer in LAYERS])
                values.append(float(fields[1]))
    if len(rows) < 100:
        sys.exit(f"fit_layer_capacitance: only {len(rows)} nets longer than {args.min_length} um")
    matrix = numpy.array(rows)
    fitted = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)[0]
    print(f"{len(rows)} nets longer than {args.min_length} um")
    for layer, value, length in zip(LAYERS, fitted, matrix.sum(axis=0)):
        if value <= 0:
            sys.exit(f"fit_layer_capacitance: {layer} fits to {value:.4g} pF/um")
        print(f"{layer} {value:.4g} pF/um over {length:.0f} um")


if __name__ == "__main__":
    main()
