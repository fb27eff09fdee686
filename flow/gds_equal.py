#!/usr/bin/env python3
# Two GDS files compared record by record, with the time stamps of the library and its cells left out
import sys

DATED = (b"\x01\x02", b"\x05\x02")


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise SystemExit(f"GDS equal: FAIL (bad record at byte {position} of {path})")
        kind = data[position + 2:position + 4]
        yield kind, b"" if kind in DATED else data[position + 4:position + length]
        position += length


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_equal.py FIRST.gds SECOND.gds")
    count = 0
    first, second = records(sys.argv[1]), records(sys.argv[2])
    for one, other in zip(first, second):
        count += 1
        if one != other:
            print(f"GDS equal: FAIL (record {count} differs)")
            return 1
    if next(first, None) is not None or next(second, None) is not None:
        print(f"GDS equal: FAIL (one file ends after {count} records)")
        return 1
    print(f"GDS equal: PASS ({count} records, time stamps aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
