#!/usr/bin/env python3
# Map of the global route's congestion markers over the macros and blockages of the routed DEF, as a PNG
import argparse
import re
import sys

sys.path.insert(0, "signoff/own")
from ir_map import write_png  # noqa: E402

MACRO_SIZES = {}


def read_lef_sizes(paths):
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                MACRO_SIZES[master] = (float(words[1]), float(words[3]))


def read_def(path):
    """Die box, macro boxes and placement blockage boxes, in microns"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (RM_\S+).*?\( (-?\d+) (-?\d+) \) (\w+)", components):
        width, height = MACRO_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for entry in section.split(";"):
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append(tuple(int(value) / units for value in box))
    return die, macros, blockages


def read_markers(path):
    """Each marker's box and its usage over capacity"""
    markers = []
    usage = None
    for line in open(path):
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            usage = int(found.group(2)) / max(int(found.group(1)), 1)
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if usage is None:
                raise ValueError(f"marker without usage in {path}")
            markers.append(tuple(float(value) for value in found.groups()) + (usage,))
            usage = None
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixel-um", type=float, default=2.5)
    options = parser.parse_args()

    try:
        read_lef_sizes(options.lef)
        die, macros, blockages = read_def(options.def_file)
        markers = read_markers(options.congestion_report)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"Congestion map: FAIL ({error})")
        return 1

    scale = options.pixel_um
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def paint(box, rgb, outline=False):
        left, bottom, right, top = (int((value - origin) / scale) for value, origin in zip(box, die[:2] * 2))
        for row in range(max(bottom, 0), min(top, height - 1) + 1):
            for column in range(max(left, 0), min(right, width - 1) + 1):
                edge = row in (bottom, top) or column in (left, right)
                if edge or not outline:
                    pixels[height - 1 - row][column] = rgb

    # blockages dark, macros green outlines, markers from orange (just over) to red (one and a half)
    for box in blockages:
        paint(box, (70, 40, 70))
    for box in macros:
        paint(box, (150, 220, 90), outline=True)
    for *box, usage in markers:
        share = min(max((usage - 1.0) / 0.5, 0.0), 1.0)
        paint(box, (255, int(170 * (1 - share)), 0))
    write_png(options.png, width, height, pixels)
    print(f"Congestion map: {options.png}, {width} x {height} pixels of {scale:g} um, {len(markers)} markers, "
          f"{len(macros)} macros, {len(blockages)} placement blockages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
