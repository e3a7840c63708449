#!/usr/bin/env python3
"""Static IR drop maps of both levels."""

import argparse
import csv
import os
import struct
import sys
import zlib

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def read_drops(path, rail, supply):
    """Drop in percent of the supply at each point of the solver's voltage file."""
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            row = {key.strip(): value for key, value in row.items() if key}
            if "Instance" in row and not row["Instance"].strip():
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply))
    if not points:
        raise ValueError(f"{path} holds no voltages")
    return points


def colour(share):
    """Blue at no drop through green and yellow to red at the highest."""
    stops = [(0, 0, 160), (0, 170, 0), (230, 220, 0), (220, 0, 0)]
    position = min(max(share, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return bytes(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, points, worst, pixels=400):
    """Worst drop in each bin, north up, scaled to the worst drop of the map."""
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    west, south = min(xs), min(ys)
    spread_x, spread_y = max(max(xs) - west, 1e-6), max(max(ys) - south, 1e-6)
    # Bins no smaller than the mean spacing of the points, so that a sparse file still gives a solid map.
    step = max(max(spread_x, spread_y) / (pixels - 1), 1.5 * (spread_x * spread_y / len(points)) ** 0.5)
    width, height = int(spread_x / step) + 1, int(spread_y / step) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, row = int((x - west) / step), height - 1 - int((y - south) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    zoom = max(1, pixels // max(width, height))
    empty = b"\xff\xff\xff"
    rows = []
    for row in grid:
        line = b"".join((empty if value is None else colour(value / worst if worst > 0 else 0.0)) * zoom for value in row)
        rows.extend([line] * zoom)
    write_png(path, width * zoom, height * zoom, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/port_tile/ir", help="folder of the tile's voltage files")
    parser.add_argument("--top", default="build/signoff/router/ir", help="folder of the top's voltage files")
    parser.add_argument("--supply", type=float, default=0.7, help="supply at the power corner, V")
    parser.add_argument("--out", default="build/checks/ir")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failed = False
    for rail in RAILS:
        total = 0.0
        for level, folder in (("port_tile", args.tile), ("router", args.top)):
            path = os.path.join(folder, f"{rail}.voltage.csv")
            print(f"ir: reading {path}", flush=True)
            try:
                points = read_drops(path, rail, args.supply)
            except (OSError, KeyError, ValueError) as error:
                print(f"FAIL: {path}: {error}")
                return 1
            scaled = [(x, y, SCALE * drop) for x, y, drop in points]
            worst = max(drop for _, _, drop in scaled)
            picture = os.path.join(args.out, f"{level}_{rail}.png")
            draw_map(picture, scaled, worst)
            print(f"ir: {level} {rail} worst {worst:.3f}% at {SCALE:g} times the workload, map {picture}")
            total += worst
        print(f"FIGURE ir_drop_{rail}_pct {total:.3f}")
        if total > LIMIT_PCT:
            print(f"FAIL: {rail} drops {total:.3f}% over both levels, over {LIMIT_PCT:g}%")
            failed = True
    if failed:
        return 1
    print("PASS: IR drop of both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
