"""Metal fill's load on the signal nets: a bound from the fill's density beside the wires and the
extraction rules, and corner copies of an extraction with the fill, both as SPEF beside sign-off's."""

import argparse
import json
import os
import re
import sys
import time

import klayout.db as db

# routing layers and their default widths (um)
LAYERS = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20}
RULE_LEVEL = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5}
# GDS numbers of every filled metal, from the bottom up
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
# The fill keeps 0.5 um from every shape of its layer (the fill run record, "What we changed in the
# fill script"), or the configuration's own clearance on Metal1 and Metal2 (--fill-space), so the
# band starts there and is 0.5 um wide.
FILL_SPACE = {layer: 0.5 for layer in LAYERS}
NEAR_WIRING = ("Metal1", "Metal2")
BAND = 0.5
SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC", "*END")


def read_def(path):
    """Signal nets of the DEF: length per layer (um) and wire boxes per layer (DEF units)."""
    units = None
    nets = {}
    boxes = {layer: [] for layer in LAYERS}
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                name, lengths = net_wires(statement, units, boxes)
                nets[name] = lengths
                statement = []
    if units is None or not nets:
        sys.exit(f"{path}: no UNITS or no NETS section")
    return units, nets, boxes


def net_wires(tokens, units, boxes):
    """Parses one net statement; adds its wire boxes and returns its name and length per layer."""
    if tokens[0] != "-":
        sys.exit(f"unexpected DEF statement: {' '.join(tokens[:6])}")
    name = tokens[1]
    lengths = {}
    at = 2
    layer = None
    last = None
    while at < len(tokens):
        token = tokens[at]
        if token == "+":
            keyword = tokens[at + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, last = tokens[at + 2], None
                at += 3
            else:
                layer = None
                at += 2
            continue
        if layer is None:
            at += 1
            continue
        if token == "NEW":
            layer, last = tokens[at + 1], None
            at += 2
        elif token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer in LAYERS:
                half = round(LAYERS[layer] / 2 * units)
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                boxes[layer].append((x1 - half, y1 - half, x2 + half, y2 + half))
                lengths[layer] = lengths.get(layer, 0) + (x2 - x1 + y2 - y1) / units
            last = (x, y)
            at = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[at + 2:at + 6])
            if layer in LAYERS:
                boxes[layer].append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                lengths[layer] = lengths.get(layer, 0) + max(dx2 - dx1, dy2 - dy1) / units
            at += 7
        elif token == "VIRTUAL":
            close = tokens.index(")", at)
            values = tokens[at + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            at = close + 1
        elif token == "MASK":
            at += 2
        else:
            # via name after a point
            at += 1
    return name, lengths


def read_rules(path):
    """Context tables of the extraction rules: {(level, context): [(spacing, coupling, fringe), ...]}."""
    tables = {}
    context = None
    rows = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            match = re.match(r"Metal (\d+) ((?:OVER|UNDER|DIAGUNDER|RESOVER)(?: \d+)+(?: UNDER \d+)?)$", line.strip())
            if match:
                context = (int(match.group(1)), match.group(2))
            elif words[0] == "DIST" and context:
                rows = []
            elif words[0] == "END" and rows is not None:
                tables[context] = rows
                rows, context = None, None
            elif rows is not None:
                spacing, coupling, fringe, _ = (float(value) for value in words)
                rows.append((spacing, coupling, fringe))
    if not tables:
        sys.exit(f"{path}: no DIST tables")
    return tables


def neighbour_load(tables, level, space):
    """Load per um that a grounded neighbour at the fill's spacing adds to one side of a wire, in fF/um.

    Beyond the minimum spacing the rules give no coupling of their own (second column 0) and keep the
    neighbour in the third column, the side's capacitance with the neighbour taken as ground. The
    added load is that entry at the largest spacing not above the fill's, less the smallest entry at
    that spacing or beyond (the side with no neighbour). The worst over the layer's contexts is kept.
    The rules give pF per um."""
    worst = None
    for (table_level, context), rows in tables.items():
        if table_level != level or context.startswith(("DIAGUNDER", "RESOVER")):
            continue
        near = [row for row in rows if row[0] <= space + 1e-9]
        if not near:
            continue
        spacing, coupling, fringe = near[-1]
        alone = min(row[2] for row in rows if row[0] >= spacing)
        load = (coupling + fringe - alone) * 1000.0
        if worst is None or load > worst["load_ff_per_um"]:
            worst = {"context": f"Metal {level} {context}", "spacing_um": spacing, "coupling": coupling,
                     "fringe": fringe, "alone": alone, "load_ff_per_um": load}
    if worst is None:
        sys.exit(f"no rules table of Metal {level} has a spacing at or below {space} um")
    return worst


def fill_density(gds, units, boxes, rules, boxes_file=None):
    """Fill density in the band beside the signal wires, and c_fill, per layer. Also the share of the
    wires that runs over or under fill, which the bound leaves out, and the list of fill boxes."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = layout.dbu * units
    if abs(scale - 1.0) > 1e-9:
        sys.exit(f"{gds}: database unit {layout.dbu} um does not match the DEF's {units} per um")
    fills = {}
    for layer, number in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        fills[layer] = db.Region() if index is None else db.Region(db.RecursiveShapeIterator(layout, top, index))
    wiring = {}
    for layer in LAYERS:
        wiring[layer] = db.Region()
        for box in boxes[layer]:
            wiring[layer].insert(db.Box(*box))
        wiring[layer].merge()
    if boxes_file:
        with open(boxes_file, "w") as out:
            for layer, fill in fills.items():
                for polygon in fill.each():
                    box = polygon.bbox()
                    out.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")

    names = list(METALS)
    result = {}
    for layer in LAYERS:
        fill = fills[layer]
        wires = wiring[layer]
        position = names.index(layer)
        neighbours = fills[names[position + 1]].dup()
        if position > 0:
            neighbours += fills[names[position - 1]]
        covered = (wires & neighbours).area() / wires.area() if wires.area() else 0.0
        inner = wires.sized(round(FILL_SPACE[layer] * units))
        band = wires.sized(round((FILL_SPACE[layer] + BAND) * units)) - inner
        band_area = band.area() / units ** 2
        fill_area = (fill & band).area() / units ** 2
        near = (fill & inner).area() / units ** 2
        density = fill_area / band_area if band_area else None
        load = neighbour_load(rules, RULE_LEVEL[layer], FILL_SPACE[layer])
        result[layer] = {"fill_mm2": fill.area() / units ** 2 / 1e6, "band_mm2": band_area / 1e6, "covered": covered,
                         "fill_in_band_mm2": fill_area / 1e6, "fill_inside_space_um2": near, "density": density,
                         "rule": load, "c_fill_ff_per_um": 2 * (density or 0.0) * load["load_ff_per_um"]}
    return result


def bounded_spef(source, target, nets, c_fill, scale):
    """Copies a SPEF with length x c_fill added to each net as ground capacitance, spread over the
    net's nodes in proportion to their ground capacitance. The added values take the file's unit
    without its corner factor, which then scales them like every other capacitance of the file."""
    key = {name.replace("\\", ""): lengths for name, lengths in nets.items()}
    names = {}
    totals = {"nets": 0, "added_pf": 0.0, "no_ground": 0}
    missing = []
    corner = base = None
    seen = set()
    with open(source) as handle, open(target, "w") as out:
        lines = iter(handle)
        for line in lines:
            if line.startswith("*C_UNIT"):
                words = line.split()
                corner = float(words[1])
                base = {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                out.write(line)
                for line in lines:
                    words = line.split()
                    if len(words) == 2 and words[0].startswith("*"):
                        names[words[0]] = words[1]
                    elif words:
                        break
                    out.write(line)
            if not line.startswith("*D_NET"):
                out.write(line)
                continue
            _, index, total = line.split()
            block = [line]
            for line in lines:
                block.append(line)
                if line.startswith("*END"):
                    break
            name = names.get(index, index).replace("\\", "")
            lengths = key.get(name)
            if lengths is None:
                if any(word.startswith("*RES") for word in block) or float(total) > 0:
                    missing.append(name)
                out.writelines(block)
                continue
            if base is None:
                sys.exit(f"{source}: no *C_UNIT before the first net")
            seen.add(name)
            added = sum(length * c_fill[layer] for layer, length in lengths.items() if layer in c_fill)
            added_file = added * scale * 1e-3 / base
            out.writelines(spread(block, float(total), added_file, totals))
            totals["nets"] += 1
            totals["added_pf"] += added_file
    if missing:
        sys.exit(f"{source}: {len(missing)} nets with parasitics are not in the DEF, first {missing[:3]}")
    unbounded = [name for name, lengths in key.items() if name not in seen and sum(lengths.values()) > 0]
    if unbounded:
        sys.exit(f"{source}: {len(unbounded)} routed nets of the DEF have no parasitics, first {unbounded[:3]}")
    totals["corner_factor"] = corner
    totals["added_effective_pf"] = totals["added_pf"] * base * corner
    return totals


def spread(block, total, added, totals):
    """Rewrites one *D_NET block with the added ground capacitance."""
    ground = []
    section = None
    for number, line in enumerate(block):
        words = line.split()
        if words and words[0] in SECTIONS:
            section = words[0]
            continue
        if section == "*CAP" and len(words) == 3:
            ground.append((number, words))
    if added <= 0:
        return block
    block = list(block)
    block[0] = f"*D_NET {block[0].split()[1]} {total + added:.6g}\n"
    weight = sum(float(words[2]) for _, words in ground)
    if weight > 0:
        for number, words in ground:
            value = float(words[2]) + added * float(words[2]) / weight
            block[number] = f"{words[0]} {words[1]} {value:.6g}\n"
        return block

    # A net without ground capacitance takes the load on its first node.
    totals["no_ground"] += 1
    first_node = None
    cap_at = None
    last_index = 0
    section = None
    for number, line in enumerate(block):
        words = line.split()
        if words and words[0] in SECTIONS:
            section = words[0]
            if section == "*CAP":
                cap_at = number
            continue
        if section == "*CONN" and first_node is None and len(words) >= 2:
            first_node = words[1]
        if section == "*CAP" and words and words[0].isdigit():
            last_index = max(last_index, int(words[0]))
    if first_node is None:
        sys.exit(f"net {block[0].split()[1]} has no node to take the fill's load")
    entry = f"{last_index + 1} {first_node} {added:.6g}\n"
    if cap_at is None:
        end = next(number for number, line in enumerate(block) if line.startswith(("*RES", "*END")))
        block[end:end] = ["*CAP\n", entry]
    else:
        block.insert(cap_at + 1, entry)
    return block


def net_totals(path):
    """Total capacitance of each net of a SPEF in the file's units, by name without escapes."""
    names = {}
    totals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index).replace("\\", "")] = float(total)
            elif line[:2] != "*D" and line[:1] == "*" and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return totals


