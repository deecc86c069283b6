#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            # a ground rail rises where a supply rail sags
            drop = volts if ground else supply - volts
            points.append((x, y, drop))
    if not points:
        raise ValueError(f"{path}: no pins")
    return points


def colour(fraction):
    # blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="map of the static drop on one rail")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off drop analysis")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground rail")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit, the top of the colour scale")
    parser.add_argument("--bins", type=int, default=100, help="bins along the longer side")
    parser.add_argument("--zoom", type=int, default=4, help="pixels per bin")
    args = parser.parse_args()

    try:
        points = read_drops(args.voltages, args.supply, args.ground)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_map: {error}")
        return 1

    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    span = max(x_high - x_low, y_high - y_low) or 1.0
    scale = (args.bins - 1) / span
    width = int((x_high - x_low) * scale) + 1
    height = int((y_high - y_low) * scale) + 1

    worst = [[-1.0] * width for _ in range(height)]
    for x, y, drop in points:
        column = int((x - x_low) * scale)
        row = height - 1 - int((y - y_low) * scale)
        if drop > worst[row][column]:
            worst[row][column] = drop

    limit = args.supply * args.limit_pct / 100.0
    pixels = []
    for row in worst:
        line = []
        for drop in row:
            line.extend(((0, 0, 0) if drop < 0 else colour(drop / limit)) * args.zoom)
        pixels.extend([line] * args.zoom)
    write_png(args.image, width * args.zoom, height * args.zoom, pixels)

    peak = max(p[2] for p in points)
    print(f"ir_map: {args.voltages}: worst {peak * 1000:.2f} mV, {100 * peak / args.supply:.3f}% of {args.supply} V; "
          f"scale 0 to {args.limit_pct}%; {width} x {height} bins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
