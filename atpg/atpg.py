#!/usr/bin/env python3
# Scan test patterns for the capture model: random fill, SAT on the rest, classes, pattern file
import argparse
import json
import os
import random
import subprocess
import sys
import time
from collections import Counter

from pysat.solvers import Solver

import sequence

SRC, XSRC, C0, C1, BUF, NOT, AND, OR, XOR = range(9)

INPUT_SHADOW = "ATPG-untestable: macro shadow, input side"
READ_SHADOW = "ATPG-untestable: macro shadow, read-data side"
SCAN_PATH_UNDETECTED = "undetected: scan path, not detected by the chain test"
RESET_PATH_UNDETECTED = "undetected: blocked in capture, not detected by a reset pattern"
FUNCTIONAL_UNDETECTED = "undetected: functional flop off the chains, not detected by the functional pattern"
FUNCTIONAL_DETECTED = "detected: functional pattern"


def read_model(path):
    types, inputs = [], []
    with open(path) as source:
        count = int(source.readline().split()[1])
        for _ in range(count):
            fields = list(map(int, source.readline().split()))
            types.append(fields[0])
            inputs.append(fields[2:2 + fields[1]])
        size = int(source.readline().split()[1])
        sources = [int(source.readline()) for _ in range(size)]
        size = int(source.readline().split()[1])
        observe = [int(source.readline()) for _ in range(size)]
    return types, inputs, sources, observe


def read_status(path):
    with open(path) as source:
        return [-1 if word == "-" else int(word[1:]) for word in source.read().split()]


def write_status(path, status):
    with open(path, "w") as out:
        out.write("".join("-\n" if value < 0 else f"D{value}\n" for value in status))


class Cone:
    """CNF of one fault in three-valued dual-rail form, the same algebra as the simulator"""

    def __init__(self, types, inputs, fanout, observed, node, stuck, three_valued, unknown=()):
        self.types, self.inputs = types, inputs
        self.clauses = []
        self.next_var = 1
        self.three_valued = three_valued
        # unknown sources that stay X in the two-valued model as well
        self.unknown = unknown

        forward = {node}
        stack = [node]
        while stack:
            for load in fanout[stack.pop()]:
                if load not in forward:
                    forward.add(load)
                    stack.append(load)
        self.outputs = [point for point in forward if point in observed]
        backward = set()
        stack = list(forward)
        while stack:
            for source in inputs[stack.pop()]:
                if source not in backward and source not in forward:
                    backward.add(source)
                    stack.append(source)
        backward |= forward
        self.good = {}
        self.sources = {}
        for member in sorted(backward):
            self.good[member] = self.gate(member, lambda source: self.good[source])
        self.faulty = {}
        for member in sorted(forward):
            if member == node:
                self.faulty[member] = self.constant(stuck)
            else:
                self.faulty[member] = self.gate(member, lambda source: self.faulty.get(source, self.good[source]))
        one, zero = self.good[node]
        self.clauses.append([zero if stuck else one])
        flags = []
        for point in self.outputs:
            (good_one, good_zero), (bad_one, bad_zero) = self.good[point], self.faulty[point]
            first, second = self.new(), self.new()
            self.clauses += [[-first, good_one], [-first, bad_zero], [-second, good_zero], [-second, bad_one]]
            flags += [first, second]
        self.clauses.append(flags)

    def new(self):
        self.next_var += 1
        return self.next_var - 1

    def constant(self, value):
        if not hasattr(self, "true"):
            self.true = self.new()
            self.clauses.append([self.true])
        return (self.true, -self.true) if value else (-self.true, self.true)

    def conjunction(self, literals):
        out = self.new()
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])
        return out

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def gate(self, node, rail):
        kind = self.types[node]
        if kind == SRC:
            one = self.new()
            if not self.three_valued:
                return (one, -one)
            # a scan source may be left X
            zero = self.new()
            self.clauses.append([-one, -zero])
            self.sources[node] = (one, zero)
            return (one, zero)
        if kind == XSRC:
            if self.three_valued or node in self.unknown:
                return self.constant(0)[0], self.constant(0)[0]
            one = self.new()
            return (one, -one)
        if kind in (C0, C1):
            return self.constant(kind == C1)
        values = [rail(source) for source in self.inputs[node]]
        if kind == BUF:
            return values[0]
        if kind == NOT:
            return (values[0][1], values[0][0])
        if kind == AND:
            return (self.conjunction([v[0] for v in values]), self.disjunction([v[1] for v in values]))
        if kind == OR:
            return (self.disjunction([v[0] for v in values]), self.conjunction([v[1] for v in values]))
        if kind == XOR:
            result = values[0]
            for value in values[1:]:
                one = self.disjunction([self.conjunction([result[0], value[1]]), self.conjunction([result[1], value[0]])])
                zero = self.disjunction([self.conjunction([result[0], value[0]]), self.conjunction([result[1], value[1]])])
                result = (one, zero)
            return result
        raise ValueError(f"node {node} of kind {kind}")


