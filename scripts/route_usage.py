#!/usr/bin/env python3
"""Routing track usage of a routed DEF in windows, layer by layer.

Each window is named and given in microns as x0,y0,x1,y1. A layer's usage
is the length of its signal and clock wires inside the window over the
length of its tracks there, from the DEF's TRACKS lines, with even layers
horizontal. A wire against its layer's direction counts by its length too.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--window", action="append", required=True, help="NAME=x0,y0,x1,y1 in um")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()

    layers = args.layers.split(",")
    windows = []
    for spec in args.window:
        name, box = spec.split("=")
        windows.append((name, [float(v) for v in box.split(",")]))

    units = None
    tracks = {}
    used = {(name, layer): 0.0 for name, _ in windows for layer in layers}
    section = None
    current = None
    segments = 0
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    continue
            match = re.match(r"\s*TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks.setdefault(layer, []).append((axis, int(start), int(count), int(step)))
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section != "NETS":
                continue
            match = re.search(r"(?:ROUTED|NEW) (\S+)(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            previous = None
            for x, y in points:
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if layer in layers:
                        add_segment(used, windows, layer, previous, point, units)
                        segments += 1
                previous = point
    if units is None or not tracks or segments == 0:
        sys.exit("route_usage: no units, tracks or routed segments read from %s" % args.def_file)

    print("Routing track usage of %s, written by scripts/route_usage.py" % args.def_file)
    print("%-14s %-26s %s" % ("window", "box (um)", "  ".join("%6s" % layer for layer in layers)))
    for name, box in windows:
        values = []
        for layer in layers:
            capacity = track_length(tracks.get(layer, []), box, units, layer)
            if capacity <= 0:
                sys.exit("route_usage: layer %s has no tracks in window %s" % (layer, name))
            values.append("%5.1f%%" % (100.0 * used[(name, layer)] / capacity))
        print("%-14s %-26s %s" % (name, "%.0f,%.0f,%.0f,%.0f" % tuple(box), "  ".join("%6s" % v for v in values)))


def horizontal(layer):
    return int(layer[1:]) % 2 == 0


def add_segment(used, windows, layer, a, b, units):
    for name, (x0, y0, x1, y1) in windows:
        ax, ay, bx, by = a[0] / units, a[1] / units, b[0] / units, b[1] / units
        if ay == by:
            if not (y0 <= ay <= y1):
                continue
            low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
        else:
            if not (x0 <= ax <= x1):
                continue
            low, high = max(min(ay, by), y0), min(max(ay, by), y1)
        if high > low:
            used[(name, layer)] += high - low


def track_length(specs, box, units, layer):
    x0, y0, x1, y1 = box
    # Tracks that run along the preferred direction: Y tracks are horizontal lines
    axis = "Y" if horizontal(layer) else "X"
    total = 0.0
    for track_axis, start, count, step in specs:
        if track_axis != axis:
            continue
        low, high = (y0, y1) if axis == "Y" else (x0, x1)
        first = start / units
        pitch = step / units
        inside = sum(1 for i in range(count) if low <= first + i * pitch <= high)
        total += inside * ((x1 - x0) if axis == "Y" else (y1 - y0))
    return total


if __name__ == "__main__":
    main()
