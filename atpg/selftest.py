#!/usr/bin/env python3
# Self-test of the pattern generator: runs the capture model, the fault simulator and the pattern
# generator on a small netlist whose fault counts are known by hand, and compares every figure.
import argparse
import json
import os
import subprocess
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))

# expected name -> class name in summary.json (None: a top-level figure)
CLASSES = {
    "detected": "detected",
    "chain_test": "detected: chain test",
    "reset": "detected: reset pattern",
    "tied": "untestable: tied",
    "blocked": "untestable: blocked by the test-mode constants",
    "unused": "untestable: unused output",
    "redundant": "untestable: redundant",
    "spare": "unobservable: spare flops",
    "macro_inputs": "ATPG-untestable: macro shadow, input side",
    "read_data": "ATPG-untestable: macro shadow, read-data side",
    "scan_path_undetected": "undetected: scan path, not detected by the chain test",
    "reset_undetected": "undetected: blocked in capture, not detected by a reset pattern",
    "aborted": "aborted",
}
FIGURES = (["faults_uncollapsed", "faults_clock", "classes"] + list(CLASSES)
           + [f"{name}_uncollapsed" for name in CLASSES]
           + ["test_coverage", "fault_coverage", "test_coverage_uncollapsed", "fault_coverage_uncollapsed",
              "chain_flops", "reset_patterns", "observation_flops", "observation_xor2", "observation_nets",
              "observation_cancelled"])
COVERAGES = {"test_coverage", "fault_coverage", "test_coverage_uncollapsed", "fault_coverage_uncollapsed"}


def read_expected(path):
    expected = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in FIGURES or fields[0] in expected:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, value = fields
            try:
                expected[name] = Fraction(value) * (100 if name in COVERAGES and "/" in value else 1)
            except (ValueError, ZeroDivisionError):
                raise ValueError(f"{path}:{number}: unparsed value: {line.strip()}")
    missing = [name for name in FIGURES if name not in expected]
    if missing:
        raise ValueError(f"{path}: no value for {', '.join(missing)}")
    return expected


def class_counts(table, where):
    counts = {name: 0 for name in CLASSES}
    for label, count in table.items():
        key = "aborted" if label.startswith("aborted") else next(
            (name for name, full in CLASSES.items() if full == label), None)
        if key is None or not isinstance(count, int):
            raise ValueError(f"unknown class in {where}: {label}")
        counts[key] += count
    return counts


def run(command, log_path, env):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        raise RuntimeError(f"{os.path.basename(command[2])} exited {result.returncode}, see {log_path}")


# Each run is compared on its own: the random phase with the solver on the rest, and the solver alone,
# so the solver's patterns and its verdicts meet the same hand count.
RUNS = {"random": [], "solver": ["--random-limit", "0"]}


def figures(work, netlist, liberty, fsim, chains, extra):
    os.makedirs(work, exist_ok=True)
    for name in ("model.txt", "model.json", "faults.txt", "summary.json", "state.json"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    env = dict(os.environ, ATPG_THREADS=os.environ.get("ATPG_THREADS", "2"))
    run([sys.executable, "-B", os.path.join(HERE, "model.py"), netlist, "--liberty", liberty, "--out", work,
         "--chains", str(chains)], os.path.join(work, "model.out"), env)
    run([sys.executable, "-B", os.path.join(HERE, "atpg.py"), "--work", work, "--fsim", fsim] + extra,
        os.path.join(work, "atpg.out"), env)
    with open(os.path.join(work, "summary.json")) as source:
        summary = json.load(source)
    with open(os.path.join(work, "model.json")) as source:
        model = json.load(source)
    chains = model["chains"]
    got = {name: summary[name] for name in ("faults_uncollapsed", "faults_clock", "classes")}
    got.update(class_counts(summary["counts"], "counts"))
    got.update({f"{name}_uncollapsed": count
                for name, count in class_counts(summary["uncollapsed_counts"], "uncollapsed_counts").items()})
    for name in COVERAGES:
        got[name] = summary[name]
    got["chain_flops"] = sum(len(chain["flops"]) for chain in chains)
    got["reset_patterns"] = summary["reset_patterns"]
    for name in ("flops", "xor2", "nets", "cancelled"):
        got[f"observation_{name}"] = model["observation"][name]
    return got, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--fsim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=1)
    options = parser.parse_args()

    misses = []
    compared = 0
    try:
        expected = read_expected(options.expected)
        for run_name, extra in RUNS.items():
            got, summary = figures(os.path.join(options.work, run_name), options.netlist, options.liberty,
                                   options.fsim, options.chains, extra)
            for name in FIGURES:
                want, have = expected[name], got[name]
                if name in COVERAGES:
                    good = isinstance(have, (int, float)) and abs(have - float(want)) < 1e-6
                    line = f"{name}: expected {float(want):.4f}%, got {have:.4f}%" \
                        if isinstance(have, (int, float)) else f"{name}: expected {float(want):.4f}%, got {have!r}"
                else:
                    good = isinstance(have, int) and have == want
                    line = f"{name}: expected {want}, got {have}"
                print(("ok   " if good else "MISS ") + f"{run_name} {line}")
                compared += 1
                if not good:
                    misses.append(f"{run_name} {name}")
            # the solver-only run must really have found its detections with the solver
            random_count, sat_count = summary["random_patterns"], summary["sat_patterns"]
            good = sat_count > 0 if run_name == "solver" else random_count > 0
            print(("ok   " if good else "MISS ") + f"{run_name} patterns: {random_count} random, {sat_count} "
                  f"from the solver, {summary['patterns']} kept, {summary['checked']} detections checked again")
            compared += 1
            if not good:
                misses.append(f"{run_name} patterns")
    except (OSError, ValueError, KeyError, TypeError, RuntimeError) as error:
        print(f"ATPG self-test: FAIL ({error})")
        return 1
    if misses:
        print(f"ATPG self-test: FAIL ({len(misses)} of {compared} figures differ: {', '.join(misses)})")
        return 1
    print(f"ATPG self-test: PASS ({compared} figures, two runs, as counted by hand)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