def density_bound(args):
    for layer in NEAR_WIRING:
        FILL_SPACE[layer] = args.fill_space
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    units, nets, boxes = read_def(args.def_file)
    rules = read_rules(args.rules)
    layers = fill_density(args.gds, units, boxes, rules, args.boxes)
    length = {layer: sum(lengths.get(layer, 0.0) for lengths in nets.values()) for layer in LAYERS}
    print(f"Fill bound: {len(nets)} nets, density measured in {time.time() - start:.0f} s")
    print(f"{'Layer':8} {'wire mm':>9} {'band mm2':>9} {'fill mm2':>9} {'density':>8} {'over/under':>10} "
          f"{'rule entry':>26} {'fF/um':>8} {'c_fill':>8}")
    for layer, entry in layers.items():
        rule = entry["rule"]
        entry["wire_mm"] = length[layer] / 1000
        density = "-" if entry["density"] is None else f"{entry['density']:.3f}"
        print(f"{layer:8} {length[layer] / 1000:9.1f} {entry['band_mm2']:9.4f} {entry['fill_in_band_mm2']:9.4f} "
              f"{density:>8} {entry['covered']:10.3f} {rule['context'] + ' at ' + str(rule['spacing_um']):>26} "
              f"{rule['load_ff_per_um']:8.4f} {entry['c_fill_ff_per_um']:8.4f}")
        if entry["fill_inside_space_um2"] > 1.0:
            sys.exit(f"{layer}: {entry['fill_inside_space_um2']:.1f} um2 of fill lie closer than {FILL_SPACE[layer]} um "
                     "to a signal wire, so the band misses them")

    c_fill = {layer: entry["c_fill_ff_per_um"] for layer, entry in layers.items()}
    report = {"gds": args.gds, "def": args.def_file, "rules": args.rules, "scale": args.scale,
              "fill_space_um": FILL_SPACE, "band_um": BAND, "layers": layers, "spef": {}}
    for source in args.spef:
        target = os.path.join(args.out, os.path.basename(source))
        if os.path.abspath(target) == os.path.abspath(source):
            sys.exit(f"{source}: the bounded copy would overwrite it")
        totals = bounded_spef(source, target, nets, c_fill, args.scale)
        report["spef"][os.path.basename(source)] = totals
        print(f"Fill bound: {target}, {totals['nets']} nets, {totals['added_pf']:.2f} pF added in the file's units "
              f"({totals['added_effective_pf']:.2f} pF with the corner's factor {totals['corner_factor']:g}), "
              f"{totals['no_ground']} nets without ground capacitance")
    with open(os.path.join(args.out, "fill_bound.json"), "w") as out:
        json.dump(report, out, indent=2)
    print(f"Fill bound: written in {time.time() - start:.0f} s")


