#!/usr/bin/env python3
# Serial fault simulation of the functional pattern on the final netlist: the fault list, one netlist
# copy per fault with its site stuck, and the verdict of each run against the recorded outputs
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from functional import read_record  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


def write_list(model_path, out_path):
    """The classes that model.py chose for the fault simulation, one line each with its site, and the
    load enables of the functional flops"""
    model = json.load(open(model_path))
    with open(out_path, "w") as out:
        out.write("# fault number, class, site, stuck value, class by structure\n")
        for number, index in enumerate(model["functional_candidates"]):
            fault = model["classes"][index]
            cell, pin = fault["site"]
            out.write(f"fault {number} {index} {cell} {pin} {fault['stuck']} {fault['class'] or '-'}\n")
        for select in model["load_enable"]:
            out.write(f"load_enable {select['flop']} {select['site']} {select['classes'][0]} {select['classes'][1]}\n")
    print(f"fault list: {len(model['functional_candidates'])} classes, "
          f"{len(model['load_enable'])} load enables, in {out_path}")
    return 0


def read_list(path):
    faults, selects = [], []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "fault":
                faults.append({"index": int(fields[2]), "cell": fields[3], "pin": fields[4], "stuck": int(fields[5]),
                               "class": fields[6]})
            elif fields and fields[0] == "load_enable":
                selects.append({"flop": fields[1], "site": fields[2], "classes": [int(fields[3]), int(fields[4])]})
    return faults, selects


def stuck_site(source, target, cell_name, pin, stuck):
    """A copy of the netlist with one pin stuck. An input pin gets a tie cell of its own; an output
    pin is left open and a tie cell drives its net, so that every load sees the value."""
    text = open(source).read()
    # an escaped name ends at white space
    name = re.escape(cell_name) + (r"\s" if cell_name.startswith("\\") else r"\b")
    found = list(re.finditer(rf"^\s*\w+\s+{name}\s*\(.*?\);", text, flags=re.M | re.S))
    if len(found) != 1:
        raise ValueError(f"{len(found)} statements of {cell_name} in {source}")
    statement = found[0]
    connection = re.search(rf"\.{pin}\(\s*((?:\\\S+|[^()\s])*)\s*\)", statement.group(0))
    if not connection or not connection.group(1):
        raise ValueError(f"{cell_name} has no net on {pin}")
    net = connection.group(1)
    tie = "sg13g2_tiehi planted_stuck_tie (.L_HI" if stuck else "sg13g2_tielo planted_stuck_tie (.L_LO"
    start, end = connection.span()
    if pin in OUTPUT_PINS:
        changed = statement.group(0)[:start] + f".{pin}()" + statement.group(0)[end:]
        added = f"\n {tie}({net} ));"
    else:
        changed = statement.group(0)[:start] + f".{pin}(planted_stuck_net)" + statement.group(0)[end:]
        added = f"\n wire planted_stuck_net;\n {tie}(planted_stuck_net));"
    open(target, "w").write(text[:statement.start()] + changed + added + text[statement.end():])
    return net


def netlist(options):
    faults, selects = read_list(options.list)
    if options.fault is not None:
        fault = faults[options.fault]
        cell, pin, stuck = fault["cell"], fault["pin"], fault["stuck"]
    else:
        if not selects:
            print("fault simulation: FAIL (no functional flop with a load enable)")
            return 1
        cell, pin = selects[0]["site"].rsplit("/", 1)
        stuck = options.stuck
    try:
        net = stuck_site(options.source, options.target, cell, pin, stuck)
    except (OSError, ValueError) as error:
        print(f"fault simulation: FAIL ({error})")
        return 1
    print(f"{cell}/{pin} (net {net}) stuck at {stuck} in {options.target}")
    return 0


