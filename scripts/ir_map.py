#!/usr/bin/env python3
# Picture of the static drop on one supply

import argparse
import csv
import struct
import sys
import zlib

# Colour ramp from no drop (dark blue) to the scale's top (red)
RAMP = [(20, 30, 110), (30, 120, 200), (40, 190, 120), (240, 220, 40), (220, 40, 30)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = int(fraction)
    high = min(low + 1, len(RAMP) - 1)
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[high]))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the drop of one supply from a voltage report")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the rise above 0")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die, um")
    parser.add_argument("--scale", type=float, default=2.4, help="drop in percent at the top of the colour ramp")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read every pin's voltage
    width = int(args.die[0] / args.um_per_pixel) + 1
    height = int(args.die[1] / args.um_per_pixel) + 1
    worst = [[0.0] * width for _ in range(height)]
    seen = [[False] * width for _ in range(height)]
    worst_point = None
    count = 0
    with open(args.voltages, newline="") as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.nominal - volts
            percent = 100.0 * drop / args.nominal
            count += 1
            if worst_point is None or percent > worst_point[0]:
                worst_point = (percent, x, y, row["Instance"])
            column = min(max(int(x / args.um_per_pixel), 0), width - 1)
            line = min(max(int(y / args.um_per_pixel), 0), height - 1)
            if not seen[line][column] or percent > worst[line][column]:
                worst[line][column] = percent
                seen[line][column] = True
    if count == 0:
        sys.exit(f"ir_map: no voltages in {args.voltages}")

    # Fill each empty pixel from its nearest filled neighbour on the same line
    rows = []
    for line in reversed(range(height)):
        last = None
        values = []
        for column in range(width):
            if seen[line][column]:
                last = worst[line][column]
            values.append(last)
        following = None
        for column in reversed(range(width)):
            if values[column] is None:
                values[column] = following
            else:
                following = values[column]
        pixels = []
        for value in values:
            pixels.extend((0, 0, 0) if value is None else colour(value / args.scale))
        rows.append(pixels)
    write_png(args.out, width, height, rows)

    percent, x, y, instance = worst_point
    print(f"ir_map: {count} pins, worst drop {percent:.2f}% at ({x:.1f}, {y:.1f}) um, {instance}; "
          f"red is {args.scale}%; wrote {args.out}")


if __name__ == "__main__":
    main()
