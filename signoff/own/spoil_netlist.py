#!/usr/bin/env python3
# Copies a layout netlist with one planted fault, for the bad-input runs of the own checks
import argparse
import re
import sys

from netlist import Netlist
from scan_chains import is_buffer, is_inverter, trace


def statement_span(text, cell, name):
    """Start and end of the instance statement of name in the netlist text"""
    match = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise ValueError(f"instance {name} not found")
    return match.start(), text.index(";", match.start())


def reconnect(text, netlist, name, pin, net):
    start, end = statement_span(text, netlist.cells.get(name, ""), name)
    if net.startswith("\\"):
        net += " "
    statement = text[start:end]
    pattern = re.compile(r"\." + pin + r"\s*\((?:\\\S+\s|[^()])*\)")
    if len(pattern.findall(statement)) != 1:
        raise ValueError(f"{name} has no single pin {pin}")
    statement = pattern.sub(lambda _: f".{pin}({net})", statement)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["cut-scan", "swap-scan", "drop-reset"])
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--instance", help="register whose reset is dropped; default the one that drives out_valid")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    netlist = Netlist(options.netlist)

    # A link in the middle of the chain is cut (scan data left open), or two neighbours take each
    # other's scan data, so that one flop shifts into itself and drops out of the chain.
    if options.fault in ("cut-scan", "swap-scan"):
        members, *_ = trace(netlist, options.chain, netlist.pad_net("test_mode", "p2c"))
        middle = len(members) // 2
        first, second = members[middle], members[middle + 1]
        if options.fault == "cut-scan":
            text = reconnect(text, netlist, first, "SCD", "")
            print(f"cut: scan data of {first} (chain {options.chain}, flop {middle + 1}) left open")
        else:
            first_net = netlist.pins[first]["SCD"]
            second_net = netlist.pins[second]["SCD"]
            text = reconnect(text, netlist, first, "SCD", second_net)
            text = reconnect(text, netlist, second, "SCD", first_net)
            print(f"swapped: scan data of {first} and {second} (chain {options.chain}, flops {middle + 1} and {middle + 2})")
    else:
        instance = options.instance
        net = netlist.pad_net("out_valid", "c2p")
        while instance is None:
            name, _ = netlist.driver[net]
            if is_buffer(netlist.cells[name]) or is_inverter(netlist.cells[name]):
                net = netlist.pins[name]["A"]
            else:
                instance = name
        text = reconnect(text, netlist, instance, "RESET_B", "")
        print(f"dropped: reset of {instance}")

    with open(options.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
