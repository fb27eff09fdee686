#!/usr/bin/env python3
# Copy of a layout netlist with one observation tap moved back upstream of the hold padding at its pin
import argparse
import re
import sys

from netlist import Netlist
from observation_taps import TREE_CELL, macro_pins, plain

PREFERRED = ("u_core.u_ring.g_macro[7].u_ram.u_macro", "A_ADDR[0]")


def is_padding(netlist, name):
    """A hold repair's cell: a delay cell, or a buffer that the repair named for hold"""
    return netlist.cells[name].startswith("sg13g2_dlygate") or bool(re.fullmatch(r"hold\d+", plain(name)))


def candidates(netlist):
    """Macro pins whose net comes from hold padding: the preferred pin, the ring macros' addresses, the rest"""
    found = []
    for name, cell in netlist.cells.items():
        if not cell.startswith("RM_IHPSG13_"):
            continue
        for pin, net in sorted(macro_pins(netlist, name).items()):
            driver = netlist.driver.get(net)
            if driver and is_padding(netlist, driver[0]):
                if (plain(name), pin) == PREFERRED:
                    rank = 0
                elif "u_ring." in name and pin.startswith("A_ADDR"):
                    rank = 1
                else:
                    rank = 2
                found.append((rank, plain(name), pin, net, driver[0]))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()
    netlist = Netlist(options.netlist)
    text = open(options.netlist).read()

    for _, macro, pin, net, delay in candidates(netlist):
        upstream = netlist.pins[delay]["A"]
        taps = [(name, tap_pin) for name, tap_pin in netlist.loads.get(net, [])
                if TREE_CELL.match(plain(name)) and tap_pin in ("A", "B", "D")]
        if not taps:
            continue
        name, tap_pin = taps[0]
        statement = re.search(rf"\b{netlist.cells[name]}\s+{re.escape(name)}\s*\((.*?)\);", text, re.S)
        if not statement:
            continue
        body = statement.group(1)
        changed = re.sub(rf"\.{tap_pin}\(\s*{re.escape(net)}\s*\)", f".{tap_pin}({upstream} )", body, count=1)
        if changed == body:
            continue
        text = text[:statement.start(1)] + changed + text[statement.end(1):]
        open(options.output, "w").write(text)
        print(f"moved {plain(name)}/{tap_pin} from {plain(net)} (at {macro} {pin}, driven by {plain(delay)}) "
              f"to {plain(upstream)}, upstream of the padding")
        return 0
    print("spoil: FAIL (no tap on a net driven by hold padding)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
