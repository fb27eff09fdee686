#!/usr/bin/env python3
"""Exhaustive check of the FFT bank map and butterfly pairing."""

import argparse
import sys

FFT_SIZE = 256
PASSES = 8
SLOTS = 4


def parity(value):
    return bin(value).count("1") & 1


def bank_design(point):
    return (parity(point >> 1) << 1) | (point & 1)


def bank_plain_parity(point):
    # the common map of all bits and even bits, which fails at odd window starts
    even_bits = point & 0x55
    return (parity(point) << 1) | parity(even_bits)


def bank_address(point, slot):
    return (slot << 6) | (point >> 2)


def pass_one_schedule(start):
    """Cycles of pass 1 as (top, partner) pairs, for a window starting at ring position start."""
    cycles = []
    first_word = start >> 1
    for word_offset in range(32):
        word = (first_word + word_offset) % 32
        low = (2 * word - start) % 64
        high = (2 * word + 1 - start) % 64
        cycles.append((low, high))
    for cycle in range(32):
        cycles.append((64 + 2 * cycle, 64 + 2 * cycle + 1))
    return cycles


def later_pass_schedule(stage):
    """Cycles of pass stage + 1 (stage 1..7) as (top, partner) pairs."""
    span = 128 >> stage
    pair_bit = 2 if stage == 7 else 1
    cycles = []
    for top in range(FFT_SIZE):
        if top & span or top & pair_bit:
            continue
        cycles.append((top, top | pair_bit))
    return cycles


def butterfly_points(stage, pair):
    span = 128 >> stage
    return [pair[0], pair[1], pair[0] + span, pair[1] + span]


def check(bank, report):
    failures = 0

    # one word per point and slot
    words = {}
    for slot in range(SLOTS):
        for point in range(FFT_SIZE):
            key = (bank(point), bank_address(point, slot))
            if key in words:
                report("points %d and %d share bank %d address %d"
                       % (words[key][1], point, key[0], key[1]))
                failures += 1
            words[key] = (slot, point)

    # every butterfly once per pass, four banks per cycle
    cases = 0
    for start in range(64):
        schedules = [pass_one_schedule(start)]
        schedules += [later_pass_schedule(stage) for stage in range(1, PASSES)]
        for stage, schedule in enumerate(schedules):
            span = 128 >> stage
            tops = sorted(top for pair in schedule for top in pair)
            expected = [top for top in range(FFT_SIZE) if not top & span]
            if tops != expected:
                report("pass %d at start %d does not cover every butterfly once"
                       % (stage + 1, start))
                failures += 1
            for cycle, pair in enumerate(schedule):
                points = butterfly_points(stage, pair)
                banks = [bank(point) for point in points]
                cases += 1
                if len(set(banks)) != 4:
                    access = "written" if stage == 0 else "read and written"
                    report("pass %d start %d cycle %d: points %s %s in banks %s"
                           % (stage + 1, start, cycle, points, access, banks))
                    failures += 1
    return failures, cases


def check_pipeline(latency, drain, report):
    """Simulate one frame with reads at cycle t and writes at t + latency.

    Returns the number of hazards: a read of a point before its write in the
    previous pass, or a read and a write of one bank word in a cycle.
    """
    hazards = 0
    written_at = {}
    reads = {}
    writes = {}
    cycle = 0
    for stage in range(PASSES):
        schedule = pass_one_schedule(0) if stage == 0 else later_pass_schedule(stage)
        last_write = -1
        for pair in schedule:
            points = butterfly_points(stage, pair)
            if stage > 0:
                for point in points:
                    if written_at.get(point, -1) >= cycle:
                        hazards += 1
                    reads.setdefault(cycle, set()).add((bank_design(point), point >> 2))
            for point in points:
                written_at[point] = cycle + latency
                writes.setdefault(cycle + latency, set()).add((bank_design(point), point >> 2))
            last_write = cycle + latency
            cycle += 1
        if drain:
            cycle = last_write + 1
    for when, words in reads.items():
        if words & writes.get(when, set()):
            hazards += 1
    if hazards:
        report("pipeline latency %d %s drain: %d hazards"
               % (latency, "with" if drain else "without", hazards))
    return hazards


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant-parity-map", action="store_true",
                        help="check the plain parity map instead, which must fail")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    shown = []

    def report(message):
        if arguments.verbose or len(shown) < 10:
            print("CONFLICT " + message)
        shown.append(message)

    bank = bank_plain_parity if arguments.plant_parity_map else bank_design
    name = "plain parity map" if arguments.plant_parity_map else "design map"
    failures, cases = check(bank, report)

    # drain rule: a pass reads only after the previous pass's last write
    hazards = 0
    for latency in range(1, 16):
        hazards += check_pipeline(latency, True, report)
    first_undrained = next((latency for latency in range(1, 65)
                            if check_pipeline(latency, False, lambda message: None)), None)

    print("bank map: %s" % name)
    print("butterfly cycles checked: %d (64 window starts x 8 passes x 64 cycles)" % cases)
    print("bank conflicts: %d" % failures)
    print("drain rule: pass s+1 reads only after pass s's last write;"
          " hazards with it (latency 1..15): %d" % hazards)
    print("without the drain, ascending order first fails at latency: %s" % first_undrained)

    if failures or hazards:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