def solve(cone, budget):
    with Solver(name="g4", bootstrap_with=cone.clauses) as solver:
        solver.conf_budget(budget)
        answer = solver.solve_limited()
        return answer, (solver.get_model() if answer else None)


def run(command, log):
    started = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(result.stdout)
    if result.returncode:
        sys.stdout.write(result.stdout)
        raise SystemExit(f"atpg: {' '.join(command)} exited {result.returncode}")
    return time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--fsim", required=True)
    parser.add_argument("--random-limit", type=int, default=16384)
    parser.add_argument("--random-stop", type=float, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--sat-seconds", type=float, default=1200)
    parser.add_argument("--window", type=int, default=128)
    parser.add_argument("--merge-tries", type=int, default=16)
    parser.add_argument("--merge-conflicts", type=int, default=200)
    parser.add_argument("--compaction-passes", type=int, default=8)
    parser.add_argument("--check", type=int, default=20)
    parser.add_argument("--retry-conflicts", type=int, default=2_000_000)
    parser.add_argument("--retry-seconds", type=float, default=1200)
    parser.add_argument("--reset-patterns", type=int, default=2)
    parser.add_argument("--functional-faults", help="faults.json of the functional pattern's fault simulation")
    parser.add_argument("--drop-before-check", type=int, default=None,
                        help="bad input for the compaction check: drop this pattern of the compacted set first")
    parser.add_argument("--resume", action="store_true", help="start again after the compaction of an earlier run")
    parser.add_argument("--check-compaction", action="store_true",
                        help="only check an earlier run's compacted set against its full set")
    parser.add_argument("--mask-chain", type=int, default=None,
                        help="bad input for the chain test check: simulate the chain test again on this chain's "
                             "scan data faults without its scan-out strobes")
    options = parser.parse_args()
    work = options.work
    path = lambda name: os.path.join(work, name)  # noqa: E731
    if options.check_compaction:
        with open(path("compaction-check.log"), "w") as log:
            check_compaction(options, path, log)
        return 0
    if options.mask_chain is not None:
        info = json.load(open(path("model.json")))
        status = read_status(path("status.chain_in.txt"))
        candidates = [index for index in scan_data_classes(info, {options.mask_chain}) if status[index] < 0]
        print(f"chain test: chain {options.mask_chain}'s scan-out strobes dropped, {len(candidates)} of its scan "
              f"data classes simulated")
        with open(path("chain-check.log"), "w") as log:
            status = chain_test(sequence.Sequences(work, info, options.fsim, log), info, path, candidates,
                                options.mask_chain)
        check_chain_test(info, status, {options.mask_chain})
        return 0
    random.seed(options.seed)
    log = open(path("atpg.log"), "w")
    times = {}

    types, inputs, sources, observe = read_model(path("model.txt"))
    info = json.load(open(path("model.json")))
    classes = info["classes"]
    fanout = [[] for _ in types]
    for node, sinks in enumerate(inputs):
        for source in sinks:
            fanout[source].append(node)
    observed = set(observe)

    def reach(starts):
        found = set()
        stack = list(starts)
        while stack:
            node = stack.pop()
            if node not in found:
                found.add(node)
                stack.extend(inputs[node])
        return found

    macro_reach = reach(info["macro_inputs"])
    spare_reach = reach(info["spare_inputs"])
    macro_observed = observed | set(info["macro_inputs"])
    functional_reach = reach(info.get("functional_inputs", []))
    functional_observed = observed | set(info.get("functional_inputs", []))
    functional_outputs = set(info.get("functional_outputs", []))

    # A run can start again after the compaction from its saved state, to redo only the sequences.
    if options.resume:
        with open(path("state.json")) as source:
            state = json.load(source)
        verdict = {int(index): value for index, value in state["verdict"].items()}
        limits = {int(index): value for index, value in state["limits"].items()}
        status, times = state["status"], state["times"]
        random_count, random_detected = state["random_count"], state["random_detected"]
        sat_count, before_compaction = state["sat_count"], state["before_compaction"]
        with open(path("patterns.all.txt")) as source:
            patterns = [line.strip() for line in source if line.strip()]
    else:
        # random fill
        times["random"] = run([options.fsim, "random", path("model.txt"), path("faults.txt"), "-", path("status.txt"),
                               path("patterns.random.txt"), str(options.random_limit), str(options.seed),
                               str(options.random_stop)], log)
        with open(path("patterns.random.txt")) as source:
            patterns = [line.strip() for line in source if line.strip()]
        status = read_status(path("status.txt"))
        random_count = len(patterns)
        random_detected = sum(1 for value in status if value >= 0)
        conflicts = [index for index, fault in enumerate(classes) if fault["class"] and status[index] >= 0]
        if conflicts:
            raise SystemExit(f"atpg: {len(conflicts)} faults of a structural class were detected, first {classes[conflicts[0]]}")

        # deterministic search
        started = time.time()
        verdict = {}
        cubes = []
        targeted = []

        def flush():
            nonlocal status
            if not cubes:
                return
            lines = []
            for cube in cubes:
                bits = [random.choice("01") for _ in sources]
                for position, bit in cube.items():
                    bits[position] = bit
                lines.append("".join(bits))
            with open(path("patterns.sat.txt"), "w") as out:
                out.write("".join(line + "\n" for line in lines))
            write_status(path("status.txt"), status)
            run([options.fsim, "simulate", path("model.txt"), path("faults.txt"), path("status.txt"), path("status.txt"),
                 path("patterns.sat.txt"), str(len(patterns)), path("patterns.kept.txt")], log)
            with open(path("patterns.kept.txt")) as source:
                patterns.extend(line.strip() for line in source if line.strip())
            status = read_status(path("status.txt"))
            for index in targeted:
                if status[index] < 0:
                    verdict[index] = "aborted: simulation disagrees with the solver"
            cubes.clear()
            targeted.clear()

        source_position = {node: position for position, node in enumerate(sources)}

        def read_cube(cone, model):
            cube = {}
            for node, (one, zero) in cone.sources.items():
                if model[one - 1] > 0:
                    cube[source_position[node]] = "1"
                elif model[zero - 1] > 0:
                    cube[source_position[node]] = "0"
            return cube

        def clashes(cube, other):
            small, large = (cube, other) if len(cube) < len(other) else (other, cube)
            return sum(1 for position, bit in small.items() if large.get(position, bit) != bit)

        # A fault that clashes with every open cube is solved again under the bits of the closest few, and
        # opens a cube of its own only when none of them allows a detection.
        def place(cone, solver, cube):
            ranked = sorted((clashes(cube, other), number) for number, other in enumerate(cubes))
            for count, number in ranked[:options.merge_tries]:
                other = cubes[number]
                if count == 0:
                    other.update(cube)
                    merges["compatible"] += 1
                    return
                assumptions = []
                for node, (one, zero) in cone.sources.items():
                    bit = other.get(source_position[node])
                    if bit is not None:
                        assumptions.append(one if bit == "1" else zero)
                solver.conf_budget(options.merge_conflicts)
                if solver.solve_limited(assumptions=assumptions):
                    other.update(read_cube(cone, solver.get_model()))
                    merges["by the solver"] += 1
                    return
            cubes.append(cube)
            merges["new cube"] += 1

        # A first pass with a small conflict budget, then the aborted faults again with the full one.
        open_faults = [index for index, fault in enumerate(classes) if not fault["class"] and status[index] < 0]
        # Neighbouring faults share sources and rarely fit one pattern, so we take them in random order.
        random.Random(options.seed).shuffle(open_faults)
        timing = Counter()
        merges = Counter()
        limits = {}
        # The faults still aborted get a last pass with a much larger budget, each with its own time.
        for budget in (options.conflicts // 10, options.conflicts, options.retry_conflicts):
            if budget == options.retry_conflicts:
                flush()
                retry_started = time.time()
                print(f"retry of {sum(1 for value in verdict.values() if value == 'aborted: conflict limit')} aborted "
                      f"faults at {budget} conflicts")
            for index in open_faults:
                if status[index] >= 0 or (index in verdict and verdict[index] != "aborted: conflict limit"):
                    continue
                if budget == options.retry_conflicts and time.time() - retry_started > options.retry_seconds:
                    verdict[index] = "aborted: time limit"
                    continue
                if budget != options.retry_conflicts and time.time() - started > options.sat_seconds:
                    verdict[index] = "aborted: time limit"
                    continue
                fault = classes[index]
                mark = time.time()
                cone = Cone(types, inputs, fanout, observed, fault["node"], fault["stuck"], True)
                timing["cone"] += time.time() - mark
                mark = time.time()
                with Solver(name="g4", bootstrap_with=cone.clauses) as solver:
                    # Rails are decided 0 first, which leaves a node X unless the detection needs its value.
                    solver.set_phases([-rail for table in (cone.good, cone.faulty) for pair in table.values() for rail in pair])
                    solver.conf_budget(budget)
                    answer = solver.solve_limited()
                    timing["solve"] += time.time() - mark
                    if answer:
                        verdict.pop(index, None)
                        mark = time.time()
                        place(cone, solver, read_cube(cone, solver.get_model()))
                        timing["merge"] += time.time() - mark
                        targeted.append(index)
                        if len(cubes) >= options.window:
                            flush()
                        continue
                # The two-valued model with free X sources allows more than the three-valued one, so no solution
                # there proves the fault untestable even when the three-valued search was aborted.
                free = Cone(types, inputs, fanout, observed, fault["node"], fault["stuck"], False)
                found, _ = solve(free, budget)
                # A fault that no pattern shows even so is in the macros' input shadow only if a macro
                # input would show it. The observation trees leave few of these, such as a net that
                # reaches one tree twice.
                seen_at_macro = False
                if found is False and fault["node"] in macro_reach:
                    seen_at_macro, _ = solve(Cone(types, inputs, fanout, macro_observed, fault["node"],
                                                  fault["stuck"], False), budget)
                # Or a functional flop off the chains would show it at its D.
                seen_at_flop = False
                if found is False and seen_at_macro is False and fault["node"] in functional_reach:
                    seen_at_flop, _ = solve(Cone(types, inputs, fanout, functional_observed, fault["node"],
                                                 fault["stuck"], False), budget)
                # A solution that may rest on a functional flop's Q is tried again with that Q unknown.
                needs_flop = False
                if found and functional_outputs.intersection(free.good):
                    without, _ = solve(Cone(types, inputs, fanout, observed, fault["node"], fault["stuck"], False,
                                            functional_outputs), budget)
                    needs_flop = False if without else (None if without is None else True)
                if found is False and seen_at_macro:
                    verdict[index] = "macro_inputs"
                elif found is False and seen_at_flop:
                    verdict[index] = "functional"
                elif found is False and seen_at_macro is False and seen_at_flop is False:
                    verdict[index] = "spare" if fault["node"] in spare_reach else "redundant"
                elif answer is None or found is None or seen_at_macro is None or seen_at_flop is None \
                        or needs_flop is None:
                    verdict[index] = "aborted: conflict limit"
                    limits[index] = budget
                elif needs_flop:
                    verdict[index] = "functional"
                else:
                    # detectable only with chosen values on unknown sources, the macros' outputs
                    verdict[index] = "read_data"
            flush()
        print("solver time: " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in timing.items()))
        print("solver answers: " + ", ".join(f"{name} {count}" for name, count in merges.items()))
        flush()
        times["sat"] = time.time() - started
        sat_count = len(patterns) - random_count

        # Simulating the set backwards from scratch keeps only the patterns that still find a fault. Each pass
        # turns the order round, so we repeat it while it still drops patterns.
        started = time.time()
        before_compaction = len(patterns)
        write_status(path("status.full.txt"), status)
        detected = sum(1 for value in status if value >= 0)
        passes = 0
        while passes < options.compaction_passes:
            with open(path("patterns.reverse.txt"), "w") as out:
                out.write("".join(line + "\n" for line in reversed(patterns)))
            run([options.fsim, "simulate", path("model.txt"), path("faults.txt"), "-", path("status.compact.txt"),
                 path("patterns.reverse.txt"), "0", path("patterns.compact.txt")], log)
            status = read_status(path("status.compact.txt"))
            with open(path("patterns.compact.txt")) as source:
                kept = [line.strip() for line in source if line.strip()]
            passes += 1
            print(f"compaction pass {passes}: {len(kept)} of {len(patterns)} kept")
            done = len(kept) == len(patterns)
            patterns = kept
            if done:
                break
        times["compaction"] = time.time() - started
        with open(path("patterns.all.txt"), "w") as out:
            out.write("".join(line + "\n" for line in patterns))
        check_compaction(options, path, log)
        with open(path("state.json"), "w") as out:
            json.dump({"verdict": verdict, "limits": limits, "status": status, "times": times,
                       "random_count": random_count, "random_detected": random_detected, "sat_count": sat_count,
                       "before_compaction": before_compaction}, out)
    conflicts = [index for index, fault in enumerate(classes) if fault["class"] and status[index] >= 0]
    if conflicts:
        raise SystemExit(f"atpg: {len(conflicts)} faults of a structural class were detected, first {classes[conflicts[0]]}")

    # reset patterns: every reset of a flop that rst_n clears, with the test clock stopped
    started = time.time()
    cycles = sequence.Sequences(work, info, options.fsim, log)
    # The scan path, blocked in capture and reached in a shift cycle, is left to the chain test. A
    # reset pattern would credit it through its ideal load and unload, which never shift.
    scan_path = [index for index, fault in enumerate(classes)
                 if fault["class"] == "blocked" and info["modes"]["shift"]["reach"][index]]
    on_scan_path = set(scan_path)
    candidates = [index for index, value in enumerate(status) if value < 0 and info["modes"]["reset"]["reach"][index]
                  and index not in on_scan_path]
    loads = cycles.reset_patterns(info["chains"], options.reset_patterns, options.seed)
    good = [bits for kind, bits in cycles.run(cycles.reset_steps(loads), "-", path("status.reset_good.txt"), [],
                                              "reset_good") if kind == "unload"]
    write_status(path("status.reset_in.txt"), status)
    cycles.run(cycles.reset_steps(loads, good), path("status.reset_in.txt"), path("status.reset.txt"), candidates,
               "reset")
    status = read_status(path("status.reset.txt"))
    reset_detected = Counter(value - sequence.RESET_NUMBER for value in status if value >= sequence.RESET_NUMBER)
    reset_patterns = [(load, unload) for number, (load, unload) in enumerate(zip(loads, good)) if reset_detected[number]]
    # numbers of the kept reset patterns after the capture patterns
    renumbered = {number: len(patterns) + position for position, number in
                  enumerate(number for number in range(len(loads)) if reset_detected[number])}
    status = [renumbered[value - sequence.RESET_NUMBER] if value >= sequence.RESET_NUMBER else value for value in status]
    print(f"reset patterns: {len(reset_patterns)} of {len(loads)} kept, "
          f"{sum(reset_detected.values())} classes detected")

    # chain test: the shift of a known sequence through every chain, strobed at the scan-out pins
    candidates = [index for index, value in enumerate(status) if value < 0 and info["modes"]["shift"]["reach"][index]]
    write_status(path("status.chain_in.txt"), status)
    status = chain_test(cycles, info, path, candidates, None)
    chain_detected = sum(1 for value in status if value == sequence.CHAIN_TEST_NUMBER)
    times["sequences"] = time.time() - started
    print(f"chain test: {chain_detected} classes detected of {len(candidates)} simulated")
    check_chain_test(info, status)
    write_status(path("status.final.txt"), status)

    # classes
    names = {"tied": "untestable: tied", "blocked": "untestable: blocked by the test-mode constants",
             "unused": "untestable: unused output", "redundant": "untestable: redundant",
             "spare": "unobservable: spare flops", "functional": FUNCTIONAL_UNDETECTED,
             "macro_inputs": INPUT_SHADOW, "read_data": READ_SHADOW}
    # Only the functional pattern's fault simulation credits the faults that need a functional flop's value.
    functional_faults = {}
    if options.functional_faults:
        functional_faults = {int(index): value for index, value in json.load(open(options.functional_faults)).items()}
    # A fault that the capture constants block but that a shift or reset cycle can reach is blocked
    # only in capture. Where the sequences did not detect it, it stays in the denominator. One that
    # the shift reaches is on the scan path, and only the chain test's simulation credits it.
    final = []
    for index, fault in enumerate(classes):
        blocked = status[index] < 0 and fault["class"] == "blocked"
        if blocked and info["modes"]["shift"]["reach"][index]:
            final.append(SCAN_PATH_UNDETECTED)
        elif blocked and info["modes"]["reset"]["reach"][index]:
            final.append(RESET_PATH_UNDETECTED)
        elif status[index] == sequence.CHAIN_TEST_NUMBER:
            final.append("detected: chain test")
        elif status[index] >= len(patterns):
            final.append("detected: reset pattern")
        elif status[index] >= 0:
            final.append("detected")
        else:
            if fault["class"]:
                label = names[fault["class"]]
            elif index in verdict:
                label = names.get(verdict[index], verdict[index])
            else:
                label = "aborted: not targeted"
            if label == FUNCTIONAL_UNDETECTED and functional_faults.get(index) == "detected":
                label = FUNCTIONAL_DETECTED
            final.append(label)
    counts = Counter(final)
    weighted = Counter()
    for index, fault in enumerate(classes):
        weighted[final[index]] += fault["members"]
    clock = info["uncollapsed_clock"]

    # Test coverage leaves out only what no pattern can detect by structure: tied, unused, blocked by
    # the test-mode constants, proved redundant, and the spare flops' faults, which are on no chain.
    def denominator(table):
        return sum(count for name, count in table.items() if not name.startswith(("untestable", "unobservable")))

    def coverage(table):
        detected = sum(count for name, count in table.items() if name.startswith("detected"))
        return 100.0 * detected / denominator(table), 100.0 * detected / sum(table.values())

    test_collapsed, fault_collapsed = coverage(counts)
    test_full, fault_full = coverage(weighted)

    # both sides of the macro shadow, with the points of test coverage that each costs
    shadow = {side: {"collapsed": counts[name], "uncollapsed": weighted[name],
                     "test_coverage_points": 100.0 * counts[name] / denominator(counts),
                     "test_coverage_points_uncollapsed": 100.0 * weighted[name] / denominator(weighted)}
              for side, name in (("input side", INPUT_SHADOW), ("read-data side", READ_SHADOW))}

    # scan path, credited by the chain test alone
    credited = Counter(final[index] for index in scan_path)
    scan_summary = {"classes": len(scan_path), "chain_test": credited["detected: chain test"],
                    "undetected": counts[SCAN_PATH_UNDETECTED], "undetected_uncollapsed": weighted[SCAN_PATH_UNDETECTED]}

    # the faults that need a functional flop's value
    functional_classes = [index for index, name in enumerate(final) if name in (FUNCTIONAL_DETECTED, FUNCTIONAL_UNDETECTED)]
    functional_summary = {
        "flops": info.get("functional_flops", []), "classes": len(functional_classes),
        "uncollapsed": sum(classes[index]["members"] for index in functional_classes),
        "simulated": sum(1 for index in functional_classes if index in functional_faults),
        "detected": counts[FUNCTIONAL_DETECTED], "detected_uncollapsed": weighted[FUNCTIONAL_DETECTED],
        "undetected": counts[FUNCTIONAL_UNDETECTED], "undetected_uncollapsed": weighted[FUNCTIONAL_UNDETECTED]}

    # spot check of detections against a plain full evaluation
    checked = 0
    detected_indices = [index for index, name in enumerate(final) if name == "detected"]
    for index in random.sample(detected_indices, min(options.check, len(detected_indices))):
        fault = classes[index]
        pattern = patterns[status[index]]
        good = evaluate(types, inputs, sources, pattern, None, None)
        bad = evaluate(types, inputs, sources, pattern, fault["node"], fault["stuck"])
        if not any(good[point] is not None and bad[point] is not None and good[point] != bad[point]
                   for point in observe):
            raise SystemExit(f"atpg: pattern {status[index]} does not detect fault {fault} on a full evaluation")
        checked += 1

    times["responses"] = run([options.fsim, "respond", path("model.txt"), path("patterns.all.txt"),
                              path("responses.txt")], log)
    write_patterns(path("patterns.txt"), info, sources, observe, patterns, path("responses.txt"), reset_patterns)

    summary = {
        "faults_uncollapsed": info["uncollapsed"], "faults_clock": clock, "classes": len(classes),
        "random_patterns": random_count, "random_detected": random_detected, "sat_patterns": sat_count,
        "before_compaction": before_compaction, "patterns": len(patterns), "reset_patterns": len(reset_patterns),
        "counts": dict(counts), "uncollapsed_counts": dict(weighted),
        "test_coverage": test_collapsed, "fault_coverage": fault_collapsed,
        "test_coverage_uncollapsed": test_full, "fault_coverage_uncollapsed": fault_full,
        "macro_shadow": shadow, "scan_path": scan_summary, "functional_flops": functional_summary,
        "checked": checked,
        "seconds": times,
    }
    json.dump(summary, open(path("summary.json"), "w"), indent=1)

    # one line per collapsed fault: site, stuck value, faults in its class, class, detecting pattern
    with open(path("classes.txt"), "w") as out:
        out.write("# site stuck members class (pattern for a detected fault, budget for an aborted one)\n")
        for index, fault in enumerate(classes):
            if final[index] in ("detected", "detected: reset pattern"):
                where = f" pattern {status[index]}"
            elif final[index] == "aborted: conflict limit":
                where = f" at {limits[index]} conflicts"
            else:
                where = ""
            out.write(f"{info['names'][fault['node']]} {fault['stuck']} {fault['members']} {final[index]}{where}\n")
    print(f"faults: {info['uncollapsed']} uncollapsed ({clock} on the clock network), {len(classes)} collapsed")
    print(f"random: {random_count} patterns kept, {random_detected} detected")
    for name, count in sorted(counts.items()):
        print(f"  {name}: {count} ({weighted[name]} uncollapsed)")
    print(f"test coverage {test_collapsed:.2f}%, fault coverage {fault_collapsed:.2f}% (collapsed)")
    print(f"test coverage {test_full:.2f}%, fault coverage {fault_full:.2f}% (uncollapsed)")
    for side, figures in shadow.items():
        print(f"macro shadow, {side}: {figures['collapsed']} collapsed ({figures['uncollapsed']} uncollapsed), "
              f"{figures['test_coverage_points']:.2f} points of test coverage "
              f"({figures['test_coverage_points_uncollapsed']:.2f} uncollapsed)")
    blocked = "untestable: blocked by the test-mode constants"
    print(f"blocked by the test-mode constants: {counts[blocked]} collapsed, {weighted[blocked]} uncollapsed")
    print(f"scan path: {len(scan_path)} classes blocked in capture that a shift cycle reaches, "
          f"{scan_summary['chain_test']} detected by the chain test, {scan_summary['undetected']} undetected "
          f"({scan_summary['undetected_uncollapsed']} uncollapsed)")
    if functional_summary["flops"]:
        print(f"functional flops off the chains ({', '.join(functional_summary['flops'])}): "
              f"{functional_summary['classes']} classes ({functional_summary['uncollapsed']} uncollapsed) need their "
              f"value, {functional_summary['simulated']} fault simulated in the functional pattern, "
              f"{functional_summary['detected']} detected ({functional_summary['detected_uncollapsed']} uncollapsed), "
              f"{functional_summary['undetected']} undetected ({functional_summary['undetected_uncollapsed']} uncollapsed)")
    print(f"patterns: {random_count} random, {sat_count} from the solver, {len(patterns)} of {before_compaction} "
          f"kept by reverse-order simulation, {len(reset_patterns)} reset patterns")
    for index in sorted(limits):
        if final[index] == "aborted: conflict limit":
            print(f"aborted at {limits[index]} conflicts: {info['names'][classes[index]['node']]} "
                  f"stuck-at-{classes[index]['stuck']}")
    print(f"spot check: {checked} detections confirmed by full evaluation")
    print("run times: " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in times.items()))
    return 0


