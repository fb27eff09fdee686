#!/usr/bin/env python3
"""Writes the generated tables of the integration notes from the final layout and the hand-off check."""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "signoff", "own"))
from keepout import keepout_box  # noqa: E402
from netlist import Netlist  # noqa: E402
from scan_chains import CHAINS, trace  # noqa: E402

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIDES = ("south", "east", "north", "west")
MODES = ("func", "mbist", "scan_shift", "scan_capture")
PORT_GROUPS = (
    ("input_link", "``in_data``, ``in_valid``", "``link_clk``"),
    ("output_link", "``out_data``, ``out_valid``", "``link_clk``"),
    ("spi_inputs", "``spi_cs_n``, ``spi_mosi``", "``spi_sclk``"),
    ("spi_output", "``spi_miso``", "``spi_sclk``"),
    ("resets", "``rst_n``, ``link_rst_n``", "bound of 7.519 ns"),
)


def fail(message):
    raise SystemExit(f"integration tables: {message}")


def read_layout(def_file):
    """Die, core, pads with their bond pads, and port directions, from the final DEF"""
    die = None
    rows = []
    components = {}
    directions = {}
    port_of_pad = {}
    section = None
    with open(def_file) as lines:
        for line in lines:
            line = line.strip()
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line):
                die = (int(match.group(1)), int(match.group(2)))
            elif match := re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line):
                x, y, count, step = map(int, match.groups())
                rows.append((x, y, x + count * step))
            elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                if match := re.match(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) \S+ ;", line):
                    name, cell, x, y = match.groups()
                    if cell.startswith(("sg13g2_IOPad", "bondpad")):
                        components[name] = (cell, int(x), int(y))
            elif section == "PINS":
                if match := re.match(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", line):
                    name, direction, use = match.groups()
                    if use == "SIGNAL":
                        directions[name] = direction.lower()
            elif section in ("SPECIALNETS", "NETS") and line.startswith("- "):
                port = re.search(r"\( PIN (\S+) \)", line)
                pad = re.search(r"\( (u_pad_\S+) pad \)", line)
                if port and pad:
                    port_of_pad[pad.group(1)] = port.group(1)
    if not die or not rows:
        fail(f"no DIEAREA or ROW in {def_file}")
    row_height = sorted({y for _, y, _ in rows})[1] - min(y for _, y, _ in rows)
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(end for _, _, end in rows), max(y for _, y, _ in rows) + row_height)

    pads = []
    for name, (cell, x, y) in components.items():
        if not cell.startswith("sg13g2_IOPad"):
            continue
        if f"IO_BOND_{name}" not in components:
            fail(f"pad {name} has no bond pad")
        _, bond_x, bond_y = components[f"IO_BOND_{name}"]
        centre = (bond_x + 35 * units, bond_y + 35 * units)
        distances = {"south": centre[1], "north": die[1] - centre[1], "west": centre[0], "east": die[0] - centre[0]}
        side = min(distances, key=distances.get)
        if cell in SUPPLY_CELLS:
            signal, direction = SUPPLY_CELLS[cell], "supply"
        elif name in port_of_pad:
            signal = port_of_pad[name]
            direction = directions[signal]
        else:
            fail(f"signal pad {name} is on no port")
        pads.append({"name": name, "cell": cell, "signal": signal, "direction": direction, "side": side,
                     "centre": tuple(value / units for value in centre)})
    ports = set(port_of_pad.values())
    if ports != set(directions):
        fail(f"ports without a pad: {sorted(set(directions) - ports)}")
    return [value / units for value in die], [value / units for value in core], pads


def prose(text):
    return textwrap.wrap(text, 100)


