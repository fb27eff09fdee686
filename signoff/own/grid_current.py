#!/usr/bin/env python3
# Current density of every supply segment and via array at 1.25 times the power-virus power
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path


# DC limits of the SG13G2 Process Specification, Rev. 1.2, section 2.15 "Maximum Current Densities"
# (measurement A.v of its appendix), in mA per um of drawn width and mA per via. The SG13G2 Layout
# Rules, Rev. 0.4, hold no current-density rule. The figures are stated for 11 years at 105 C; the
# kit gives none for 125 C. A narrow line (Metal1 up to 0.36 um, Metal2 to Metal5 up to 0.3 um) is
# allowed a fixed current instead, which is never below the density times its width, so the density
# is held at every width, as the technology LEF does.
METAL_LIMITS = {"Metal1": 1.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0,
                "TopMetal1": 15.0, "TopMetal2": 16.0}
VIA_LIMITS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Node coordinates in the current files are rounded to 0.1 nm, so shapes are grown by 1 nm.
EPSILON = 0.001
BIN_UM = 5.0
# The analysis ties a via to nodes of the metal above and below, and these can lie up to about
# 1.5 um beside its cuts. Neighbouring arrays on one cut layer are at least 7 um apart.
VIA_REACH_UM = 2.0


class CheckError(Exception):
    pass


# technology and cell LEF

def read_tech_lef(path):
    layers = []
    kinds = {}
    densities = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
            elif current is not None and words == ["END", current]:
                current = None
            elif current is not None and words[0] == "TYPE":
                kinds[current] = words[1]
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(current)
            elif current is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                densities[current] = float(words[2])
    if not layers:
        raise CheckError(f"{path}: no routing or cut layers")
    return layers, kinds, densities


def read_cell_lefs(paths, supply_pins):
    """Size and supply pin rectangles of each cell"""
    cells = {}
    for path in paths:
        name = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "pins": defaultdict(list)}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, layer = words[1], None
                elif pin is not None and words == ["END", pin]:
                    pin = None
                elif words == ["END", name]:
                    name = None
                elif pin in supply_pins and words[0] == "LAYER":
                    layer = words[1]
                elif pin in supply_pins and words[0] == "RECT" and layer:
                    cells[name]["pins"][pin].append((layer, *map(float, words[1:5])))
    return cells


def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


# DEF

def read_def(path, nets):
    """Generated vias, placed cells, supply pins and special wiring of the named nets"""
    layout = {"dbu": None, "vias": {}, "components": {}, "pins": defaultdict(list), "wires": defaultdict(list),
              "via_shapes": defaultdict(list), "connections": defaultdict(list)}
    readers = {"VIAS": read_vias, "COMPONENTS": read_components, "PINS": read_pins, "SPECIALNETS": read_special_nets}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                layout["dbu"] = float(words[3])
            elif words[:1] and words[0] in readers:
                for statement in statements(lines, words[0]):
                    readers[words[0]](statement, layout, nets)
    if layout["dbu"] is None:
        raise CheckError(f"{path}: no UNITS line")
    for net in nets:
        if not layout["wires"][net]:
            raise CheckError(f"{path}: no special wiring of {net}")
    return layout


def statements(lines, section):
    buffer = []
    for line in lines:
        words = line.split()
        if not buffer and words[:2] == ["END", section]:
            return
        buffer.extend(words)
        if buffer and buffer[-1] == ";":
            yield buffer
            buffer = []
    raise CheckError(f"the DEF ends inside {section}")


def options_of(words, start, name):
    fields = {}
    position = start
    while words[position] != ";":
        if words[position] != "+":
            raise CheckError(f"{name}: unparsed '{words[position]}'")
        key = words[position + 1]
        position += 2
        values = []
        while words[position] not in ("+", ";"):
            values.append(words[position])
            position += 1
        fields[key] = values
    return fields