def chain_loads(info, pattern):
    """A pattern's load as the bits of each chain's scan-in pin, first shift cycle first"""
    source_of = {name: position for position, (_, kind, name) in enumerate(info["sources"])}
    return ["".join(str(int(pattern[source_of[flop]]) ^ parity)
                    for flop, parity in zip(reversed(chain["flops"]), reversed(chain["parity"])))
            for chain in info["chains"]]


def chain_test(cycles, info, path, candidates, masked_chain):
    """Status after the chain test, from the status before it; a masked chain's strobes are dropped"""
    with open(path("patterns.all.txt")) as source:
        first = source.readline().strip()
    first_load = chain_loads(info, first) if first else ["0" * len(chain["flops"]) for chain in info["chains"]]
    steps, _ = cycles.chain_test(info["chains"], first_load)
    if masked_chain is not None:
        position = cycles.pos["shift"].index(info["chains"][masked_chain]["scan_out"])
        for number, step in enumerate(steps):
            if step.startswith("frame shift "):
                kind, mode, driven, expected = step.split()
                steps[number] = " ".join([kind, mode, driven, expected[:position] + "X" + expected[position + 1:]])
    name = "chain_test" if masked_chain is None else f"chain_test_masked{masked_chain}"
    cycles.run(steps, path("status.chain_in.txt"), path(f"status.{name}.txt"), candidates, name)
    return read_status(path(f"status.{name}.txt"))


