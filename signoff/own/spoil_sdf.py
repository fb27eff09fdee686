#!/usr/bin/env python3
# Copy of an SDF with a hold race planted on the scan data of one flop, for the bad-input timed run
import argparse
import re
import sys

from netlist import Netlist
from scan_chains import trace


def sdf_name(name):
    return re.sub(r"([.\[\]$])", r"\\\1", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--hold", type=float, default=2.0, help="hold limit in ns, beyond any clock-to-output delay")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    members, *_ = trace(netlist, options.chain, netlist.pad_net("test_mode", "p2c"))
    victim = members[len(members) // 2]
    instance = f"(INSTANCE {sdf_name(victim)})"

    hold = re.compile(r"^(\s*\(HOLD \((?:posedge|negedge) SCD\) \(posedge CLK\) )\([^)]*\)\)")
    changed = 0
    inside = False
    with open(options.sdf) as source, open(options.output, "w") as output:
        for line in source:
            if line.strip().startswith("(INSTANCE"):
                inside = line.strip() == instance
            if inside and hold.match(line):
                line = hold.sub(lambda match: f"{match.group(1)}({options.hold}::{options.hold}))", line)
                changed += 1
            output.write(line)
    if changed != 2:
        print(f"found {changed} scan data hold checks of {victim}, expected 2")
        return 1
    print(f"hold on the scan data of {victim} (chain {options.chain}, flop {len(members) // 2 + 1}) "
          f"raised to {options.hold} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
