#!/usr/bin/env python3
# Functional pattern with test_mode low: one input frame at the west pads and its result frame at the east pads
import argparse
import sys

# every input but the two clocks, in the tester view's order
INPUTS = ["rst_n", "link_rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "scan_en", "test_mode",
          "in_valid"] + [f"in_data[{bit}]" for bit in range(16)]
OUTPUTS = ["out_valid", "spi_miso"] + [f"out_data[{bit}]" for bit in range(16)]

RESET_CYCLES = 4
# the memory clear takes 258 core cycles after the reset synchronizer
CLEAR_CYCLES = 300
SPI_HALF_CYCLES = 2
# write of CTRL (0x01): intake_en
SPI_WORD = [0x00, 0x01, 0x00, 0x01]
FRAME = [0x0005, 0x1234, 0x4321]   # channel 0, epoch 0, tag 101; I; Q
WAIT_CYCLES = 1000


def stimulus():
    idle = {name: "0" for name in INPUTS}
    idle["spi_cs_n"] = "1"
    cycles = []

    def add(count, **changes):
        for _ in range(count):
            values = dict(cycles[-1] if cycles else idle)
            values.update(changes)
            cycles.append(values)

    add(RESET_CYCLES, rst_n="0", link_rst_n="0")
    add(CLEAR_CYCLES, rst_n="1", link_rst_n="1")

    # SPI write in mode 0, MSB first, spi_mosi set while spi_sclk is low
    add(2, spi_cs_n="0")
    for byte in SPI_WORD:
        for bit in range(7, -1, -1):
            value = str(byte >> bit & 1)
            add(SPI_HALF_CYCLES, spi_sclk="0", spi_mosi=value)
            add(SPI_HALF_CYCLES, spi_sclk="1")
    add(2, spi_sclk="0", spi_mosi="0")
    add(20, spi_cs_n="1")

    # input frame, one beat per link cycle
    for word in FRAME:
        add(1, in_valid="1", **{f"in_data[{bit}]": str(word >> bit & 1) for bit in range(16)})
    add(WAIT_CYCLES, in_valid="0", **{f"in_data[{bit}]": "0" for bit in range(16)})
    return ["".join(values[name] for name in INPUTS) for values in cycles]


def read_record(path, count):
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] != "strobe" or len(fields[1]) != len(OUTPUTS) \
               or set(fields[1]) - set("01X"):
                raise SystemExit(f"functional pattern: FAIL (unparsed line {number} of {path})")
            rows.append(fields[1])
    if len(rows) != count:
        raise SystemExit(f"functional pattern: FAIL ({len(rows)} strobes recorded for {count} cycles)")
    return rows


def result_frames(rows):
    """Result frames in the recorded outputs: runs of out_valid, each with its out_data words"""
    frames, current = [], []
    for row in rows:
        if row[0] == "1":
            if "X" in row[2:]:
                raise SystemExit("functional pattern: FAIL (unknown out_data in a result frame)")
            current.append(sum(int(row[2 + bit]) << bit for bit in range(16)))
        elif row[0] == "0":
            if current:
                frames.append(current)
            current = []
        else:
            raise SystemExit("functional pattern: FAIL (unknown out_valid after reset)")
    if current:
        frames.append(current)
    return frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["stimulus", "check"])
    parser.add_argument("--out")
    parser.add_argument("--record")
    options = parser.parse_args()
    cycles = stimulus()
    if options.command == "stimulus":
        with open(options.out, "w") as out:
            out.write(f"# functional pattern, {len(cycles)} cycles: {' '.join(INPUTS)}\n")
            out.write("".join(line + "\n" for line in cycles))
        print(f"functional pattern: {len(cycles)} cycles written to {options.out}")
        return 0
    rows = read_record(options.record, len(cycles))
    frames = result_frames(rows[RESET_CYCLES + 2:])
    if len(frames) != 1 or len(frames[0]) != 4 or frames[0][0] & 0x7 != 0b011 or frames[0][0] >> 8 != FRAME[0] >> 8:
        print(f"functional pattern: FAIL (expected one result frame of channel {FRAME[0] >> 8}, "
              f"got {[[f'{word:04x}' for word in frame] for frame in frames]})")
        return 1
    first = next(index for index, row in enumerate(rows) if row[0] == "1")
    print(f"functional pattern: PASS (result frame {' '.join(f'{word:04x}' for word in frames[0])} "
          f"at cycle {first} of {len(cycles)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