def list_table(header, rows, widths=None, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def outline_block(die, core, keepout, layout_run):
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    rows = [
        ["Die", "0, 0", f"{die[0]:.2f}, {die[1]:.2f}", f"{die[0]:.2f} x {die[1]:.2f}"],
        ["Core", f"{core[0]:.2f}, {core[1]:.2f}", f"{core[2]:.2f}, {core[3]:.2f}",
         f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}"],
        ["Keep-out", f"{keepout[0]:.2f}, {keepout[1]:.2f}", f"{keepout[2]:.2f}, {keepout[3]:.2f}",
         f"{width:.2f} x {height:.2f}"],
    ]
    return list_table(["Area", "Lower left (um)", "Upper right (um)", "Size (um)"], rows, [16, 28, 28, 28]) + [
        "", f"Read from the final DEF of {layout_run}."]


def pads_block(pads, layout_run):
    lines = []
    order = {"south": lambda pad: pad["centre"][0], "north": lambda pad: pad["centre"][0],
             "west": lambda pad: pad["centre"][1], "east": lambda pad: pad["centre"][1]}
    for side in SIDES:
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=order[side])
        rows = [[str(number), f"``{pad['signal']}``", pad["direction"], f"``{pad['cell']}``", f"``{pad['name']}``",
                 f"{pad['centre'][0]:.1f}, {pad['centre'][1]:.1f}"] for number, pad in enumerate(on_side, 1)]
        lines += list_table(["No.", "Signal", "Direction", "Pad cell", "Instance", "Bond pad centre (um)"], rows,
                            [6, 18, 10, 24, 24, 18], f"{side.capitalize()} side, {len(on_side)} pads")
        lines.append("")
    counts = {direction: sum(pad["direction"] == direction for pad in pads) for direction in ("input", "output", "supply")}
    lines += prose(f"Read from the final DEF of {layout_run}: {len(pads)} pads, {counts['input']} inputs, "
                   f"{counts['output']} outputs and {counts['supply']} supply pads.")
    return lines


def chains_block(netlist_file, layout_run):
    netlist = Netlist(netlist_file)
    test_mode = netlist.pad_net("test_mode", "p2c")
    rows = []
    for chain in range(CHAINS):
        members, inverted, scan_in, scan_out = trace(netlist, chain, test_mode)
        rows.append([str(chain), f"``{scan_in}``", f"``{scan_out}``", f"{len(members):,}", "yes" if inverted else "no"])
    total = sum(int(row[3].replace(",", "")) for row in rows)
    return list_table(["Chain", "Scan-in", "Scan-out", "Flops", "Inverted"], rows, [12, 22, 22, 22, 22]) + [
        "", f"Traced in the final netlist of {layout_run}, {total:,} flops in all."]


