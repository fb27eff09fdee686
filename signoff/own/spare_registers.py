#!/usr/bin/env python3
# Copy of an ECO netlist in which every spare flop that an ECO put to use takes the instance name of
# the register that drives the same net in the synthesized netlist, so that the layout equivalence
# pairs them by name
import argparse
import re
import sys

from netlist import Netlist

SPARE_FLOP = re.compile(r"^spare_\d+_\d+_flop_[a-z]$")
REGISTER = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\w+)\s*\([^;]*?\.Q\(\s*(\\\S+ |[\w\[\]]+)\s*\)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("reference")
    parser.add_argument("output")
    options = parser.parse_args()
    netlist = Netlist(options.netlist)
    text = open(options.netlist).read()

    # registers of the synthesized netlist by the net their Q drives
    registers = {}
    for match in REGISTER.finditer(open(options.reference).read()):
        registers[match.group(3).strip()] = match.group(2)

    renamed = 0
    for name, cell in netlist.cells.items():
        if not SPARE_FLOP.match(name):
            continue
        q = netlist.pins[name].get("Q")
        if not q or not netlist.loads.get(q):
            continue
        partner = registers.get(q)
        if partner is None:
            print(f"spare registers: FAIL ({name} drives {q}, which no register of the reference drives)")
            return 1
        if partner in netlist.cells:
            print(f"spare registers: FAIL ({partner} is already an instance of the netlist)")
            return 1
        statement = re.compile(rf"^(\s*{cell}\s+){re.escape(name)}(\s*\()", re.M)
        text, count = statement.subn(lambda match: match.group(1) + partner + " " + match.group(2).lstrip(), text)
        if count != 1:
            print(f"spare registers: FAIL ({name} found {count} times)")
            return 1
        print(f"spare registers: {name} is {partner}")
        renamed += 1

    open(options.output, "w").write(text)
    print(f"spare registers: {renamed} spare flops named after their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
