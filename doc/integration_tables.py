#!/usr/bin/env python3
"""Writes the generated tables of the integration notes from one configuration's final layout and checks."""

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
RELEASED = "fll_chip64b"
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


POWER_GROUPS = (
    ("SRAM macros with their full-rate access power, estimate", "macro_power_mw"),
    ("Clock network", "clock_power_mw"),
    ("Sequential cells", "sequential_power_mw"),
    ("Combinational logic", "combinational_power_mw"),
    ("Pads", "pad_power_mw"),
)


def signoff_report(report_file, gds_file):
    """The report of a whole sign-off run of this GDS, or None"""
    if not os.path.exists(report_file):
        return None
    with open(gds_file, "rb") as gds:
        gds_sum = hashlib.sha256(gds.read()).hexdigest()
    with open(report_file) as text:
        report = json.load(text)
    if report.get("early") or report.get("not_run") or gds_sum not in report.get("inputs", {}).values():
        return None
    return report


def read_ir_report(ir_file):
    """Worst drop of each rail at 1.25 times the power, from the IR report"""
    if not os.path.exists(ir_file):
        fail(f"no IR report {ir_file}: run make ir-report first")
    rails = {}
    limit = None
    with open(ir_file) as lines:
        for line in lines:
            if match := re.search(r"against 2% of 1\.2 V \(([\d.]+) mV\)", line):
                limit = float(match.group(1))
            elif match := re.match(r"(VDD|VSS)\s+\d+\s+([\d.]+)\s+([\d.]+)\s+(\d+)%\s+\(([-\d.]+), ([-\d.]+)\)", line):
                rail, drop, share, of_limit, x, y = match.groups()
                rails[rail] = {"mv": float(drop), "pct": float(share), "of_limit": int(of_limit), "at": (x, y)}
    if set(rails) != {"VDD", "VSS"} or limit is None:
        fail(f"no worst drop of VDD and VSS in {ir_file}")
    return rails, limit


def read_grid_margin(grid_file):
    if not os.path.exists(grid_file):
        fail(f"no grid current log {grid_file}: run make grid-current first")
    with open(grid_file) as text:
        log = text.read()
    power = re.search(r"^\s+([\d.]+) mW on the power-virus workload", log, re.M)
    margin = re.search(r"^Grid current: PASS \(.*smallest margin ([\d.]+)%", log, re.M)
    if not power or not margin:
        fail(f"no power or passing margin in {grid_file}")
    return float(power.group(1)), float(margin.group(1))


def power_block(report, ir_file, grid_file, signoff_run):
    """Power by group at the power virus and the worst drop of each rail"""
    if not report:
        return ["No whole sign-off run of this GDS has measured the power yet."]
    figures = report["figures"]
    total = figures["power_mw"]
    groups = [(label, figures[name]) for label, name in POWER_GROUPS]
    if abs(sum(value for _, value in groups) - total) > 0.05:
        fail(f"the power groups add up to {sum(value for _, value in groups):.2f} mW, not {total:.2f} mW")
    rails, limit = read_ir_report(ir_file)
    worst = max(rail["mv"] for rail in rails.values())
    if abs(worst / 1.25 - figures["ir_drop_mv"]) > 0.01:
        fail(f"the IR report's worst drop {worst} mV is not 1.25 times the run's {figures['ir_drop_mv']:.2f} mV")
    grid_power, margin = read_grid_margin(grid_file)
    if abs(grid_power - total) > 0.01:
        fail(f"the grid current log is of {grid_power} mW, the run of {total:.2f} mW")

    rows = [[label, f"{value:.1f}"] for label, value in groups] + [["Total", f"{total:.1f}"]]
    lines = list_table(["Group", "Power (mW)"], rows, [70, 30])
    lines.append("")
    rows = [[f"``{name}``", f"{rail['mv']:.2f}", f"{rail['pct']:.3f}%", f"{rail['of_limit']}%",
             f"{rail['at'][0]}, {rail['at'][1]}"] for name, rail in sorted(rails.items())]
    lines += list_table(["Rail", "Worst drop (mV)", "Share of 1.2 V", f"Of {limit:.1f} mV", "At (um)"], rows,
                        [16, 21, 21, 21, 21])
    return lines + [""] + prose(
        f"Power at the power-virus workload from {signoff_run}, and the worst drop of each rail at 1.25 times that "
        f"power ({1.25 * total:.1f} mW) from its IR report. At that current the grid keeps a smallest margin of {margin:.1f}% to the kit's "
        "current-density limits.")


