#!/usr/bin/env python3
# Worst static drop and hot spots per rail from the sign-off run's voltage files, at 1.25 times power-virus power
import argparse
import csv
import math
import sys
from pathlib import Path

import grid_current


# The pad ring's cells have lower-case supply pins. Their own current is not part of the analysis,
# so their nodes are left out, as sign-off does.
PAD_TERMINALS = {"vdd", "vss", "iovdd", "iovss", "pad"}


def read_rail(path):
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise ValueError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            try:
                x, y, volts = (float(row[key]) for key in ("X location", "Y location", "Voltage"))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {reader.line_num}: unparsed: {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path} line {reader.line_num}: not a number: {row}")
            if row.get("Terminal") in PAD_TERMINALS:
                continue
            nodes.append((x, y, volts, row["Instance"].replace("\\", "")))
    if not nodes:
        raise ValueError(f"{path}: no nodes")
    return nodes


def hot_spots(nodes, drops, fraction, bin_um):
    """Clusters of nodes whose drop is within the fraction of the worst, joined over touching bins"""
    threshold = fraction * max(drops)
    bins = {}
    for node, drop in zip(nodes, drops):
        if drop >= threshold:
            key = (int(node[0] // bin_um), int(node[1] // bin_um))
            bins.setdefault(key, []).append((drop, node))
    clusters = []
    unvisited = set(bins)
    while unvisited:
        pending = [unvisited.pop()]
        members = []
        while pending:
            key = pending.pop()
            members.extend(bins[key])
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbour = (key[0] + dx, key[1] + dy)
                    if neighbour in unvisited:
                        unvisited.remove(neighbour)
                        pending.append(neighbour)
        xs = [node[0] for _, node in members]
        ys = [node[1] for _, node in members]
        clusters.append((max(members, key=lambda member: member[0]), len(members),
                         (min(xs), min(ys), max(xs), max(ys))))
    return sorted(clusters, key=lambda cluster: -cluster[0][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--hot-fraction", type=float, default=0.9)
    parser.add_argument("--bin-um", type=float, default=50.0)
    parser.add_argument("--listed", type=int, default=8)
    options = parser.parse_args()

    rails = {}
    try:
        for rail in options.rails:
            rails[rail] = read_rail(Path(options.ir_folder) / f"{rail}.voltage.csv")
    except (OSError, ValueError) as error:
        print(f"IR report: FAIL ({error})")
        return 1

    limit_mv = 10 * options.limit_pct * options.supply
    print(f"Static drop at {options.scale:g} times the sign-off power (the run's power-virus power), "
          f"against {options.limit_pct:g}% of {options.supply:g} V ({limit_mv:.1f} mV)")
    print()
    print(f"{'Rail':6} {'Nodes':>7} {'Worst mV':>9} {'Worst %':>8} {'Of limit':>9}  {'At (x, y) um':>20}  Instance")
    details = []
    for rail, nodes in rails.items():
        # A ground rail rises above 0 V, a power rail falls below the supply.
        ground = sum(node[2] for node in nodes) / len(nodes) < options.supply / 2
        nominal = 0.0 if ground else options.supply
        drops = [1e3 * options.scale * abs(node[2] - nominal) for node in nodes]
        worst = max(range(len(nodes)), key=lambda index: drops[index])
        x, y, _, instance = nodes[worst]
        print(f"{rail:6} {len(nodes):7d} {drops[worst]:9.2f} {drops[worst] / (10 * options.supply):8.3f} "
              f"{drops[worst] / limit_mv:8.0%}  {f'({x:.1f}, {y:.1f})':>20}  {instance}")
        details.append((rail, hot_spots(nodes, drops, options.hot_fraction, options.bin_um)))

    for rail, clusters in details:
        print()
        print(f"Hot spots of {rail}: nodes within {options.hot_fraction:.0%} of the worst drop, "
              f"joined over {options.bin_um:g} um bins")
        print(f"  {'#':>2} {'Worst mV':>9} {'Worst %':>8} {'Nodes':>6}  {'At (x, y) um':>20}  {'Extent um':>26}  Instance")
        for number, ((drop, node), count, box) in enumerate(clusters[:options.listed], 1):
            extent = f"{box[0]:.0f}-{box[2]:.0f} x {box[1]:.0f}-{box[3]:.0f}"
            print(f"  {number:2d} {drop:9.2f} {drop / (10 * options.supply):8.3f} {count:6d}  "
                  f"{f'({node[0]:.1f}, {node[1]:.1f})':>20}  {extent:>26}  {node[3]}")
        if len(clusters) > options.listed:
            print(f"  and {len(clusters) - options.listed} more")

    # current density on the grid
    print()
    folder = Path(options.ir_folder)
    if not any((folder / f"{rail}.current.csv").exists() for rail in rails):
        density = "no current files, so no current density"
        print(f"Current density: not reported, since {folder} holds no current files")
    else:
        try:
            result = grid_current.judge(folder, nets=list(rails), scale=options.scale)
        except (OSError, grid_current.CheckError, KeyError, ValueError, IndexError, TypeError) as error:
            print(f"IR report: FAIL (current density: {type(error).__name__}: {error})")
            return 1
        grid_current.print_worst(result, parts=("grid",))
        over = len(result["misses"]) + len(result["unread"]) + len(result["errors"])
        print(f"Limits of the SG13G2 Process Specification, Rev. 1.2, section 2.15 (11 years at 105 C); "
              f"{over} segments or arrays over them or unread")
        density = (f"current density of {sum(result['judged'].values())} segments and via arrays read, "
                   f"the limits judged by the grid current check")

    print()
    print(f"IR report: PASS (rails {', '.join(rails)} read in full; the limit itself is judged by sign-off's ir check; "
          f"{density})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
