#!/usr/bin/env python3
# Planted faults for the pattern simulation: one expected bit flipped in the STIL file's scan or
# functional pattern, one inverter of the final netlist made a buffer where the first pattern tests it,
# the hold padding cell at a macro pin stuck where the patterns must see it, or a revision bit moved
# to the other tie cell of its pair
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "own"))
from netlist import Netlist  # noqa: E402

# The router's hold repair names the cells it adds hold<N>.
HOLD_PREFIX = "hold"
CHAIN_TEST = "chain test"
REVISION_TIE = re.compile(r"\\?u_core\.u_spi_regs\.g_revision\[(\d+)\]\.u_tie\.u_(high|low)")
TIE_OUTPUT = {"high": "L_HI", "low": "L_LO"}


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


def read_classes(path, model):
    """Each collapsed class's verdict and its detecting pattern (None, a number or the chain test)"""
    lines = [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    if len(lines) != len(model["classes"]):
        raise ValueError(f"{path} lists {len(lines)} classes, the model has {len(model['classes'])}")
    verdicts = []
    for index, (line, fault) in enumerate(zip(lines, model["classes"])):
        fields = line.split(" ", 3)
        if len(fields) != 4 or fields[0] != model["names"][fault["node"]] or fields[1] != str(fault["stuck"]):
            raise ValueError(f"{path}: class {index} is not {model['names'][fault['node']]} "
                             f"stuck-at-{fault['stuck']}: {line[:120]}")
        match = re.fullmatch(r"(detected|detected: reset pattern) pattern (\d+)", fields[3])
        if match:
            verdicts.append((match.group(1), int(match.group(2))))
        elif fields[3] == "detected: chain test":
            verdicts.append((fields[3], CHAIN_TEST))
        else:
            verdicts.append((fields[3], None))
    return verdicts


def pin_driver(netlist, macro, pin):
    """The net at a macro's pin and its driver, or a reason why there is none"""
    instance = next((name for name in (macro, "\\" + macro) if name in netlist.cells), None)
    if instance is None:
        return None, f"no macro {macro}"
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    value = netlist.pins[instance].get(match.group(1) if match else pin, "")
    nets = [net.strip() for net in value[1:-1].split(",")] if value.startswith("{") else [value]
    bit = int(match.group(2)) if match else 0
    if not value or bit >= len(nets) or (match and not value.startswith("{")):
        return None, f"{instance} has no net at {pin}: {value[:80]!r}"
    # a concatenation lists the most significant bit first
    net = nets[len(nets) - 1 - bit]
    if net not in netlist.driver:
        return None, f"net {net} at {pin} of {instance} has no driver"
    driver, output = netlist.driver[net]
    return (instance, net, driver, output), None


def is_padding(netlist, driver):
    cell = netlist.cells[driver]
    return cell.startswith("sg13g2_dlygate") or (cell.startswith("sg13g2_buf_") and driver.startswith(HOLD_PREFIX))


def stuck_padding(source, target, model_path, classes_path, macro, pin, run_path):
    netlist = Netlist(source)

    # The given pin, or else the first ring macro address pin behind hold padding, ring macro 7's
    # bit 0 first: the layout decides which address bits need padding.
    if pin:
        candidates = [(macro or "u_core.u_ring.g_macro[7].u_ram.u_macro", pin)]
    else:
        candidates = [(f"u_core.u_ring.g_macro[{ring}].u_ram.u_macro", f"A_ADDR[{bit}]")
                      for ring in range(7, -1, -1) for bit in range(8)]
    chosen = None
    for candidate_macro, candidate_pin in candidates:
        found, reason = pin_driver(netlist, candidate_macro, candidate_pin)
        if found is None:
            print(f"spoil: FAIL ({reason})")
            return 1
        instance, net, driver, output = found
        cell = netlist.cells[driver]
        print(f"{candidate_pin} of {instance} is on net {net}, driven by {cell} {driver} ({output})")
        if is_padding(netlist, driver):
            chosen = (candidate_pin, instance, net, driver, output, cell)
            break
        if len(candidates) == 1:
            print(f"spoil: FAIL ({cell} {driver} drives {candidate_pin} of {instance}, and it is no hold padding cell)")
            return 1
    if chosen is None:
        print(f"spoil: FAIL (none of the {len(candidates)} pins is driven by a hold padding cell)")
        return 1
    pin, instance, net, driver, output, cell = chosen

    # both faults of the padding cell's output, through their collapsed classes
    model = json.load(open(model_path))
    site = f"{driver}/{output}"
    if site not in model["site_classes"]:
        print(f"spoil: FAIL ({site} has no faults in the model)")
        return 1
    verdicts = read_classes(classes_path, model)
    found = []
    for stuck, index in enumerate(model["site_classes"][site]):
        verdict, pattern = verdicts[index]
        representative = model["names"][model["classes"][index]["node"]]
        print(f"{site} stuck-at-{stuck}: class of {representative} stuck-at-{model['classes'][index]['stuck']}, "
              f"{verdict}" + (f" pattern {pattern}" if isinstance(pattern, int) else ""))
        if pattern is not None:
            found.append((-1 if pattern == CHAIN_TEST else pattern, stuck, pattern))
    if len(found) != 2:
        print(f"spoil: FAIL ({2 - len(found)} of the two faults of {site} undetected)")
        return 1

    # The first detecting pattern picks the stuck value. The padding cell stays, with its output
    # open, so that the SDF still matches every cell, and a tie cell drives the pin's net.
    _, stuck, pattern = min(found)
    text = open(source).read()
    found_statements = list(re.finditer(rf"^\s*{re.escape(cell)}\s+{re.escape(driver)}\s*\(.*?\);", text,
                                        flags=re.M | re.S))
    if len(found_statements) != 1:
        print(f"spoil: FAIL ({len(found_statements)} statements of {driver} in {source})")
        return 1
    statement = found_statements[0]
    opened, count = re.subn(rf"\.{output}\(\s*{re.escape(net)}\s*\)", f".{output}()", statement.group(0))
    if count != 1:
        print(f"spoil: FAIL (no .{output}({net}) in the statement of {driver})")
        return 1
    tie = "sg13g2_tiehi planted_stuck_high (.L_HI" if stuck else "sg13g2_tielo planted_stuck_low (.L_LO"
    open(target, "w").write(text[:statement.start()] + opened + f"\n {tie}({net} ));" + text[statement.end():])
    if pattern == CHAIN_TEST:
        loads, label = "+first_load=0 +last_load=0", CHAIN_TEST
    else:
        loads, label = f"+first_load={pattern + 1} +last_load={pattern + 1}", f"pattern {pattern}"
    open(run_path, "w").write(f"{loads}\n{label}\n")
    print(f"tied {net} to {stuck} in place of {driver}/{output}; {label} detects it first")
    return 0


def stuck_revision(source, target, model_path, classes_path, bit, run_path):
    netlist = Netlist(source)
    pairs = {}
    for name in netlist.cells:
        match = REVISION_TIE.fullmatch(name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not pairs:
        print(f"spoil: FAIL (no revision tie cells in {source})")
        return 1

    # The bit's net is on the tie cell of its value, and the other cell's output is open. A bit
    # whose pair is not whole, or whose nets say otherwise, is reported and passed over.
    chosen = None
    for number in sorted(pairs) if bit is None else [bit]:
        pair = pairs.get(number, {})
        nets = {side: netlist.pins[name].get(TIE_OUTPUT[side], "") for side, name in pair.items()}
        loaded = [side for side, net in nets.items() if net and netlist.loads.get(net)]
        if len(pair) != 2 or len(loaded) != 1:
            print(f"revision bit {number}: " + ", ".join(f"{pair[side]} on {nets[side] or 'nothing'} "
                                                        f"with {len(netlist.loads.get(nets[side], []))} loads"
                                                        for side in sorted(pair)) +
                  (" (no pair)" if not pair else "") + ", passed over")
            if bit is not None:
                print(f"spoil: FAIL (revision bit {number} is not on a whole tie pair with one loaded output)")
                return 1
            continue
        value_side = loaded[0]
        other_side = "low" if value_side == "high" else "high"
        chosen = (number, value_side, pair[value_side], nets[value_side], pair[other_side], nets[other_side])
        break
    if chosen is None:
        print(f"spoil: FAIL (none of the {len(pairs)} revision bits is on a whole tie pair)")
        return 1
    number, value_side, value_cell, net, other_cell, other_net = chosen
    value = int(value_side == "high")
    loads = ", ".join(f"{load}/{pin}" for load, pin in netlist.loads[net])
    print(f"revision bit {number} reads {value}: {value_cell} drives {net} ({loads}), {other_cell} is open")

    # The bit's tie output stuck at the other value must be detected.
    model = json.load(open(model_path))
    site = f"{value_cell}/{TIE_OUTPUT[value_side]}"
    if site not in model["site_classes"]:
        print(f"spoil: FAIL ({site} has no faults in the model)")
        return 1
    index = model["site_classes"][site][1 - value]
    verdict, pattern = read_classes(classes_path, model)[index]
    representative = model["names"][model["classes"][index]["node"]]
    print(f"{site} stuck-at-{1 - value}: class of {representative} stuck-at-{model['classes'][index]['stuck']}, "
          f"{verdict}" + (f" pattern {pattern}" if isinstance(pattern, int) else ""))
    if pattern is None:
        print(f"spoil: FAIL ({site} stuck-at-{1 - value} undetected)")
        return 1

    # The two cells swap their nets, as a metal change of the bit would do, so that every cell stays
    # for the SDF and the bit's loads see the other value.
    text = open(source).read()
    for cell, pin, old, new in ((value_cell, TIE_OUTPUT[value_side], net, other_net),
                                (other_cell, TIE_OUTPUT[other_side], other_net, net)):
        found = list(re.finditer(rf"^\s*\w+\s+{re.escape(cell)}\s*\(.*?\);", text, flags=re.M | re.S))
        if len(found) != 1:
            print(f"spoil: FAIL ({len(found)} statements of {cell} in {source})")
            return 1
        statement = found[0].group(0)
        changed, count = re.subn(rf"\.{pin}\(\s*{re.escape(old)}\s*\)", f".{pin}({new})", statement)
        if count != 1:
            print(f"spoil: FAIL (no .{pin}({old}) in the statement of {cell})")
            return 1
        text = text[:found[0].start()] + changed + text[found[0].end():]
    open(target, "w").write(text)
    if pattern == CHAIN_TEST:
        loads, label = "+first_load=0 +last_load=0", CHAIN_TEST
    else:
        loads, label = f"+first_load={pattern + 1} +last_load={pattern + 1}", f"pattern {pattern}"
    open(run_path, "w").write(f"{loads}\n{label}\n")
    print(f"moved {net} from {value_cell} to {other_cell}, so revision bit {number} reads {1 - value}; "
          f"{label} detects it first")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["flip-bit", "flip-functional", "change-gate", "stuck-padding",
                                         "stuck-revision"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--model")
    parser.add_argument("--status")
    parser.add_argument("--classes")
    parser.add_argument("--macro", help="stuck-padding: the macro of --pin, ring macro 7 by default")
    parser.add_argument("--pin", help="stuck-padding: the pin, such as A_ADDR[0]; without it the ring macros' address pins")
    parser.add_argument("--bit", type=int, help="stuck-revision: the revision bit, else the first on a whole tie pair")
    parser.add_argument("--run", help="stuck-padding and stuck-revision: writes the run's load plusargs and the "
                                      "label of its miss")
    options = parser.parse_args()
    if options.kind in ("stuck-padding", "stuck-revision"):
        try:
            if options.kind == "stuck-revision":
                return stuck_revision(options.source, options.target, options.model, options.classes, options.bit,
                                      options.run)
            return stuck_padding(options.source, options.target, options.model, options.classes, options.macro,
                                 options.pin, options.run)
        except (OSError, ValueError, KeyError) as error:
            print(f"spoil: FAIL ({error})")
            return 1
    if options.kind == "flip-bit":
        return flip_bit(options.source, options.target)
    if options.kind == "flip-functional":
        return flip_functional(options.source, options.target)
    return change_gate(options.source, options.target, options.model, options.status)


if __name__ == "__main__":
    sys.exit(main())