def read_timing(check_dir, mode, corner):
    path = os.path.join(check_dir, f"timing_{mode}_{corner}.txt")
    if not os.path.exists(path):
        fail(f"no hand-off timing {path}: run the hand-off check first")
    results = {"port": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[0] == "port":
                results["port"][words[1]] = words[2:]
            else:
                results[words[0]] = float(words[1])
    return results


def slack(value):
    return "none" if value == "-" else f"{float(value):+.2f}"


def pin_timing_block(check_dir, check_run):
    slow, fast = read_timing(check_dir, "func", "slow"), read_timing(check_dir, "func", "fast")
    rows = []
    for name, ports, clock in PORT_GROUPS:
        if name not in slow["port"] or name not in fast["port"]:
            fail(f"no pin timing of {name}")
        rows.append([ports, clock, *map(slack, slow["port"][name]), *map(slack, fast["port"][name])])
    return list_table(["Ports", "Against", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"], rows,
                      [28, 20, 13, 13, 13, 13]) + [
        "", *prose(f"Slack in ns in the ``func`` mode, from the views of {check_run} (netlist, SPEF at the "
                   "corner's RC, SDC). None means that no path is timed, because hold is not checked on the resets.")]


def mode_timing_block(check_dir, check_run):
    rows = []
    for mode in MODES:
        slow, fast = read_timing(check_dir, mode, "slow"), read_timing(check_dir, mode, "fast")
        rows.append([f"``{mode}``", *(f"{value:+.3f}" for value in
                                      (slow["setup"], slow["hold"], fast["setup"], fast["hold"]))])
    return list_table(["Mode", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"], rows,
                      [24, 19, 19, 19, 19]) + [
        "", f"Worst slack in ns over all paths, from the views of {check_run}."]


def power_block(report_file, gds_file, signoff_run):
    """Power and drop from a whole sign-off run of this GDS, or none"""
    with open(gds_file, "rb") as gds:
        gds_sum = hashlib.sha256(gds.read()).hexdigest()
    report = None
    if os.path.exists(report_file):
        with open(report_file) as text:
            report = json.load(text)
        if report.get("early") or report.get("not_run") or gds_sum not in report.get("inputs", {}).values():
            report = None
    figures = report["figures"] if report else {}
    rows = []
    for label, name, unit in (("Power at the power-virus workload", "power_mw", " mW"),
                              ("Worst static drop, share of the supply", "ir_drop_pct", "%"),
                              ("Worst static drop", "ir_drop_mv", " mV")):
        value = f"{figures[name]:.3g}{unit}" if name in figures else "not measured yet"
        rows.append([label, value])
    source = f"From {signoff_run}." if report else "No whole sign-off run of this GDS has measured them yet."
    return list_table(["Figure", "Value"], rows, [60, 40]) + ["", source]


def spares_block(def_file, layout_run):
    """Spare-cell groups with their place and contents, from the final DEF"""
    groups = {}
    units = None
    section = None
    with open(def_file) as lines:
        for line in lines:
            line = line.strip()
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif re.match(r"COMPONENTS \d+ ;", line):
                section = "COMPONENTS"
            elif line == "END COMPONENTS":
                break
            elif section and (match := re.match(r"- (spare_(\d+)_(\d+))_\w+ (sg13g2_\w+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)):
                name, column, row, master, x, y = match.groups()
                group = groups.setdefault(name, {"grid": (int(column), int(row)), "cells": [], "places": []})
                group["cells"].append(master.removeprefix("sg13g2_"))
                group["places"].append((int(x), int(y)))
    if not groups or not units:
        fail(f"no spare-cell groups in {def_file}")
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: item[1]["grid"]):
        xs = [x for x, _ in group["places"]]
        ys = [y for _, y in group["places"]]
        counts = {master: group["cells"].count(master) for master in sorted(set(group["cells"]))}
        contents = ", ".join(f"{count} {master}" if count > 1 else master for master, count in counts.items())
        rows.append([f"``{name}``", f"{min(xs) / units:.1f}, {min(ys) / units:.1f}",
                     f"{max(xs) / units:.1f}, {max(ys) / units:.1f}", str(len(group["cells"])), contents])
    total = sum(int(row[3]) for row in rows)
    return list_table(["Group", "Lowest cell origin (um)", "Highest cell origin (um)", "Cells", "Contents"], rows,
                      [18, 18, 18, 8, 38]) + [""] + prose(
        f"Read from the final DEF of {layout_run}: {len(rows)} groups, {total} cells with their tie cells.")


def replace_block(text, name, lines):
    pattern = re.compile(rf"(\.\. generated {name}\n)(.*?)(\n\.\. end of generated {name}\n)", re.S)
    if not pattern.search(text):
        fail(f"no generated block {name} in the notes")
    return pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n" + match.group(3), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/fll_chip", help="folder of the final layout")
    parser.add_argument("--check", default="build/handoff-check", help="folder of the hand-off check")
    parser.add_argument("--signoff", default="build/signoff/fll_chip/report.json")
    parser.add_argument("--layout-run", required=True, help="name of the layout run, such as 'route 3'")
    parser.add_argument("--check-run", required=True, help="name of the hand-off check run")
    parser.add_argument("--signoff-run", default="the sign-off run", help="name of the sign-off run")
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"))
    options = parser.parse_args()

    final_def = os.path.join(options.build, "final.def")
    die, core, pads = read_layout(final_def)
    keepout = keepout_box(final_def)
    with open(options.notes) as notes:
        text = notes.read()
    blocks = {
        "outline": outline_block(die, core, keepout, options.layout_run),
        "pads": pads_block(pads, options.layout_run),
        "chains": chains_block(os.path.join(options.build, "final.v"), options.layout_run),
        "spares": spares_block(final_def, options.layout_run),
        "pin timing": pin_timing_block(options.check, options.check_run),
        "mode timing": mode_timing_block(options.check, options.check_run),
        "power": power_block(options.signoff, os.path.join(options.build, "final.gds"), options.signoff_run),
    }
    for name, lines in blocks.items():
        text = replace_block(text, name, lines)
    with open(options.notes, "w") as notes:
        notes.write(text)
    print(f"integration tables: {len(blocks)} blocks written, {len(pads)} pads, die {die[0]:.2f} x {die[1]:.2f} um")


if __name__ == "__main__":
    main()
