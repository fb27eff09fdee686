#!/usr/bin/env python3
# Verdict of a timed netlist run from the simulator's SDF summary and its timing-check report
import argparse
import re
import sys

SDF_LINE = re.compile(r"^\[sdf\] .*cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
                      r"IOPATH (\d+) \((\d+) applied\);.*TIMINGCHECK (\d+) \((\d+) applied\);.*parse errors (\d+);"
                      r".*?(\d+) infeasible(?:; coverage: (.*))?$")
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(notifier x-injection ON, unit 1(ps|ns|fs)\): (\d+) violation")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--from-ns", type=float, default=0.0,
                        help="violations before this time, while the resets are held, are only counted")
    options = parser.parse_args()

    def verdict(text):
        print(f"Timing checks {options.name}: {text}")
        return 0 if text.startswith("PASS") else 1

    try:
        with open(options.log) as log:
            lines = log.read().splitlines()
        with open(options.report) as report:
            rows = [line.split("\t") for line in report.read().splitlines()]
    except OSError as error:
        return verdict(f"FAIL ({error})")

    annotation = [SDF_LINE.match(line) for line in lines if line.startswith("[sdf]")]
    checks = [TCHK_LINE.match(line) for line in lines if line.startswith("[tchk]")]
    if len(annotation) != 1 or not annotation[0]:
        return verdict("FAIL (no readable SDF summary in the log)")
    if len(checks) != 1 or not checks[0]:
        return verdict("FAIL (no timing-check summary with X injection in the log)")
    matched, cells, missing, mismatched, paths, paths_applied, limits, limits_applied, errors, infeasible, \
        coverage = annotation[0].groups()
    print(f"SDF: {matched} of {cells} cells, {paths_applied} of {paths} paths, {limits_applied} of {limits} "
          f"checks applied, {infeasible} negative check pairs infeasible; {coverage or 'every instance fully annotated'}")
    if matched != cells or int(missing) or int(mismatched) or int(errors) or paths != paths_applied \
            or limits != limits_applied:
        return verdict("FAIL (SDF not fully applied)")

    unit, count = checks[0].groups()
    if not rows or rows[0] != HEADER:
        return verdict(f"FAIL (no header in {options.report})")
    early = []
    late = []
    for row in rows[1:]:
        if len(row) != len(HEADER) or not row[0].isdigit():
            return verdict(f"FAIL (unparsed row {' '.join(row)[:80]})")
        time_ns = int(row[0]) * UNIT_NS[unit]
        (early if time_ns < options.from_ns else late).append((time_ns, row))
    if len(early) + len(late) != int(count):
        return verdict(f"FAIL ({count} violations in the log, {len(early) + len(late)} in the report)")
    for time_ns, row in late[:10]:
        print(f"violation at {time_ns:.3f} ns: {row[3]} of {row[1]} ({row[2]}), short by {row[7]} of {row[6]}")
    held = f", {len(early)} before {options.from_ns:g} ns while the resets were held" if options.from_ns > 0 else ""
    if late:
        return verdict(f"FAIL ({len(late)} violations{held})")
    return verdict(f"PASS (no violation{held})")


if __name__ == "__main__":
    sys.exit(main())