def macros_block(def_file, lef_dir, layout_run):
    """SRAM macros with their place and orientation, from the final DEF"""
    units = None
    macros = []
    with open(def_file) as lines:
        for line in lines:
            line = line.strip()
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif line == "END COMPONENTS":
                break
            elif match := re.match(r"- (\S+) (RM_IHPSG13_\w+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+) ;", line):
                name, cell, x, y, orientation = match.groups()
                macros.append((name.replace("\\", ""), cell, int(x) / units, int(y) / units, orientation))
    if not macros:
        fail(f"no SRAM macro in {def_file}")

    sizes = {}
    for cell in {macro[1] for macro in macros}:
        path = os.path.join(lef_dir, f"{cell}.lef")
        if not os.path.exists(path):
            fail(f"no LEF {path} for the size of {cell}")
        with open(path) as text:
            match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text.read(), re.M)
        if not match:
            fail(f"no SIZE in {path}")
        sizes[cell] = (float(match.group(1)), float(match.group(2)))

    def bist_bit(name):
        if match := re.search(r"g_bank\[(\d+)\]", name):
            return int(match.group(1))
        if ".u_loop." in name:
            return 4
        if match := re.search(r"u_ring\.g_macro\[(\d+)\]", name):
            return 5 + int(match.group(1))
        fail(f"macro {name} has no BIST_FAIL bit")

    rows = []
    for name, cell, x, y, orientation in sorted(macros, key=lambda macro: bist_bit(macro[0]), reverse=True):
        width, height = sizes[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.append([f"``{name}``", f"``{cell}``", f"{x:.2f}, {y:.2f}", f"{x + width:.2f}, {y + height:.2f}",
                     orientation, str(bist_bit(name))])
    return list_table(["Instance", "Type", "Lower left (um)", "Upper right (um)", "Orientation", "``BIST_FAIL`` bit"],
                      rows, [34, 24, 13, 13, 8, 8]) + [
        ""] + prose(f"Read from the final DEF of {layout_run}, {len(rows)} macros. The upper right corners add the "
                    "sizes in the macros' LEF.")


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


BLOCKS = ["outline", "pads", "macros", "chains", "spares", "pin timing", "mode timing", "power"]


def replace_block(text, name, lines):
    pattern = re.compile(rf"(\.\. generated {name}\n)(.*?)(\n\.\. end of generated {name}\n)", re.S)
    if not pattern.search(text):
        fail(f"no generated block {name} in the notes")
    return pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n" + match.group(3), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=RELEASED, help="configuration, such as fll_chip for the 48-channel part")
    parser.add_argument("--build", help="folder of the final layout (build/CONFIG)")
    parser.add_argument("--check", help="folder of the hand-off check (build/handoff-check-CONFIG)")
    parser.add_argument("--signoff", help="sign-off report (build/signoff/CONFIG/report.json)")
    parser.add_argument("--ir", help="IR report (build/ir-report-CONFIG/ir.txt)")
    parser.add_argument("--grid", help="grid current log (build/grid-current-CONFIG/grid_current.log)")
    parser.add_argument("--layout-run", required=True, help="name of the layout run, such as 'route 3'")
    parser.add_argument("--lef", help="folder of the macros' run-time LEF copies (BUILD/lef); an ECO's are its base's")
    parser.add_argument("--check-run", help="name of the hand-off check run")
    parser.add_argument("--signoff-run", default="the sign-off run", help="name of the sign-off run")
    parser.add_argument("--blocks", nargs="+", choices=BLOCKS, default=BLOCKS, help="blocks to write, all by default")
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"))
    options = parser.parse_args()

    # the 48-channel part keeps the folder names from before the second configuration
    suffix = "" if options.config == "fll_chip" else f"-{options.config}"
    build = options.build or f"build/{options.config}"
    check = options.check or f"build/handoff-check{suffix}"
    report_file = options.signoff or f"build/signoff/{options.config}/report.json"
    ir_file = options.ir or f"build/ir-report{suffix}/ir.txt"
    grid_file = options.grid or f"build/grid-current{suffix}/grid_current.log"
    if {"pin timing", "mode timing"} & set(options.blocks) and not options.check_run:
        parser.error("--check-run is needed for the timing blocks")

    final_def = os.path.join(build, "final.def")
    die, core, pads = read_layout(final_def)
    writers = {
        "outline": lambda: outline_block(die, core, keepout_box(final_def), options.layout_run),
        "pads": lambda: pads_block(pads, options.layout_run),
        "macros": lambda: macros_block(final_def, options.lef or os.path.join(build, "lef"), options.layout_run),
        "chains": lambda: chains_block(os.path.join(build, "final.v"), options.layout_run),
        "spares": lambda: spares_block(final_def, options.layout_run),
        "pin timing": lambda: pin_timing_block(check, options.check_run),
        "mode timing": lambda: mode_timing_block(check, options.check_run),
        "power": lambda: power_block(signoff_report(report_file, os.path.join(build, "final.gds")), ir_file,
                                     grid_file, options.signoff_run),
    }

    # blocks of the released part have bare names, the others carry the configuration's
    with open(options.notes) as notes:
        text = notes.read()
    for block in options.blocks:
        name = block if options.config == RELEASED else f"{block} {options.config}"
        text = replace_block(text, name, writers[block]())
    with open(options.notes, "w") as notes:
        notes.write(text)
    print(f"integration tables of {options.config}: {len(options.blocks)} blocks written, {len(pads)} pads, "
          f"die {die[0]:.2f} x {die[1]:.2f} um")


if __name__ == "__main__":
    main()
