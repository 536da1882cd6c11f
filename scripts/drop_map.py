#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py    Static drop map of grw from the drop check's voltage files
# ----------------------------------------------------------------------------
"""Draws the worst static drop in each bin of the die as a PNG.

Reads the instance voltage files that scripts/check_ir.tcl writes through
OpenROAD's analyze_power_grid (header "Instance,Terminal,Layer,X location,
Y location,Voltage"), one file per rail, and colours each bin by the worst
drop of any supply pin in it, as a share of the supply: dark blue for none,
through green and yellow, to red at the limit and above. Bins with no pin
stay white. Any line that does not parse stops the script with an error.

    drop_map.py --supply 0.7 --limit 3 --bin 2 --scale 3 --out map.png \\
                peak_VDD.voltage.csv peak_VDD_SW.voltage.csv
"""

import argparse
import struct
import sys
import zlib

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_voltages(path):
    """Returns (x_um, y_um, volts) of each supply pin in a voltage file."""
    points = []
    with open(path) as stream:
        header = stream.readline().strip()
        if header != HEADER:
            raise ValueError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(stream, start=2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not points:
        raise ValueError(f"{path}: no instance voltages")
    return points


def colour(share):
    """Blue to green to yellow to red as share goes from 0 to 1."""
    stops = [(0.0, (20, 40, 140)), (0.33, (30, 160, 70)),
             (0.66, (240, 220, 40)), (1.0, (200, 20, 20))]
    share = min(max(share, 0.0), 1.0)
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    """Writes 8-bit RGB rows (lists of (r, g, b)) as a PNG."""
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="voltage files, one per rail")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in %% (red)")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    points = []
    for path in args.files:
        points.extend(read_voltages(path))
    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    columns = int(x_max / args.bin) + 1
    bins_y = int(y_max / args.bin) + 1
    worst = [[None] * columns for _ in range(bins_y)]
    peak = 0.0
    for x, y, volts in points:
        share = 100.0 * (args.supply - volts) / args.supply
        peak = max(peak, share)
        i, j = int(y / args.bin), int(x / args.bin)
        if worst[i][j] is None or share > worst[i][j]:
            worst[i][j] = share

    rows = []
    for i in reversed(range(bins_y)):  # north at the top
        row = []
        for j in range(columns):
            share = worst[i][j]
            pixel = (255, 255, 255) if share is None else colour(share / args.limit)
            row.extend([pixel] * args.scale)
        rows.extend([row] * args.scale)
    write_png(args.out, columns * args.scale, bins_y * args.scale, rows)
    print(f"drop map: {len(points)} pins, worst {peak:.2f}% of {args.supply} V, "
          f"red at {args.limit}%, {args.bin} um bins, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"drop_map: {error}")
