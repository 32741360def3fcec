#!/usr/bin/env python3
"""Draws the static drop of one supply net from sign-off's per-pin voltages as a PNG map."""

import argparse
import csv
import pathlib
import struct
import sys
import zlib


def colour(fraction):
    # dark blue for no drop, through green and yellow, to red at the scale's top
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=pathlib.Path, help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: the drop is the rise above 0 V")
    parser.add_argument("--pixels", type=int, default=400, help="pixels along the longer side")
    parser.add_argument("--scale-pct", type=float, default=0.0, help="drop at the top of the colour scale; default the worst")
    arguments = parser.parse_args()

    points = []
    with arguments.voltages.open() as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if arguments.ground else arguments.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"FAIL no pin voltages in {arguments.voltages}")

    left = min(p[0] for p in points)
    right = max(p[0] for p in points)
    bottom = min(p[1] for p in points)
    top = max(p[1] for p in points)
    step = max(right - left, top - bottom) / arguments.pixels
    width = int((right - left) / step) + 1
    height = int((top - bottom) / step) + 1

    # the worst drop of each pixel, then a fill of empty pixels from their row
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = int((x - left) / step)
        line = height - 1 - int((y - bottom) / step)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop
    worst = max(points, key=lambda p: p[2])
    scale = arguments.scale_pct / 100 * arguments.supply or worst[2] or 1.0
    rows = []
    for line in grid:
        row = []
        last = None
        for value in line:
            last = value if value is not None else last
            row.extend(colour((last or 0.0) / scale) if last is not None else (0, 0, 0))
        rows.append(row)
    write_png(arguments.png, width, height, rows)
    print(f"{arguments.voltages}: {len(points)} pins, worst drop {worst[2] * 1000:.3f} mV "
          f"({worst[2] / arguments.supply * 100:.4f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um; "
          f"scale top {scale * 1000:.3f} mV; map {arguments.png} ({width} x {height})")


if __name__ == "__main__":
    main()
