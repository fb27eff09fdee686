#!/usr/bin/env python3
# Verdict of the pattern simulation at one corner from the testbench's segment logs
import argparse
import re
import sys

PASS_LINE = re.compile(r"^Scan patterns: PASS \(loads (\d+) to (\d+), (\d+) captures and resets, (\d+) bits compared, (\d+) cycles\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--name", required=True)
    options = parser.parse_args()

    with open(options.stil) as stil:
        text = stil.read()
    captures = text.count('Call "capture"') + text.count('Call "reset"')
    loads = text.count('Call "load_unload"')

    segments = []
    for path in options.logs:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            print(f"Pattern simulation {options.name}: FAIL (no log {path})")
            return 1
        found = [PASS_LINE.match(line) for line in lines if line.startswith("Scan patterns: ")]
        if len(found) != 1 or found[0] is None:
            print(f"Pattern simulation {options.name}: FAIL ({path} has no PASS line)")
            return 1
        segments.append(tuple(int(value) for value in found[0].groups()))

    segments.sort()
    expected_first = 0
    for first, last, *_ in segments:
        if first != expected_first:
            print(f"Pattern simulation {options.name}: FAIL (loads {expected_first} to {first - 1} not simulated)")
            return 1
        expected_first = last + 1
    # the last load only unloads
    if expected_first != loads - 1:
        print(f"Pattern simulation {options.name}: FAIL (loads simulated up to {expected_first - 1} of {loads - 1})")
        return 1
    applied = sum(segment[2] for segment in segments)
    if applied != captures:
        print(f"Pattern simulation {options.name}: FAIL ({applied} of {captures} captures simulated)")
        return 1
    compared = sum(segment[3] for segment in segments)
    cycles = max(segment[4] for segment in segments)
    print(f"Pattern simulation {options.name}: PASS (chain test and {captures} patterns in {len(segments)} runs, "
          f"{compared} bits compared, {cycles} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