def read_vias(words, layout, nets):
    name = words[1]
    fields = options_of(words, 2, f"VIAS {name}")
    if "VIARULE" not in fields or "PATTERN" in fields:
        raise CheckError(f"VIAS {name}: only a via made by a rule without a cut pattern is read")
    cut_x, cut_y = map(int, fields["CUTSIZE"])
    space_x, space_y = map(int, fields["CUTSPACING"])
    rows, columns = map(int, fields["ROWCOL"])
    below, cut, above = fields["LAYERS"]
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
    origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
    offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    cuts = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
    layout["vias"][name] = {
        "cut": cut, "cuts": rows * columns, "cut_box": cuts, "cut_area": cut_x * cut_y,
        "metal": [
            (below, cuts[0] - bottom_x + offsets[0], cuts[1] - bottom_y + offsets[1],
             cuts[2] + bottom_x + offsets[0], cuts[3] + bottom_y + offsets[1]),
            (above, cuts[0] - top_x + offsets[2], cuts[1] - top_y + offsets[3],
             cuts[2] + top_x + offsets[2], cuts[3] + top_y + offsets[3]),
        ],
    }


def read_components(words, layout, nets):
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            layout["components"][words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])


def read_pins(words, layout, nets):
    if "NET" not in words or words[words.index("NET") + 1] not in nets:
        return
    net = words[words.index("NET") + 1]
    shapes = []
    for position, word in enumerate(words):
        if word == "LAYER":
            shapes.append([int(words[position + index]) for index in (3, 4, 7, 8)])
        elif word in ("FIXED", "PLACED"):
            x, y, orientation = int(words[position + 2]), int(words[position + 3]), words[position + 5]
            if orientation != "N":
                raise CheckError(f"PIN {words[1]}: placed {orientation}, and only N is read")
            layout["pins"][net].extend((box[0] + x, box[1] + y, box[2] + x, box[3] + y) for box in shapes)
            shapes = []


def read_special_nets(words, layout, nets):
    net = words[1]
    if net not in nets:
        return
    position = 2
    while words[position] == "(":
        layout["connections"][net].append((words[position + 1], words[position + 2]))
        position += 4
    while words[position] != ";":
        if words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER"):
            position = read_wire(words, position + 2, net, layout)
        elif words[position] == "NEW":
            position = read_wire(words, position + 1, net, layout)
        elif words[position] == "+" and words[position + 1] == "USE":
            position += 3
        else:
            raise CheckError(f"SPECIALNETS {net}: unparsed '{' '.join(words[position:position + 6])}'")


def read_wire(words, position, net, layout):
    layer = words[position]
    width = int(words[position + 1])
    position += 2
    shape = "wire"
    points = []
    while words[position] not in ("NEW", ";") and not (
            words[position] == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER", "USE")):
        word = words[position]
        if word == "+" and words[position + 1] == "SHAPE":
            shape = words[position + 2].lower()
            position += 3
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if len(values) != 2:
                raise CheckError(f"SPECIALNETS {net}: a wire end with an extension on {layer}")
            points.append((points[-1][0] if values[0] == "*" else int(values[0]),
                           points[-1][1] if values[1] == "*" else int(values[1])))
            position = end + 1
        elif word in layout["vias"] and points:
            if words[position + 1] in ORIENTATIONS or words[position + 1] == "DO":
                raise CheckError(f"SPECIALNETS {net}: a turned or repeated via {word}")
            layout["via_shapes"][net].append((word, *points[-1]))
            position += 1
        else:
            raise CheckError(f"SPECIALNETS {net}: unparsed '{word}' on {layer}")
    # A special wire ends at its points, with no extension, as the router writes it.
    half = width / 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]) if width > 0 else ():
        if x0 != x1 and y0 != y1:
            raise CheckError(f"SPECIALNETS {net}: a diagonal wire on {layer}")
        grow_x, grow_y = (half, 0) if x0 == x1 else (0, half)
        layout["wires"][net].append(
            (layer, (min(x0, x1) - grow_x, min(y0, y1) - grow_y, max(x0, x1) + grow_x, max(y0, y1) + grow_y), shape))
    return position


# shapes of a net

