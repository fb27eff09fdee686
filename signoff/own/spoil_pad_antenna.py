#!/usr/bin/env python3
# Copy of a DEF in which the net at one output pad's c2p pin runs far into the core, for the pad antenna check's bad-input run
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--leg-um", type=float, default=2000.0, help="length of each of the two added legs")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        lines = stream.readlines()

    units = die = None
    pads = []
    for line in lines:
        tokens = line.split()
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(tokens[3])
        elif tokens[:1] == ["DIEAREA"]:
            die = [int(tokens[i]) for i in (2, 3, 6, 7)]
        elif tokens[:1] == ["-"] and len(tokens) > 2 and tokens[2].startswith("sg13g2_IOPadOut"):
            pads.append(tokens[1])
        elif tokens[:1] == ["NETS"]:
            break
    if units is None or die is None or not pads:
        print("spoil: no units, die or output pad in the DEF")
        return 1
    pad = sorted(pads)[0]

    # the net statement that holds ( pad c2p ), and its first routed point
    pin = re.compile(r"\(\s*" + re.escape(pad) + r"\s+c2p\s*\)")
    start = next((i for i, line in enumerate(lines) if line.lstrip().startswith("- ") and pin.search(line)), None)
    if start is None:
        print(f"spoil: no net at {pad}/c2p")
        return 1
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    point = None
    for line in lines[start:end + 1]:
        match = re.search(r"ROUTED \w+ \( (\d+) (\d+)", line)
        if match:
            point = int(match.group(1)), int(match.group(2))
            break
    if point is None:
        print(f"spoil: the net at {pad}/c2p is not routed")
        return 1

    # one leg along x and one along y, both towards the middle of the die
    x, y = point
    leg = int(args.leg_um * units)
    x_end = x + leg if x < (die[0] + die[2]) // 2 else x - leg
    y_end = y + leg if y < (die[1] + die[3]) // 2 else y - leg
    net = lines[start].split()[1]
    added = (f"      NEW Metal3 ( {x} {y} ) ( {x_end} * )\n"
             f"      NEW Metal4 ( {x} {y} ) ( * {y_end} )\n"
             f"      NEW Metal3 ( {x} {y} ) Via3_XY ;\n")
    lines[end] = lines[end].rstrip().rstrip(";").rstrip() + "\n" + added
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"spoil: net {net} at {pad}/c2p made {2 * args.leg_um:g} um longer on Metal3 and Metal4 from ({x / units:g}, {y / units:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