def first_difference(expected, rows):
    """The first strobe where the run has the opposite known value, and the first where it has X"""
    hard = soft = None
    for cycle, (good, bad) in enumerate(zip(expected, rows)):
        for position, (want, got) in enumerate(zip(good, bad)):
            if want == "X" or want == got:
                continue
            if got == "X":
                soft = soft or (cycle, position)
            elif hard is None:
                hard = (cycle, position)
        if hard:
            break
    return hard, soft


def collect(options):
    from functional import OUTPUTS
    faults, selects = read_list(options.list)
    with open(options.stimulus) as source:
        count = sum(1 for line in source if line.strip() and not line.startswith("#"))
    expected = read_record(options.record, count)

    # The fault-free netlist must give every recorded value, or no difference means anything.
    good = read_record(os.path.join(options.runs, "good.txt"), count)
    hard, soft = first_difference(expected, good)
    if hard or soft:
        cycle, position = hard or soft
        print(f"fault simulation: FAIL (the fault-free netlist gives {good[cycle][position]} on {OUTPUTS[position]} "
              f"in cycle {cycle}, recorded {expected[cycle][position]})")
        return 1

    results = {}
    lines = ["# fault class site stuck result"]
    for number, fault in enumerate(faults):
        path = os.path.join(options.runs, f"{number}.txt")
        try:
            rows = read_record(path, count)
        except (OSError, SystemExit):
            print(f"fault simulation: FAIL (no complete record of fault {number}, see {path[:-4]}.log)")
            return 1
        hard, soft = first_difference(expected, rows)
        site = f"{fault['cell']}/{fault['pin']} {fault['stuck']}"
        if hard:
            cycle, position = hard
            results[fault["index"]] = "detected"
            lines.append(f"{number} {fault['index']} {site} detected in cycle {cycle} on {OUTPUTS[position]}")
        elif soft:
            cycle, position = soft
            results[fault["index"]] = "unknown"
            lines.append(f"{number} {fault['index']} {site} undetected, X only from cycle {cycle} on {OUTPUTS[position]}")
        else:
            results[fault["index"]] = "undetected"
            lines.append(f"{number} {fault['index']} {site} undetected, no difference")
    detected = sum(1 for value in results.values() if value == "detected")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    json.dump(results, open(options.json, "w"))
    print(f"fault simulation of the functional pattern: {len(faults)} classes, {detected} detected, "
          f"{sum(1 for value in results.values() if value == 'unknown')} with X only, "
          f"{sum(1 for value in results.values() if value == 'undetected')} without a difference")

    # The planted fault of the bad-input run, each load enable's select stuck at --stuck, must be detected.
    status = 0
    for select in selects:
        for stuck, index in enumerate(select["classes"]):
            verdict = results.get(index, "not simulated")
            print(f"load enable {select['site']} of {select['flop']} stuck-at-{stuck}: class {index}, {verdict}")
            if stuck == options.stuck and verdict != "detected":
                status = 1
    if status:
        print(f"Functional fault simulation: FAIL (a load enable's select stuck at {options.stuck} is not detected)")
        return 1
    print("Functional fault simulation: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--model", required=True)
    listing.add_argument("--out", required=True)
    copy = commands.add_parser("netlist")
    copy.add_argument("source")
    copy.add_argument("target")
    copy.add_argument("--list", required=True)
    copy.add_argument("--fault", type=int, help="the fault's number in the list; without it the first load enable")
    copy.add_argument("--stuck", type=int, default=1, help="the load enable's stuck value")
    verdicts = commands.add_parser("collect")
    verdicts.add_argument("--list", required=True)
    verdicts.add_argument("--stimulus", required=True)
    verdicts.add_argument("--record", required=True)
    verdicts.add_argument("--runs", required=True)
    verdicts.add_argument("--out", required=True)
    verdicts.add_argument("--json", required=True)
    verdicts.add_argument("--stuck", type=int, default=1, help="the load enables' stuck value that must be detected")
    options = parser.parse_args()
    if options.command == "list":
        return write_list(options.model, options.out)
    if options.command == "netlist":
        return netlist(options)
    return collect(options)


if __name__ == "__main__":
    sys.exit(main())