class ShapeIndex:
    def __init__(self):
        self.bins = defaultdict(list)
        self.shapes = []

    def add(self, layer, box, label, on_grid=True, size=None):
        index = len(self.shapes)
        self.shapes.append((layer, box, label, on_grid, size))
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(layer, column, row)].append(index)

    def near(self, layer, x0, y0, x1, y1):
        found = set()
        for column in range(int(min(x0, x1) // BIN_UM), int(max(x0, x1) // BIN_UM) + 1):
            for row in range(int(min(y0, y1) // BIN_UM), int(max(y0, y1) // BIN_UM) + 1):
                found.update(self.bins.get((layer, column, row), ()))
        return [self.shapes[index] for index in found]


def net_shapes(layout, cells, net):
    dbu = layout["dbu"]
    metal = ShapeIndex()
    for layer, box, shape in layout["wires"][net]:
        metal.add(layer, tuple(value / dbu for value in box), shape)

    vias = ShapeIndex()
    for name, x, y in layout["via_shapes"][net]:
        via = layout["vias"][name]
        box = via["cut_box"]
        vias.add(via["cut"], ((x + box[0]) / dbu, (y + box[1]) / dbu, (x + box[2]) / dbu, (y + box[3]) / dbu),
                 name, size=via["cuts"])
        for layer, *rect in via["metal"]:
            metal.add(layer, ((x + rect[0]) / dbu, (y + rect[1]) / dbu, (x + rect[2]) / dbu, (y + rect[3]) / dbu),
                      f"via {name}")

    # The cells' own supply pins: pad ring buses, macro stripes and cell rails
    every = [pin for who, pin in layout["connections"][net] if who == "*"]
    named = defaultdict(list)
    for who, pin in layout["connections"][net]:
        if who != "*":
            named[who].append(pin)
    for instance, (master, x, y, orientation) in layout["components"].items():
        if master not in cells:
            continue
        width, height = cells[master]["size"]
        for pin in every + named.get(instance, []):
            for layer, *rect in cells[master]["pins"].get(pin, ()):
                first = orient(rect[0], rect[1], width, height, orientation)
                second = orient(rect[2], rect[3], width, height, orientation)
                box = (x / dbu + min(first[0], second[0]), y / dbu + min(first[1], second[1]),
                       x / dbu + max(first[0], second[0]), y / dbu + max(first[1], second[1]))
                metal.add(layer, box, f"pin {instance}/{pin}", on_grid=False)
    return metal, vias


def clip(box, x0, y0, x1, y1):
    """Part of the segment inside the box, as parameters (start, end), or None"""
    low, high = 0.0, 1.0
    for start, delta, minimum, maximum in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if delta == 0:
            if not minimum - EPSILON <= start <= maximum + EPSILON:
                return None
            continue
        first = (minimum - EPSILON - start) / delta
        second = (maximum + EPSILON - start) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return None
    return low, high


def drawn_width(metal, layer, x0, y0, x1, y1):
    """Narrowest cross-section along the segment, as (width, shape label, all on the grid), or None
    where a part of the segment lies on no drawn shape. Where shapes overlap, the widest counts."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)

    def across(shape):
        box = shape[1]
        return box[3] - box[1] if along_x else box[2] - box[0]

    pieces = []
    for shape in metal.near(layer, x0, y0, x1, y1):
        span = clip(shape[1], x0, y0, x1, y1)
        if span is not None:
            pieces.append((span, shape))
    if not pieces:
        return None
    breaks = sorted({0.0, 1.0} | {value for span, _ in pieces for value in span if 0.0 < value < 1.0})
    narrowest = None
    on_grid = True
    for start, end in zip(breaks, breaks[1:]):
        middle = (start + end) / 2
        covering = [shape for span, shape in pieces if span[0] <= middle <= span[1]]
        if not covering:
            return None
        widest = max(covering, key=lambda shape: (across(shape), not shape[2].startswith("via")))
        on_grid = on_grid and any(shape[3] for shape in covering)
        if narrowest is None or across(widest) < across(narrowest):
            narrowest = widest
    return across(narrowest), narrowest[2], on_grid


def distance(box, x0, y0, x1, y1):
    if clip(box, x0, y0, x1, y1) is not None:
        return 0.0
    best = min(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
               for x, y in ((x0, y0), (x1, y1)))
    length = (x1 - x0) ** 2 + (y1 - y0) ** 2
    for x, y in ((box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])):
        if length > 0:
            t = min(1.0, max(0.0, ((x - x0) * (x1 - x0) + (y - y0) * (y1 - y0)) / length))
            best = min(best, math.hypot(x - x0 - t * (x1 - x0), y - y0 - t * (y1 - y0)))
    return best


def nearest_via(vias, cut, x0, y0, x1, y1):
    reach = VIA_REACH_UM
    scored = [(distance(shape[1], x0, y0, x1, y1), shape) for shape in vias.near(
        cut, min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach)]
    scored = [item for item in scored if item[0] <= reach]
    return min(scored, key=lambda item: item[0])[1] if scored else None


# currents and the power behind them

def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_COLUMNS:
            raise CheckError(f"{path}: header {header}, not {CURRENT_COLUMNS}")
        for row in reader:
            try:
                if len(row) != 7:
                    raise ValueError
                values = (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except ValueError:
                raise CheckError(f"{path} line {reader.line_num}: unparsed: {row}")
            if not all(math.isfinite(value) for value in values[1:3] + values[4:]) or values[6] < 0:
                raise CheckError(f"{path} line {reader.line_num}: not a current: {row}")
            rows.append(values)
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


def read_analysis(ir_folder, net):
    """Total power and supply that the analysis of a net states, in W and V"""
    text = (ir_folder / f"{net}.log").read_text()
    found = []
    for key in ("Total power", "Supply voltage"):
        match = re.search(rf"^{key}\s*:\s*(\S+)\s*[WV]\s*$", text, re.M)
        if not match:
            raise CheckError(f"{ir_folder / f'{net}.log'}: no '{key}' line")
        found.append(float(match.group(1)))
    return found


def fed_current(rows, pins):
    """Current that leaves the outlines of the net's pins, in A"""
    # The bond pad's pin is stacked on every layer from Metal2 up, so current leaves a pad's
    # outline on several layers, and every layer counts.
    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        first = any(box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3] for box in pins)
        second = any(box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3] for box in pins)
        if first != second:
            total += amperes
    return total


# limits

def used_limits(lef_densities, cut_areas):
    """The kit's limit or the technology LEF's entry, whichever is stricter, and a line on each"""
    limits = {}
    lines = []
    for layer, kit in list(METAL_LIMITS.items()) + list(VIA_LIMITS.items()):
        lef = lef_densities.get(layer)
        if lef is None:
            raise CheckError(f"the technology LEF has no DCCURRENTDENSITY on {layer}")
        limits[layer] = min(kit, lef)
        unit = "mA/um" if layer in METAL_LIMITS else "mA/via"
        note = "the same" if lef == kit else "LEF stricter" if lef < kit else "kit stricter"
        if layer in VIA_LIMITS:
            # LEF states a cut layer's density per um2 of cut, but the entries are the process
            # specification's per-via figures, so they are taken per via. Per um2 they would allow a
            # Via1 cut 14 uA, far below what the kit rates a minimum Metal1 line.
            per_area = ", ".join(f"{lef * area:.4g} mA per {math.sqrt(area):.2f} um cut"
                                 for area in sorted(cut_areas[layer])) or "no via in the grid"
            note += f"; per um2 of cut it would be {per_area}"
        lines.append(f"  {layer:10} {kit:>7g} {unit:6} {lef:>6g} {limits[layer]:>7g} {unit:6}  {note}")
    return limits, lines


# judgement

def default_lefs(tech_lef):
    """The flow's cell LEFs where make passes them, else the platform's cells and pads and the kit's memories"""
    if os.environ.get("LEFS"):
        return os.environ["LEFS"].split()
    platform = Path(tech_lef).parent
    memories = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    return [platform / name for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
        sorted(memories.glob("*.lef"))


def judge(ir_folder, def_file=None, tech_lef=None, lefs=None, nets=("VDD", "VSS"), scale=1.25):
    ir_folder = Path(ir_folder)
    run_folder = ir_folder.parent
    def_file = Path(def_file or run_folder / "layout" / "final.def")
    tech_lef = tech_lef or os.environ.get("TECH_LEF") or os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    figures = json.loads((run_folder / "report.json").read_text())["figures"]

    layers, kinds, lef_densities = read_tech_lef(tech_lef)
    cut_between = {}
    for position in range(1, len(layers) - 1):
        if kinds[layers[position]] == "CUT":
            cut_between[(layers[position - 1], layers[position + 1])] = layers[position]
            cut_between[(layers[position + 1], layers[position - 1])] = layers[position]
    layout = read_def(def_file, set(nets))
    supply_pins = {pin for net in nets for _, pin in layout["connections"][net]}
    cells = read_cell_lefs(lefs if lefs else default_lefs(tech_lef), supply_pins)
    cut_areas = defaultdict(set)
    for via in layout["vias"].values():
        cut_areas[via["cut"]].add(via["cut_area"] / layout["dbu"] ** 2)
    limits, limit_lines = used_limits(lef_densities, cut_areas)
    result = {"run": run_folder, "def": def_file, "scale": scale, "limits": limits, "limit_lines": limit_lines,
              "order": {layer: position for position, layer in enumerate(layers)}, "nets": list(nets),
              "worst": {}, "judged": defaultdict(int), "misses": [], "cells_over": [], "unread": [], "errors": [],
              "power_lines": []}

    # The analysis runs at the workload's power, with the pads' own supply left out. The current fed
    # at the pins must add up to that power, or the scale would be wrong.
    analysed = {net: read_analysis(ir_folder, net) for net in nets}
    volts = max(supply for _, supply in analysed.values())
    if volts <= 0:
        raise CheckError("no net was analysed at a supply above 0 V")
    power_mw = figures["power_mw"]
    core_mw = power_mw - figures.get("pad_power_mw", 0.0)
    result["power_lines"].append(
        f"{power_mw:.2f} mW on the power-virus workload, {core_mw:.2f} mW without the pads' own supply, "
        f"{core_mw / volts:.2f} mA at {volts:g} V")

    for net in nets:
        rows = read_currents(ir_folder / f"{net}.current.csv")
        pins = [tuple(value / layout["dbu"] for value in box) for box in layout["pins"][net]]
        if not pins:
            raise CheckError(f"{def_file}: {net} has no pin to be fed at")
        fed_ma = 1e3 * fed_current(rows, pins)
        stated_mw = 1e3 * analysed[net][0]
        result["power_lines"].append(f"{net}: {len(rows)} rows, {fed_ma:.2f} mA fed at {len(pins)} pins; "
                                     f"the analysis states {stated_mw:.1f} mW")
        if abs(fed_ma - core_mw / volts) > 0.01 * core_mw / volts or abs(stated_mw - core_mw) > 0.01 * core_mw:
            result["errors"].append(f"{net}: the currents do not add up to the run's power")

        metal, vias = net_shapes(layout, cells, net)
        via_current = defaultdict(float)
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, amperes = row
            milliamps = 1e3 * scale * amperes
            if layer0 != layer1:
                cut = cut_between.get((layer0, layer1))
                if cut is None or cut not in limits:
                    raise CheckError(f"{net}: a via from {layer0} to {layer1}, which are not neighbours")
                chosen = nearest_via(vias, cut, x0, y0, x1, y1)
                if chosen is None:
                    result["unread"].append((net, row, f"no {cut} array within {VIA_REACH_UM:g} um"))
                else:
                    via_current[(cut, chosen[1], chosen[2], chosen[4])] += milliamps
                continue
            if layer0 not in limits:
                raise CheckError(f"{net}: a segment on {layer0}, which has no limit")
            found = drawn_width(metal, layer0, x0, y0, x1, y1)
            if found is None:
                result["unread"].append((net, row, "no drawn metal along the segment"))
                continue
            # A segment that runs on a cell's own supply pin (a standard cell's rail and branches, a pad
            # ring bus, a macro's stripe) is listed apart and decides nothing. The analysis links the
            # nodes it puts on such pins across the merged shapes, so that a rail's current can pass
            # through a 0.26 um pin branch in the model, and the metal is the kit's.
            width, label, on_grid = found
            density = milliamps / width
            record(result, (density / limits[layer0], layer0, "grid" if on_grid else "cells", net,
                            ((x0 + x1) / 2, (y0 + y1) / 2), f"{width:.2f} um", milliamps, density, "mA/um", label))

        # Every cut of an array is taken to carry an equal share, and the currents of the analysis'
        # links through one array add up as magnitudes, which can only overstate.
        for (cut, box, name, cuts), milliamps in via_current.items():
            per_cut = milliamps / cuts
            record(result, (per_cut / limits[cut], cut, "grid", net, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                            f"{cuts} cuts", milliamps, per_cut, "mA/via", name))

    missing = [layer for layer in limits if (layer, "grid") not in result["worst"]]
    if missing:
        result["errors"].append(f"no grid segment or via array read on {', '.join(missing)}")
    return result


def record(result, entry):
    key = (entry[1], entry[2])
    result["judged"][key] += 1
    if key not in result["worst"] or entry[0] > result["worst"][key][0]:
        result["worst"][key] = entry
    if entry[0] > 1:
        result["misses" if entry[2] == "grid" else "cells_over"].append(entry)


def print_worst(result, parts=("grid", "cells")):
    print(f"Worst segment and via array per layer at {result['scale']:g} times the run's currents")
    print(f"  {'Layer':10} {'Part':5} {'Net':4} {'At (x, y) um':>20} {'Width':>10} {'Judged':>7} {'Current mA':>11} "
          f"{'Density':>9} {'Limit':>7} {'Unit':6} {'Margin':>7}  Shape")
    worst = result["worst"]
    for key in sorted(worst, key=lambda key: (result["order"][key[0]], key[1] != "grid")):
        ratio, layer, part, net, (x, y), size, milliamps, density, unit, label = worst[key]
        if part in parts:
            print(f"  {layer:10} {part:5} {net:4} {f'({x:.2f}, {y:.2f})':>20} {size:>10} {result['judged'][key]:7d} "
                  f"{milliamps:11.4f} {density:9.4f} {result['limits'][layer]:7g} {unit:6} {100 * (1 - ratio):6.1f}%"
                  f"  {label}")


def print_faults(result, listed):
    misses = sorted(result["misses"], reverse=True)
    for ratio, layer, part, net, (x, y), size, milliamps, density, unit, label in misses[:listed]:
        print(f"MISS {layer} {net} at ({x:.2f}, {y:.2f}) um: {milliamps:.3f} mA over {size}, {density:.3f} {unit} "
              f"against {result['limits'][layer]:g} ({label})")
    if len(misses) > listed:
        print(f"MISS and {len(misses) - listed} more")
    over = sorted(result["cells_over"], reverse=True)
    for ratio, layer, part, net, (x, y), size, milliamps, density, unit, label in over[:listed]:
        print(f"CELL {layer} {net} at ({x:.2f}, {y:.2f}) um: {milliamps:.3f} mA over {size}, {density:.3f} {unit} "
              f"on a cell's own pin ({label}), listed only")
    unread = result["unread"]
    for net, row, reason in unread[:listed]:
        print(f"UNREAD {net} {row[0]} ({row[1]:.3f}, {row[2]:.3f}) to {row[3]} ({row[4]:.3f}, {row[5]:.3f}), "
              f"{1e3 * row[6]:.4f} mA: {reason}")
    if len(unread) > listed:
        print(f"UNREAD and {len(unread) - listed} more")
    for error in result["errors"]:
        print(f"ERROR {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("--def", dest="def_file", help="default: layout/final.def of the run")
    parser.add_argument("--tech-lef", help="default: $TECH_LEF, else the platform's")
    parser.add_argument("--lef", nargs="*", help="cell, pad and macro LEFs; default: $LEFS, else the kit's")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--listed", type=int, default=10)
    options = parser.parse_args()
    try:
        result = judge(options.ir_folder, options.def_file, options.tech_lef, options.lef, options.nets, options.scale)
    except (OSError, CheckError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"Grid current: FAIL (cannot judge: {type(error).__name__}: {error})")
        return 1

    print("Limits: SG13G2 Process Specification Rev. 1.2, section 2.15, and the technology LEF")
    print(f"  {'Layer':10} {'Kit':>14} {'LEF':>6} {'Used':>14}  Note")
    print("\n".join(result["limit_lines"]))
    print()
    print(f"Run {result['run']}, layout {result['def']}")
    print("\n".join("  " + line for line in result["power_lines"]))
    print()
    print_worst(result)
    print_faults(result, options.listed)
    misses, unread, errors = result["misses"], result["unread"], result["errors"]
    if misses or unread or errors:
        print(f"Grid current: FAIL ({len(misses)} over the limit, {len(unread)} without drawn metal or via, "
              f"{len(errors)} errors)")
        return 1
    smallest = 100 * (1 - max(entry[0] for key, entry in result["worst"].items() if key[1] == "grid"))
    print(f"Grid current: PASS (every grid segment and via array of {' and '.join(result['nets'])} within the "
          f"limits, smallest margin {smallest:.1f}%; {len(result['cells_over'])} segments on cells' own pins over)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
