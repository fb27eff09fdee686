#!/usr/bin/env python3
# Functional pattern with test_mode low: input frames at the west pads and their result frames at the
# east pads, with SPI writes and a read of CTRL
import argparse
import re
import sys

# every input but the two clocks, in the tester view's order
INPUTS = ["rst_n", "link_rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "scan_en", "test_mode",
          "in_valid"] + [f"in_data[{bit}]" for bit in range(16)]
OUTPUTS = ["out_valid", "spi_miso"] + [f"out_data[{bit}]" for bit in range(16)]

RESET_CYCLES = 4
# a core reset alone must stay low for 8 link cycles
CORE_RESET_CYCLES = 8
# the memory clear takes 258 core cycles after the reset synchronizer
CLEAR_CYCLES = 300
SPI_HALF_CYCLES = 2
ADDRESS_CTRL = 0x01
ADDRESS_KP = 0x02
KP_RESET = 0x0040
# a KP value with bit 2 set, which CTRL must not take
KP_BIT_2 = 0x0044
INTAKE_EN = 0x0001
LOOP_HOLD = 0x0004
FRAME = [0x0005, 0x1234, 0x4321]   # channel 0, epoch 0, tag 101; I; Q
ZERO_FRAME = [0x0005, 0x0000, 0x0000]
WAIT_CYCLES = 1000

# The plain pattern writes CTRL.intake_en and sends one frame. Where the RTL has CTRL.loop_hold,
# the pattern sets it with intake_en, reads CTRL back, sends a frame that must come back held,
# clears it and sends the frame again, which must come back updated. Two more reads test the
# bit's load enable and read-back: KP while the hold is set must read its reset value, and CTRL
# after a KP write with bit 2 set must still read intake_en alone. The pattern then sets the hold
# again and pulses the core reset, after which CTRL must read 0, and sends a frame of zero subsums.
# The memory clear after the reset has zeroed the ring, so that frame gives an all-zero window,
# which sets Z through the zero-window input of the hold's OR.
HOLD_READ_BACK = INTAKE_EN | LOOP_HOLD
# beat 0 of an all-zero window's result: Z, exponent 1 and the result tag
ZERO_WINDOW = 0x80 | 1 << 3 | 0b011
# a read: command 0x80, the address, the turnaround byte and 16 data bits
READ_EDGES = 40
FLAG_EDGE = 24


def kind_of(rtl):
    """loop-hold where the RTL declares CTRL.loop_hold, frame otherwise"""
    for path in rtl or []:
        with open(path) as source:
            if re.search(r"\bctrl_loop_hold\b", source.read()):
                return "loop-hold"
    return "frame"


def stimulus(kind="frame"):
    """Input bits per cycle, and the cycles that mark the pattern's steps"""
    idle = {name: "0" for name in INPUTS}
    idle["spi_cs_n"] = "1"
    cycles = []
    marks = {}

    def add(count, **changes):
        for _ in range(count):
            values = dict(cycles[-1] if cycles else idle)
            values.update(changes)
            cycles.append(values)

    # SPI transfer in mode 0, MSB first, spi_mosi set while spi_sclk is low; the cycle of each
    # rising edge is returned
    def spi(data):
        rises = []
        add(2, spi_cs_n="0")
        for byte in data:
            for bit in range(7, -1, -1):
                add(SPI_HALF_CYCLES, spi_sclk="0", spi_mosi=str(byte >> bit & 1))
                rises.append(len(cycles))
                add(SPI_HALF_CYCLES, spi_sclk="1")
        add(2, spi_sclk="0", spi_mosi="0")
        add(20, spi_cs_n="1")
        return rises

    def write(address, value):
        spi([0x00, address, value >> 8, value & 0xFF])

    # input frame, one beat per link cycle
    def frame(words=FRAME):
        for word in words:
            add(1, in_valid="1", **{f"in_data[{bit}]": str(word >> bit & 1) for bit in range(16)})
        add(WAIT_CYCLES, in_valid="0", **{f"in_data[{bit}]": "0" for bit in range(16)})

    add(RESET_CYCLES, rst_n="0", link_rst_n="0")
    add(CLEAR_CYCLES, rst_n="1", link_rst_n="1")
    if kind == "frame":
        write(ADDRESS_CTRL, INTAKE_EN)
        frame()
    else:
        write(ADDRESS_CTRL, HOLD_READ_BACK)
        marks["read"] = spi([0x80, ADDRESS_CTRL, 0x00, 0x00, 0x00])
        marks["read_kp"] = spi([0x80, ADDRESS_KP, 0x00, 0x00, 0x00])
        marks["held"] = len(cycles)
        frame()
        marks["release"] = len(cycles)
        write(ADDRESS_CTRL, INTAKE_EN)
        marks["updated"] = len(cycles)
        frame()
        marks["last_frame"] = len(cycles)
        write(ADDRESS_KP, KP_BIT_2)
        marks["read_after"] = spi([0x80, ADDRESS_CTRL, 0x00, 0x00, 0x00])

        # core reset with the hold set
        write(ADDRESS_CTRL, HOLD_READ_BACK)
        add(CORE_RESET_CYCLES, rst_n="0")
        add(CLEAR_CYCLES, rst_n="1")
        marks["read_reset"] = spi([0x80, ADDRESS_CTRL, 0x00, 0x00, 0x00])

        # zero subsums into the cleared ring
        write(ADDRESS_CTRL, INTAKE_EN)
        marks["zero"] = len(cycles)
        frame(ZERO_FRAME)
    return ["".join(values[name] for name in INPUTS) for values in cycles], marks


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


