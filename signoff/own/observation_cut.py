#!/usr/bin/env python3
# Copy of a layout netlist whose observation flops drive nothing: the scan data pins and scan-out mux
# inputs that they feed are tied low instead
import argparse
import re
import sys

from netlist import Netlist
from observation_taps import TREE_CELL, is_buffer, is_inverter, plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()
    netlist = Netlist(options.netlist)
    text = open(options.netlist).read()

    outputs = set()
    for name in netlist.cells:
        found = TREE_CELL.match(plain(name))
        if found and found.group(3) == "flop":
            outputs.add(netlist.pins[name]["Q"])
    if not outputs:
        print("observation cut: FAIL (no observation flop)")
        return 1

    # The scan path runs on through hold padding and repair buffers, inverters among them, so the
    # pins at its end are the ones cut.
    ends = []
    nets = sorted(outputs)
    for net in nets:
        for name, pin in netlist.loads.get(net, []):
            if pin == "A" and is_buffer(netlist.cells[name]):
                nets.append(netlist.pins[name]["X"])
            elif pin == "A" and is_inverter(netlist.cells[name]):
                nets.append(netlist.pins[name]["Y"])
            else:
                ends.append((net, name, pin))

    cut = 0
    for net, name, pin in ends:
        if pin not in ("SCD", "A1"):
            print(f"observation cut: FAIL ({plain(name)}/{pin} reads an observation flop)")
            return 1
        statement = re.search(rf"\b{netlist.cells[name]}\s+{re.escape(name)}\s*\((.*?)\);", text, re.S)
        body = statement.group(1)
        changed = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b0)", body, count=1)
        if changed == body:
            print(f"observation cut: FAIL (no connection {plain(name)}/{pin} to {plain(net)})")
            return 1
        text = text[:statement.start(1)] + changed + text[statement.end(1):]
        cut += 1
    open(options.output, "w").write(text)
    print(f"observation cut: {len(outputs)} observation flops, {cut} scan pins tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
