"""The keep-out square of a layout, read from the routing blockage on TopMetal2 in its DEF."""

import re


def keepout_box(def_file):
    """Returns (x0, y0, x1, y1) of the keep-out in microns."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")]
    match = re.search(r"- LAYER TopMetal2\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)
    if not match:
        raise SystemExit(f"no keep-out blockage on TopMetal2 in {def_file}")
    return tuple(int(value) / units for value in match.groups())
