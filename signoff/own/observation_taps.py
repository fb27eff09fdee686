#!/usr/bin/env python3
# Observation trees of a layout netlist: every live macro input pin's own net drives a tree of its macro
import argparse
import re
import sys
from collections import defaultdict

from netlist import Netlist

MAX_LEAVES = 8
TREE_CELL = re.compile(r"^observe_(\w+?)_t(\d+)_(flop|tie|x\d+)$")
GATE_CELL = re.compile(r"^observe_(\w+?)_gate$")
CONSTANT = re.compile(r"^\d*'[bh][01]$")


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb"))


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def macro_key(name):
    for pattern, prefix in ((r"u_ring\.g_macro\[(\d+)\]", "ring"), (r"g_bank\[(\d+)\]", "bank")):
        match = re.search(pattern, name)
        if match:
            return prefix + match.group(1)
    if "u_loop." in name:
        return "loop"
    return None


def plain(name):
    return name.lstrip("\\").rstrip()


def macro_pins(netlist, name):
    """A macro's pins bit by bit, its buses written most significant bit first"""
    pins = {}
    for pin, net in netlist.pins[name].items():
        if net.startswith("{"):
            bits = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = net
    return pins


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"MISS {text}")

    def constant(self, net):
        # a tie cell, directly or through buffers and inverters
        for _ in range(16):
            if CONSTANT.match(net):
                return True
            if net not in self.netlist.driver:
                return False
            name, _ = self.netlist.driver[net]
            cell = self.netlist.cells[name]
            if cell.startswith("sg13g2_tie"):
                return True
            if not (is_buffer(cell) or is_inverter(cell)):
                return False
            net = self.netlist.pins[name]["A"]
        return False

    def seen_through_buffers(self, net):
        """The net and every net that buffers and delay cells carry it to"""
        nets = [net]
        for current in nets:
            for name, pin in self.netlist.loads.get(current, []):
                if pin == "A" and is_buffer(self.netlist.cells[name]) and len(nets) < 64:
                    output = self.netlist.pins[name].get("X")
                    if output:
                        nets.append(output)
        return nets

    def tree_of(self, name):
        match = TREE_CELL.match(plain(name))
        return (match.group(1), int(match.group(2)), match.group(3)) if match else None

    def leaves(self, flop):
        """Nets that a tree reads, through its XOR cells and any buffer between them"""
        key, tree, _ = self.tree_of(flop)
        leaves = []
        stack = [self.netlist.pins[flop].get("D")]
        while stack:
            net = stack.pop()
            while net in self.netlist.driver and is_buffer(self.netlist.cells[self.netlist.driver[net][0]]):
                driver = self.netlist.driver[net][0]
                upstream = self.netlist.pins[driver]["A"]
                if upstream in self.netlist.driver and self.tree_of(self.netlist.driver[upstream][0]):
                    net = upstream
                else:
                    break
            driver = self.netlist.driver.get(net)
            found = self.tree_of(driver[0]) if driver else None
            if found and found[:2] == (key, tree) and found[2].startswith("x"):
                stack.extend(self.netlist.pins[driver[0]][pin] for pin in ("A", "B"))
            else:
                leaves.append(net)
        return leaves

    def reaches(self, net, target):
        """True if net follows target through buffers and an even number of inverters"""
        inversions = 0
        for _ in range(64):
            if net == target:
                return inversions % 2 == 0
            if net not in self.netlist.driver:
                return False
            name, _ = self.netlist.driver[net]
            cell = self.netlist.cells[name]
            if is_inverter(cell):
                inversions += 1
            elif not is_buffer(cell):
                return False
            net = self.netlist.pins[name]["A"]
        return False

    def clock_source(self, net):
        """The cell and pin that drive a clock net through the tree's buffers and inverter pairs"""
        inversions = 0
        for _ in range(64):
            if net not in self.netlist.driver:
                return None, None, inversions
            name, pin = self.netlist.driver[net]
            cell = self.netlist.cells[name]
            if is_buffer(cell) or cell.startswith("sg13g2_clkbuf"):
                net = self.netlist.pins[name]["A"]
            elif is_inverter(cell) or cell.startswith("sg13g2_clkinv"):
                inversions += 1
                net = self.netlist.pins[name]["A"]
            else:
                return name, pin, inversions
        return None, None, inversions

    def scan_only(self, flop):
        """Loads of the flop's Q through buffers and inverters, which hold and timing repairs put on
        the scan path: scan data pins and the scan-out muxes alone"""
        nets = [self.netlist.pins[flop].get("Q")]
        for net in nets:
            for name, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cells[name]
                if pin == "A" and (is_buffer(cell) or is_inverter(cell)) and len(nets) < 64:
                    output = self.netlist.pins[name].get("Y" if is_inverter(cell) else "X")
                    if output:
                        nets.append(output)
                    continue
                if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                    continue
                if re.match(r"scan_out\d+_mux$", plain(name)) and pin == "A1":
                    continue
                return f"{plain(name)}/{pin}"
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    options = parser.parse_args()
    netlist = Netlist(options.netlist)
    check = Check(netlist)
    test_mode = netlist.pad_net("test_mode", "p2c")

    macros = {name: macro_key(plain(name)) for name, cell in netlist.cells.items() if cell.startswith("RM_IHPSG13_")}
    flops = defaultdict(list)
    for name in netlist.cells:
        found = check.tree_of(name)
        if found and found[2] == "flop":
            flops[found[0]].append(name)
    if not macros:
        check.miss("no macro in the netlist")
    if not flops:
        check.miss("no observation flop in the netlist")

    # trees: flop, clock gate, scan path and leaves
    tree_nets = defaultdict(dict)
    gates = {}
    for key, names in sorted(flops.items()):
        for flop in sorted(names):
            label = plain(flop)
            pins = netlist.pins[flop]
            if not netlist.cells[flop].startswith("sg13g2_sdf"):
                check.miss(f"{label} is a {netlist.cells[flop]}, not a scan flop")
            gate, gate_pin, inversions = check.clock_source(pins.get("CLK", ""))
            if gate is None or not GATE_CELL.match(plain(gate)) or gate_pin != "GCLK" or inversions % 2:
                check.miss(f"{label}: clock not from an observation gate ({gate and plain(gate)})")
            else:
                gates[gate] = key
            if not check.constant(pins.get("RESET_B", "")):
                check.miss(f"{label}: RESET_B not tied")
            wrong = check.scan_only(flop)
            if wrong:
                check.miss(f"{label}: Q drives {wrong}, not only the scan path")
            leaves = check.leaves(flop)
            if not 1 <= len(leaves) <= MAX_LEAVES:
                check.miss(f"{label}: {len(leaves)} inputs, not 1 to {MAX_LEAVES}")
            for net in leaves:
                tree_nets[key].setdefault(net, []).append(label)
    for gate, key in sorted(gates.items()):
        pins = netlist.pins[gate]
        if not netlist.cells[gate].startswith("sg13g2_slgcp") and not netlist.cells[gate].startswith("sg13g2_lgcp"):
            check.miss(f"{plain(gate)} is a {netlist.cells[gate]}, not a clock gate")
        if not check.reaches(pins.get("GATE", ""), test_mode):
            check.miss(f"{plain(gate)}: GATE is not test_mode")
        if "SCE" in pins and not check.constant(pins["SCE"]):
            check.miss(f"{plain(gate)}: SCE is not tied")

    # every live input pin's own net is read by a tree of its macro
    pin_count = 0
    net_count = 0
    through_buffers = 0
    for macro, key in sorted(macros.items()):
        label = plain(macro)
        if key is None:
            check.miss(f"macro {label} has no observation key")
            continue
        nets = {}
        for pin, net in macro_pins(netlist, macro).items():
            if "_DOUT" in pin or pin.endswith("CLK") or not net:
                continue
            if pin.startswith(("VDD", "VSS")) or check.constant(net):
                continue
            nets.setdefault(net, []).append(pin)
            pin_count += 1
        net_count += len(nets)
        read = tree_nets.get(key, {})
        for net, pins in sorted(nets.items()):
            seen = [candidate for candidate in check.seen_through_buffers(net) if candidate in read]
            if not seen:
                check.miss(f"{label} {','.join(sorted(pins))}: net {plain(net)} drives no tree of {key}")
            elif seen[0] != net:
                through_buffers += 1
        for net, trees in sorted(read.items()):
            if not any(net in check.seen_through_buffers(pin_net) for pin_net in nets):
                check.miss(f"tree {trees[0]} reads {plain(net)}, not a live input net of {label}")
            if len(set(trees)) != len(trees):
                check.miss(f"tree {trees[0]} reads {plain(net)} twice")

    leaves = sum(len(nets) for nets in tree_nets.values())
    print(f"macros {len(macros)}, live input pins {pin_count} on {net_count} nets, "
          f"trees {sum(len(names) for names in flops.values())} with {leaves} inputs, "
          f"clock gates {len(gates)}, taps behind a branch buffer {through_buffers}")
    print(f"Observation taps: {'FAIL' if check.misses else 'PASS'}")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
