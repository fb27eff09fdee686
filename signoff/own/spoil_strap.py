#!/usr/bin/env python3
# Copy of a final DEF with the supply strap that carries the highest current narrowed, for the grid current check
import argparse
import csv
import re
import sys
from pathlib import Path

WIRE = re.compile(r"^(\s*(?:NEW|\+ ROUTED) (\S+) )(\d+)( \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("ir_folder")
    parser.add_argument("def_out")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--width-um", type=float, default=6.0, help="the straps' width; ring and pad feeds differ")
    parser.add_argument("--factor", type=int, default=10)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    lines = Path(options.def_in).read_text().splitlines(keepends=True)
    dbu = next(float(line.split()[3]) for line in lines if line.startswith("UNITS"))

    # straps of the given width
    candidates = []
    net = None
    for number, line in enumerate(lines):
        if line.startswith("    - "):
            net = line.split()[1]
        match = WIRE.match(line)
        if net in options.nets and match and match.group(2) == options.layer and \
                int(match.group(3)) == round(options.width_um * dbu):
            width = int(match.group(3))
            x0, y0, x1, y1 = (int(match.group(index)) / dbu for index in range(5, 9))
            half = width / dbu / 2
            box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                   max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
            candidates.append((net, number, width, box))

    # the strongest segment that lies wholly on one of them
    best = None
    for net in options.nets:
        segments = []
        with open(Path(options.ir_folder) / f"{net}.current.csv", newline="") as stream:
            for row in csv.DictReader(stream):
                if row["Node0 Layer"] == options.layer and row["Node1 Layer"] == options.layer:
                    segments.append((float(row["Current"]), [float(row[f"Node{node} {axis} location"])
                                                             for node in (0, 1) for axis in "XY"]))
        for current, (x0, y0, x1, y1) in sorted(segments, reverse=True):
            strap = next((candidate for candidate in candidates if candidate[0] == net and all(
                candidate[3][0] <= x <= candidate[3][2] and candidate[3][1] <= y <= candidate[3][3]
                for x, y in ((x0, y0), (x1, y1)))), None)
            if strap is not None:
                if best is None or current > best[0]:
                    best = (current, strap, (x0 + x1) / 2, (y0 + y1) / 2)
                break
    if best is None:
        print(f"no {options.layer} strap of {', '.join(options.nets)} carries a segment of the current files")
        return 1

    current, (net, number, width, box), x, y = best
    narrow = width // options.factor
    match = WIRE.match(lines[number])
    lines[number] = f"{match.group(1)}{narrow}{match.group(4)}\n"
    Path(options.def_out).write_text("".join(lines))
    print(f"{net} {options.layer} strap ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um narrowed "
          f"from {width / dbu:g} to {narrow / dbu:g} um; it carries {1e3 * current:.3f} mA at ({x:.2f}, {y:.2f}) um "
          f"in the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
