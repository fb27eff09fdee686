#!/usr/bin/env python3
# Planted faults for the pattern simulation: one expected bit flipped in the STIL file's scan or
# functional pattern, or one inverter of the final netlist made a buffer where the first pattern tests it
import argparse
import json
import re
import sys


def flip_bit(source, target):
    lines = open(source).read().split("\n")
    # The second load carries the unload of pattern 0.
    start = next(index for index, line in enumerate(lines) if line.strip().startswith('"pattern 1": Call "load_unload"'))
    for index in range(start + 1, len(lines)):
        match = re.match(r'^(\s*"out_data\[\d+\]" = )([LHX]+);$', lines[index])
        if not match:
            continue
        data = match.group(2)
        position = next((where for where, code in enumerate(data) if code != "X"), None)
        if position is None:
            continue
        flipped = "L" if data[position] == "H" else "H"
        lines[index] = match.group(1) + data[:position] + flipped + data[position + 1:] + ";"
        open(target, "w").write("\n".join(lines))
        print(f"flipped unload bit {position} of pattern 0 on line {index + 1}: {data[position]} to {flipped}")
        return 0
    print("spoil: FAIL (no known unload bit of pattern 0)")
    return 1


def flip_functional(source, target):
    lines = open(source).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith('Pattern "functional_link"'))
    for index in range(start + 1, len(lines)):
        match = re.match(r'^(\s*V \{ .*"all_outputs" = )([LHX]+)(; \})$', lines[index])
        if match and match.group(2)[0] == "H":
            data = match.group(2)
            lines[index] = match.group(1) + "L" + data[1:] + match.group(3)
            open(target, "w").write("\n".join(lines))
            print(f"flipped out_valid of the first result beat of the functional pattern on line {index + 1}")
            return 0
    print("spoil: FAIL (no result beat in the functional pattern)")
    return 1


def change_gate(source, target, model_path, status_path):
    text = open(source).read()
    cells = dict((instance, cell) for cell, instance in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", text, re.M))
    loads = {}
    for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", text):
        if pin not in ("Y", "X", "Q", "Q_N"):
            loads.setdefault(net.strip(), []).append(pin)
    model = json.load(open(model_path))
    with open(status_path) as status_file:
        status = [-1 if word == "-" else int(word[1:]) for word in status_file.read().split()]
    for index, fault in enumerate(model["classes"]):
        name = model["names"][fault["node"]]
        # Inverter faults collapse onto the input pin, so either pin can stand for the cell.
        if status[index] != 0 or not name.endswith(("/A", "/Y")):
            continue
        instance = name[:-2]
        if instance not in cells:
            instance = "\\" + instance
        cell = cells.get(instance, "")
        match = re.fullmatch(r"sg13g2_inv_(\d+)", cell)
        if not match:
            continue
        buffer = f"sg13g2_buf_{match.group(1)}"
        found = list(re.finditer(rf"^\s*{cell}\s+{re.escape(instance)}\s*\(.*?\);", text, flags=re.M | re.S))
        if len(found) != 1:
            continue
        # Only an inverter that feeds flop D pins alone is taken, so that the shift and the chain
        # test are untouched and the capture must find the change.
        output = re.search(r"\.Y\(([^)]*)\)", found[0].group(0))
        if not output or set(loads.get(output.group(1).strip(), ["none"])) != {"D"}:
            continue
        # the buffer's output pin is X
        statement = found[0].group(0).replace(cell, buffer, 1).replace(".Y(", ".X(")
        open(target, "w").write(text[:found[0].start()] + statement + text[found[0].end():])
        print(f"changed {instance} from {cell} to {buffer}; pattern 0 detects {name} stuck at {fault['stuck']}")
        return 0
    print("spoil: FAIL (no inverter that pattern 0 tests)")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["flip-bit", "flip-functional", "change-gate"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--model")
    parser.add_argument("--status")
    options = parser.parse_args()
    if options.kind == "flip-bit":
        return flip_bit(options.source, options.target)
    if options.kind == "flip-functional":
        return flip_functional(options.source, options.target)
    return change_gate(options.source, options.target, options.model, options.status)


if __name__ == "__main__":
    sys.exit(main())