def result_frames(rows, offset=0):
    """Result frames in the recorded outputs: runs of out_valid, each with its first cycle and its
    out_data words"""
    frames, current = [], []
    for number, row in enumerate(rows, offset):
        if row[0] == "1":
            if "X" in row[2:]:
                raise SystemExit("functional pattern: FAIL (unknown out_data in a result frame)")
            if not current:
                start = number
            current.append(sum(int(row[2 + bit]) << bit for bit in range(16)))
        elif row[0] == "0":
            if current:
                frames.append((start, current))
            current = []
        else:
            raise SystemExit("functional pattern: FAIL (unknown out_valid after reset)")
    if current:
        frames.append((start, current))
    return frames


def is_result(words):
    return len(words) == 4 and words[0] & 0x7 == 0b011 and words[0] >> 8 == FRAME[0] >> 8


def shown(frames):
    return [[f"{word:04x}" for word in words] for _, words in frames]


def read_back(rows, rises):
    """The flag and the 16 data bits of an SPI read, each sampled in the cycle before its rising edge"""
    bits = [rows[rises[edge - 1] - 1][1] for edge in range(FLAG_EDGE, READ_EDGES + 1)]
    if "X" in bits:
        return None, None
    return int(bits[0]), int("".join(bits[1:]), 2)


def check_frame(rows, cycles):
    frames = result_frames(rows[RESET_CYCLES + 2:], RESET_CYCLES + 2)
    if len(frames) != 1 or not is_result(frames[0][1]):
        print(f"functional pattern: FAIL (expected one result frame of channel {FRAME[0] >> 8}, got {shown(frames)})")
        return 1
    print(f"functional pattern: PASS (result frame {' '.join(shown(frames)[0])} "
          f"at cycle {frames[0][0]} of {len(cycles)})")
    return 0


def check_loop_hold(rows, cycles, marks):
    """CTRL reads back intake_en and loop_hold, the frame sent while the loop is held comes back with
    Z set and the cleared state's frequency word, and the frame sent after the release comes back
    with Z clear and a new frequency word. After the core reset CTRL reads 0, and the frame of zero
    subsums comes back as an all-zero window: Z set, exponent 1, phase 0 and frequency word 0."""
    for mark, name, expected in (("read", "CTRL", HOLD_READ_BACK), ("read_kp", "KP", KP_RESET),
                                 ("read_after", "CTRL", INTAKE_EN), ("read_reset", "CTRL after the core reset", 0)):
        flag, value = read_back(rows, marks[mark])
        if flag != 0 or value != expected:
            got = "unknown bits" if value is None else f"flag {flag}, {value:04x}"
            print(f"functional pattern: FAIL ({name} read back as {got} at cycle {marks[mark][0]}, "
                  f"expected flag 0, {expected:04x})")
            return 1
    frames = result_frames(rows[RESET_CYCLES + 2:], RESET_CYCLES + 2)
    held = [frame for frame in frames if marks["held"] <= frame[0] < marks["release"]]
    updated = [frame for frame in frames if marks["updated"] <= frame[0] < marks["last_frame"]]
    zero = [frame for frame in frames if marks["zero"] <= frame[0]]
    if len(frames) != 3 or len(held) != 1 or len(updated) != 1 or len(zero) != 1 \
       or not all(is_result(words) for _, words in frames):
        print(f"functional pattern: FAIL (expected a result frame of channel {FRAME[0] >> 8} after each input frame, "
              f"got {shown(frames)} at cycles {[start for start, _ in frames]})")
        return 1
    held_words, updated_words = held[0][1], updated[0][1]
    if not held_words[0] & 0x80 or held_words[1:3] != [0, 0]:
        print(f"functional pattern: FAIL (the frame sent with loop_hold set came back as {' '.join(shown(held)[0])}, "
              f"expected Z set and frequency word 00000000)")
        return 1
    if updated_words[0] & 0x80 or updated_words[1:3] == held_words[1:3]:
        print(f"functional pattern: FAIL (the frame sent after the release came back as "
              f"{' '.join(shown(updated)[0])}, expected Z clear and a new frequency word)")
        return 1
    zero_words = zero[0][1]
    if zero_words != [FRAME[0] & 0xFF00 | ZERO_WINDOW, 0, 0, 0]:
        print(f"functional pattern: FAIL (the frame of zero subsums after the core reset came back as "
              f"{' '.join(shown(zero)[0])}, expected Z set, exponent 1, frequency word 00000000 and phase 0)")
        return 1
    print(f"functional pattern: PASS (CTRL read back as {HOLD_READ_BACK:04x}, KP as {KP_RESET:04x} and CTRL "
          f"after the KP write as {INTAKE_EN:04x}; held frame {' '.join(shown(held)[0])} "
          f"at cycle {held[0][0]}, updated frame {' '.join(shown(updated)[0])} at cycle {updated[0][0]}, "
          f"CTRL after the core reset 0000, zero window {' '.join(shown(zero)[0])} at cycle {zero[0][0]} "
          f"of {len(cycles)})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["stimulus", "check"])
    parser.add_argument("--out")
    parser.add_argument("--record")
    parser.add_argument("--rtl", nargs="*", help="the RTL files, which decide the kind of pattern")
    options = parser.parse_args()
    kind = kind_of(options.rtl)
    cycles, marks = stimulus(kind)
    if options.command == "stimulus":
        with open(options.out, "w") as out:
            out.write(f"# functional pattern, {len(cycles)} cycles: {' '.join(INPUTS)}\n")
            out.write("".join(line + "\n" for line in cycles))
        print(f"functional pattern: {len(cycles)} cycles written to {options.out}" +
              (" (loop hold)" if kind == "loop-hold" else ""))
        return 0
    rows = read_record(options.record, len(cycles))
    if kind == "frame":
        return check_frame(rows, cycles)
    return check_loop_hold(rows, cycles, marks)


if __name__ == "__main__":
    sys.exit(main())