def scan_data_classes(info, chains=None):
    """Classes whose representative is the scan data pin of a chain flop"""
    flops = {flop for number, chain in enumerate(info["chains"]) if chains is None or number in chains
             for flop in chain["flops"]}
    return [index for index, fault in enumerate(info["classes"])
            if fault["site"][1] == "SCD" and fault["site"][0] in flops]


def check_chain_test(info, status, chains=None):
    """Every stuck-at fault on a chain's scan data pins breaks the chain, so it must be detected"""
    targets = scan_data_classes(info, chains)
    missed = [index for index in targets if status[index] < 0]
    if not targets or missed:
        first = info["classes"][missed[0]]["site"] if missed else None
        raise SystemExit(f"chain test check: FAIL ({len(missed)} of {len(targets)} scan data classes undetected, "
                         f"first {first})")
    print(f"chain test check: PASS (all {len(targets)} scan data classes detected)")


def check_compaction(options, path, log):
    """The compacted set, simulated from scratch, must detect exactly the faults that the full set detected"""
    with open(path("patterns.all.txt")) as source:
        patterns = [line.strip() for line in source if line.strip()]
    if options.drop_before_check is not None:
        dropped = patterns.pop(options.drop_before_check)
        print(f"compaction check: pattern {options.drop_before_check % (len(patterns) + 1)} of {len(patterns) + 1} dropped as a bad input "
              f"({dropped[:16]}...)")
    with open(path("patterns.check.txt"), "w") as out:
        out.write("".join(line + "\n" for line in patterns))
    run([options.fsim, "simulate", path("model.txt"), path("faults.txt"), "-", path("status.check.txt"),
         path("patterns.check.txt"), "0", path("patterns.check.kept.txt")], log)
    full = {index for index, value in enumerate(read_status(path("status.full.txt"))) if value >= 0}
    compact = {index for index, value in enumerate(read_status(path("status.check.txt"))) if value >= 0}
    if full != compact:
        raise SystemExit(f"compaction check: FAIL ({len(full - compact)} faults of the full set undetected, "
                         f"{len(compact - full)} detected only by the compacted set)")
    print(f"compaction check: PASS ({len(patterns)} patterns detect the {len(full)} classes of the full set)")


