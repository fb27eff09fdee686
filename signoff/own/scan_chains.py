#!/usr/bin/env python3
# Scan chains of a layout netlist, traced from in_data[i] to out_data[i], written as simulator plusargs
import argparse
import sys

from netlist import Netlist

CHAINS = 8


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb"))


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def driven_by_port(netlist, net, port_net):
    """True if net follows port_net through buffers and an even number of inverters"""
    inversions = 0
    while net != port_net:
        if net not in netlist.driver:
            return False
        name, _ = netlist.driver[net]
        cell = netlist.cells[name]
        if is_inverter(cell):
            inversions += 1
        elif not is_buffer(cell):
            return False
        net = netlist.pins[name]["A"]
    return inversions % 2 == 0


def next_stops(netlist, net, test_mode):
    """Scan data pins, scan-out mux inputs and output pads reached from net through buffers and
    inverters, each with the number of inversions on the way"""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            pins = netlist.pins[name]
            if is_scan_flop(cell) and pin == "SCD":
                stops.append((name, inversions))
            elif cell.startswith("sg13g2_mux2") and pin == "A1" and driven_by_port(netlist, pins["S"], test_mode):
                stops.append((name, inversions))
            elif cell.startswith("sg13g2_IOPadOut") and pin == "c2p":
                stops.append((name, inversions))
            elif is_buffer(cell) and pin == "A":
                pending.append((pins["X"], inversions))
            elif is_inverter(cell) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
    return stops


def port_bit(port):
    return int(port[port.index("[") + 1:-1])


def trace(netlist, chain, test_mode):
    """Flops of the chain from scan-in to scan-out, whether it inverts, and the two ports"""
    scan_in = f"in_data[{chain}]"
    net = netlist.pad_net(scan_in, "p2c")
    members = []
    inversions = 0
    in_mux = False
    while True:
        stops = next_stops(netlist, net, test_mode)
        if not in_mux:
            stops = [stop for stop in stops if not netlist.cells[stop[0]].startswith("sg13g2_IOPad")]
        if len(stops) != 1:
            where = members[-1] if members else f"in_data[{chain}]"
            names = ", ".join(name for name, _ in stops) or "nothing"
            raise ValueError(f"chain {chain} after {where} reaches {names}")
        name, steps = stops[0]
        inversions += steps
        cell = netlist.cells[name]
        if is_scan_flop(cell):
            if in_mux:
                raise ValueError(f"chain {chain}: the scan-out mux {in_mux} feeds {name}")
            if name in members:
                raise ValueError(f"chain {chain} loops at {name}")
            members.append(name)
            net = netlist.pins[name].get("Q")
            if not net:
                raise ValueError(f"chain {chain}: {name} has no Q connection")
        elif cell.startswith("sg13g2_mux2"):
            in_mux = name
            net = netlist.pins[name]["X"]
        else:
            port = netlist.pins[name]["pad"]
            if port != f"out_data[{chain}]":
                raise ValueError(f"chain {chain} ends on {port}")
            return members, inversions % 2, scan_in, port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        test_mode = netlist.pad_net("test_mode", "p2c")
        scan_flops = {name for name, cell in netlist.cells.items() if is_scan_flop(cell)}
        chains = [trace(netlist, chain, test_mode) for chain in range(CHAINS)]
    except (ValueError, KeyError, OSError) as error:
        print(f"Scan chains: FAIL ({error})")
        return 1

    misses = []
    owner = {}
    for chain, (members, *_) in enumerate(chains):
        for name in members:
            if name in owner:
                misses.append(f"{name} is on chains {owner[name]} and {chain}")
            owner[name] = chain
    unstitched = sorted(scan_flops - set(owner))
    if unstitched:
        misses.append(f"{len(unstitched)} scan flops on no chain, first {unstitched[0]}")
    if not scan_flops:
        misses.append("no scan flops")

    for chain, (members, inverted, scan_in, scan_out) in enumerate(chains):
        print(f"chain {chain}: {len(members)} flops{', inverted' if inverted else ''}, scan-in {scan_in}, "
              f"scan-out {scan_out}, {members[0] if members else '-'} to {members[-1] if members else '-'}")
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print("Scan chains: FAIL")
        return 1

    with open(options.plusargs, "w") as plusargs:
        for chain, (members, inverted, scan_in, scan_out) in enumerate(chains):
            plusargs.write(f"+chain{chain}_length={len(members)} +chain{chain}_inverted={inverted} "
                           f"+chain{chain}_in={port_bit(scan_in)} +chain{chain}_out={port_bit(scan_out)}\n")
    print(f"Scan chains: PASS ({len(owner)} of {len(scan_flops)} scan flops on {CHAINS} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