def extracted(args):
    """Corner copies of the extraction with the fill, after a check that the same extraction without
    the fill gives sign-off's SPEF line for line (the date and the corner's unit aside)."""
    os.makedirs(args.out, exist_ok=True)
    skipped = ("*DATE", "*C_UNIT")
    for source in args.spef:
        with open(args.plain) as plain, open(source) as signoff:
            for number, (ours, theirs) in enumerate(zip(plain, signoff), 1):
                if ours != theirs and not (ours.startswith(skipped) and theirs.startswith(skipped)):
                    sys.exit(f"{args.plain}:{number} differs from {source}: {ours.strip()[:60]}")
            if plain.readline() or signoff.readline():
                sys.exit(f"{args.plain} and {source} differ in length")
        print(f"Fill extraction: the extraction without fill matches {source}")

    plain_totals = net_totals(args.plain)
    filled_totals = net_totals(args.filled)
    if set(plain_totals) != set(filled_totals):
        sys.exit(f"{args.plain} and {args.filled} hold different nets")
    added = {name: filled_totals[name] - plain_totals[name] for name in plain_totals}
    print(f"Fill extraction: {sum(added.values()):.2f} pF added in the raw file's units over {len(added)} nets, "
          f"{sum(1 for value in added.values() if value < 0)} nets lose capacitance, "
          f"largest gain {max(added.values()) * 1000:.1f} fF")
    for source in args.spef:
        with open(source) as handle:
            unit = next(line for line in handle if line.startswith("*C_UNIT"))
        target = os.path.join(args.out, os.path.basename(source))
        with open(args.filled) as handle, open(target, "w") as out:
            for line in handle:
                out.write(unit if line.startswith("*C_UNIT") else line)
        print(f"Fill extraction: {target} with {unit.strip()}")

    # against the density bound, net by net
    if args.density:
        bound = net_totals(os.path.join(args.density, os.path.basename(args.spef[0])))
        signoff = net_totals(args.spef[0])
        ratio = sorted(added[name] / (bound[name] - signoff[name]) for name in added
                       if bound[name] - signoff[name] > 1e-6)
        over = sum(1 for name in added if added[name] > bound[name] - signoff[name] + 1e-9)
        quantiles = " ".join(f"{ratio[round(q * (len(ratio) - 1))]:.2f}" for q in (0.1, 0.5, 0.9, 0.99))
        print(f"Fill extraction: against the density bound, {over} of {len(added)} nets gain more; "
              f"gain over bound at 10, 50, 90 and 99% of nets: {quantiles}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    density = commands.add_parser("density", help="c_fill per layer and the bounded SPEF")
    density.add_argument("--gds", required=True, help="final GDS with the fill")
    density.add_argument("--def", dest="def_file", required=True, help="final DEF of the sign-off run")
    density.add_argument("--rules", required=True, help="extraction rules that sign-off uses")
    density.add_argument("--out", required=True, help="folder for the bounded SPEF and fill_bound.json")
    density.add_argument("--scale", type=float, default=1.0, help="factor on c_fill, for the bad-input run")
    density.add_argument("--fill-space", type=float, default=0.5,
                         help="the Metal1 and Metal2 fill's clearance from the wiring (um)")
    density.add_argument("--boxes", help="list of the fill's boxes on every metal, for the extraction")
    density.add_argument("spef", nargs="+", help="sign-off SPEF files")
    extraction = commands.add_parser("extracted", help="corner copies of the extraction with the fill")
    extraction.add_argument("--plain", required=True, help="our extraction without the fill")
    extraction.add_argument("--filled", required=True, help="our extraction with the fill")
    extraction.add_argument("--out", required=True, help="folder for the corner copies")
    extraction.add_argument("--density", help="folder of the density bound, to compare against")
    extraction.add_argument("spef", nargs="+", help="sign-off SPEF files")
    args = parser.parse_args()
    if args.command == "density":
        density_bound(args)
    else:
        extracted(args)


if __name__ == "__main__":
    main()
