#!/usr/bin/env python3
# Drop map of one rail from the sign-off run's voltage file, as a PNG
import argparse
import struct
import sys
import zlib

from ir_report import read_rail


def colour(fraction):
    """Blue through green and yellow to red as the drop rises from none to the scale's top"""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--top-pct", type=float, default=2.0, help="drop at the red end of the scale")
    parser.add_argument("--pixel-um", type=float, default=10.0)
    options = parser.parse_args()

    try:
        nodes = read_rail(options.voltage_csv)
    except (OSError, ValueError) as error:
        print(f"IR map: FAIL ({error})")
        return 1
    ground = sum(node[2] for node in nodes) / len(nodes) < options.supply / 2
    nominal = 0.0 if ground else options.supply

    # worst drop in each pixel, at the scaled power, as a share of the scale's top
    width = int(options.die[0] / options.pixel_um) + 1
    height = int(options.die[1] / options.pixel_um) + 1
    worst = {}
    for x, y, volts, _ in nodes:
        key = (int(x / options.pixel_um), int(y / options.pixel_um))
        pct = 100.0 * options.scale * abs(volts - nominal) / options.supply
        worst[key] = max(worst.get(key, 0.0), pct)

    background = (235, 235, 235)
    pixels = []
    for row in range(height - 1, -1, -1):
        pixels.append([colour(worst[(column, row)] / options.top_pct) if (column, row) in worst else background
                       for column in range(width)])
    write_png(options.png, width, height, pixels)
    print(f"IR map: {options.png}, {width} x {height} pixels of {options.pixel_um:g} um, "
          f"red at {options.top_pct:g}% drop, worst {max(worst.values()):.3f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