def evaluate(types, inputs, sources, pattern, forced, stuck):
    value = [None] * len(types)
    for position, node in enumerate(sources):
        value[node] = int(pattern[position])
    for node, kind in enumerate(types):
        if node == forced:
            value[node] = stuck
            continue
        if kind in (SRC, XSRC):
            continue
        values = [value[source] for source in inputs[node]]
        if kind == C0 or kind == C1:
            value[node] = int(kind == C1)
        elif kind == BUF:
            value[node] = values[0]
        elif kind == NOT:
            value[node] = None if values[0] is None else 1 - values[0]
        elif kind == AND:
            value[node] = 0 if 0 in values else (None if None in values else 1)
        elif kind == OR:
            value[node] = 1 if 1 in values else (None if None in values else 0)
        elif kind == XOR:
            value[node] = None if None in values else sum(values) % 2
    return value


def write_patterns(path, info, sources, observe, patterns, responses_path, reset_patterns):
    chains = info["chains"]
    source_of = {name: position for position, (_, kind, name) in enumerate(info["sources"])}
    observe_of = {name: position for position, (_, kind, name) in enumerate(info["observe"])}
    inputs = [name for _, kind, name in info["sources"] if kind == "pi"]
    outputs = [name for _, kind, name in info["observe"] if kind == "po"]
    with open(responses_path) as source:
        responses = [line.strip() for line in source if line.strip()]
    with open(path, "w") as out:
        out.write("# Scan test patterns of fll_chip, written by the test pattern generator (atpg/atpg.py)\n"
                  "# test_mode=1 throughout; scan_en=1 for the shift of every load and unload, scan_en=0 for capture;\n"
                  "# rst_n=1; clk pulses once per shift cycle and once for capture.\n"
                  "# chain N IN OUT LENGTH: a scan chain and its pins.\n"
                  "# inputs / outputs: the primary pins set and strobed in capture, in the order of I and O lines.\n"
                  "# pattern K, then L N BITS: value driven on chain N's scan-in pin, one per shift cycle, first\n"
                  "# character first; I BITS: primary inputs during capture; O BITS: primary outputs strobed\n"
                  "# before the capture edge; U N BITS: value expected on chain N's scan-out pin, one per shift\n"
                  "# cycle of the next unload, first character at the first cycle. X is unknown, never compared.\n"
                  "# reset: a reset pattern, in which rst_n is pulsed low with the test clock stopped in place of\n"
                  "# the capture; it has no I and O lines.\n")
        for index, chain in enumerate(chains):
            out.write(f"chain {index} {chain['scan_in']} {chain['scan_out']} {len(chain['flops'])}\n")
        out.write("inputs " + " ".join(inputs) + "\n")
        out.write("outputs " + " ".join(outputs) + "\n")
        for number, (pattern, response) in enumerate(zip(patterns, responses)):
            out.write(f"pattern {number}\n")
            for index, chain in enumerate(chains):
                bits = []
                for flop, parity in zip(reversed(chain["flops"]), reversed(chain["parity"])):
                    bits.append(str(int(pattern[source_of[flop]]) ^ parity))
                out.write(f"L {index} {''.join(bits)}\n")
            out.write("I " + "".join(pattern[source_of[name]] for name in inputs) + "\n")
            out.write("O " + "".join(response[observe_of[name]] for name in outputs) + "\n")
            for index, chain in enumerate(chains):
                bits = []
                for flop, parity in zip(reversed(chain["flops"]), reversed(chain["parity"])):
                    value = response[observe_of[flop]]
                    bits.append(value if value == "X" else str(int(value) ^ (chain["inverted"] - parity) % 2))
                out.write(f"U {index} {''.join(bits)}\n")
        flops = [name for _, kind, name in info["sources"] if kind == "flop"]
        for number, (load, unload) in enumerate(reset_patterns, len(patterns)):
            out.write(f"pattern {number}\nreset\n")
            after = dict(zip(flops, unload))
            for index, chain in enumerate(chains):
                bits = [str(int(load[flop]) ^ parity) for flop, parity in zip(reversed(chain["flops"]), reversed(chain["parity"]))]
                out.write(f"L {index} {''.join(bits)}\n")
            for index, chain in enumerate(chains):
                bits = []
                for flop, parity in zip(reversed(chain["flops"]), reversed(chain["parity"])):
                    value = after[flop]
                    bits.append(value if value == "X" else str(int(value) ^ (chain["inverted"] - parity) % 2))
                out.write(f"U {index} {''.join(bits)}\n")


if __name__ == "__main__":
    sys.exit(main())
