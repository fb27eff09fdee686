#!/usr/bin/env python3
# First patterns of the pattern file as fixed-width vectors for the netlist capture testbench
import argparse
import sys

INPUTS = [f"in_data[{bit}]" for bit in range(15, -1, -1)] + ["in_valid", "spi_cs_n", "spi_mosi", "link_rst_n"]
OUTPUTS = [f"out_data[{bit}]" for bit in range(15, -1, -1)] + ["out_valid", "spi_miso"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains, inputs, outputs, patterns = [], [], [], []
    with open(options.patterns) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chains.append((int(fields[1]), fields[2], fields[3], int(fields[4])))
            elif fields[0] == "inputs":
                inputs = fields[1:]
            elif fields[0] == "outputs":
                outputs = fields[1:]
            elif fields[0] == "pattern":
                if len(patterns) == options.count:
                    break
                patterns.append({"L": {}, "U": {}})
            elif fields[0] in ("L", "U"):
                patterns[-1][fields[0]][int(fields[1])] = fields[2]
            elif fields[0] in ("I", "O"):
                patterns[-1][fields[0]] = fields[1]
            else:
                print(f"bench vectors: unparsed line {line[:60]}")
                return 1
    if sorted(inputs) != sorted(INPUTS) or sorted(outputs) != sorted(OUTPUTS) or len(chains) != 8:
        print("bench vectors: pins or chains differ from the testbench's")
        return 1
    lengths = {length for *_, length in chains}
    with open(options.out, "w") as out:
        out.write(f"{len(patterns)} {max(lengths)}\n")
        for index, scan_in, scan_out, length in chains:
            out.write(f"{int(scan_in[8:-1])} {int(scan_out[9:-1])}\n")
        for pattern in patterns:
            for chain in range(8):
                out.write(pattern["L"][chain] + "\n")
            captured = dict(zip(inputs, pattern["I"]))
            out.write("".join(captured[name] for name in INPUTS) + "\n")
            strobed = dict(zip(outputs, pattern["O"]))
            out.write("".join(strobed[name] for name in OUTPUTS).replace("X", "x") + "\n")
            for chain in range(8):
                out.write(pattern["U"][chain].replace("X", "x") + "\n")
    print(f"bench vectors: {len(patterns)} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
