#!/usr/bin/env python3
# Antenna ratios of the nets at the output pads' core-side inputs and at the bond pads
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# kit's GDS layers, as its antenna deck reads them
GDS_LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
    "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0),
}
STACK = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

PAD_CELL = re.compile(r"sg13g2_IOPad")
BOND_PAD = "bondpad_70x70"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUBSTRATE_TAPS = {"ptap1", "ntap1"}
SI = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Unread(Exception):
    pass


def number(text):
    match = re.fullmatch(r"([-+0-9.eE]+)([fpnum]?)", text)
    if not match:
        raise Unread(f"not a number: {text}")
    return float(match.group(1)) * SI[match.group(2)]


def rect_area(values):
    x1, y1, x2, y2 = values
    return abs(x2 - x1) * abs(y2 - y1)


def polygon_area(values):
    points = list(zip(values[0::2], values[1::2]))
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


# LEF: layer widths, vias, and the pin shapes of every macro

class Lef:
    BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "PIN", "PORT", "OBS", "UNITS",
              "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"}

    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        stack = []
        statement = []
        layer = None
        for number_, raw in enumerate(Path(path).read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            statement.extend(line.split())
            first = statement[0].upper()
            if first in ("RECT", "POLYGON") and statement[-1] != ";":
                continue
            tokens, statement = statement, []
            if first == "END":
                if not stack:
                    if len(tokens) > 1 and tokens[1] == "LIBRARY":
                        break
                    raise Unread(f"{path}:{number_}: END without a block")
                stack.pop()
                continue
            if first in self.BLOCKS and tokens[-1] != ";" and not (first == "LAYER" and stack and stack[-1][0] in ("PORT", "OBS", "VIA")):
                name = tokens[1] if len(tokens) > 1 else ""
                stack.append((first, name))
                if first == "MACRO":
                    self.macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif first == "PIN" and stack[0][0] == "MACRO":
                    self.macros[stack[0][1]]["pins"][name] = {"direction": "", "use": "SIGNAL", "rects": []}
                elif first == "VIA" and len(stack) == 1:
                    self.vias[name] = {}
                continue
            kinds = [kind for kind, _ in stack]
            if kinds == ["LAYER"] and first == "WIDTH" and len(tokens) == 3:
                self.widths.setdefault(stack[0][1], float(tokens[1]))
            elif kinds == ["VIA"] and first == "LAYER":
                layer = tokens[1]
            elif kinds == ["VIA"] and first == "RECT":
                via = self.vias[stack[0][1]]
                via[layer] = via.get(layer, 0.0) + rect_area([float(v) for v in tokens[1:5]])
            elif kinds == ["MACRO"] and first == "SIZE":
                self.macros[stack[0][1]]["size"] = (float(tokens[1]), float(tokens[3]))
            elif kinds == ["MACRO"] and first == "CLASS":
                self.macros[stack[0][1]]["class"] = " ".join(tokens[1:-1])
            elif kinds == ["MACRO", "PIN"] and first in ("DIRECTION", "USE"):
                self.macros[stack[0][1]]["pins"][stack[1][1]][first.lower()] = tokens[1]
            elif kinds == ["MACRO", "PIN", "PORT"] and first == "LAYER":
                layer = tokens[1]
            elif kinds == ["MACRO", "PIN", "PORT"] and first in ("RECT", "POLYGON"):
                values = [float(v) for v in tokens[1:-1] if v.upper() != "MASK"]
                if tokens[1].upper() == "MASK":
                    values = values[1:]
                area = rect_area(values) if first == "RECT" else polygon_area(values)
                self.macros[stack[0][1]]["pins"][stack[1][1]]["rects"].append((layer, values if first == "RECT" else None, area))
        if stack:
            raise Unread(f"{path}: block {stack[-1]} not closed")

    def pin(self, cell, pin):
        try:
            return self.macros[cell]["pins"][pin]
        except KeyError:
            raise Unread(f"no LEF pin {cell}/{pin}")


# kit's netlist of the pad cells: gates and diodes on a pin's node

class Cdl:
    def __init__(self, path):
        self.subckts = {}
        current = None
        lines = []
        for raw in Path(path).read_text().splitlines():
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            elif raw.strip() and not raw.startswith("*"):
                lines.append(raw)
        for line in lines:
            tokens = line.split()
            head = tokens[0].upper()
            if head == ".SUBCKT":
                current = {"pins": tokens[2:], "elements": []}
                self.subckts[tokens[1]] = current
            elif head == ".ENDS":
                current = None
            elif current is not None and head[0] in "MDRX":
                current["elements"].append(tokens)
            elif current is not None and not head.startswith("."):
                raise Unread(f"{path}: unread line in a subcircuit: {line}")

    @staticmethod
    def params(tokens):
        return {key.lower(): value for key, value in (t.split("=", 1) for t in tokens if "=" in t and not t.startswith("$"))}

    def flatten(self, cell):
        """Devices of a cell with hierarchical node names; poly resistors are joined, as the etch sees them"""
        devices = []
        parent = {}

        def find(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        def walk(name, mapping, prefix):
            if name not in self.subckts:
                raise Unread(f"kit netlist: no subcircuit {name}")
            subckt = self.subckts[name]

            def node(local):
                return mapping.get(local, local if local.endswith("!") else prefix + local)

            for tokens in subckt["elements"]:
                kind = tokens[0][0].upper()
                path = prefix + tokens[0]
                if kind == "M":
                    drain, gate, source, _bulk, model = tokens[1:6]
                    p = self.params(tokens[6:])
                    devices.append(("M", path, model, [node(drain), node(source)], node(gate),
                                    number(p["w"]), number(p["l"]), float(p.get("m", 1))))
                elif kind == "D":
                    anode, cathode, model = tokens[1:4]
                    p = self.params(tokens[4:])
                    devices.append(("D", path, model, [node(anode), node(cathode)], None, number(p["a"]), 0.0, float(p.get("m", 1))))
                elif kind == "R":
                    a, b = node(tokens[1]), node(tokens[2])
                    parent[find(a)] = find(b)
                elif kind == "X":
                    slash = tokens.index("/")
                    child = tokens[slash + 1]
                    nets = tokens[1:slash]
                    if child in SUBSTRATE_TAPS:
                        continue
                    if child not in self.subckts:
                        raise Unread(f"kit netlist: {path} is a {child}, which is defined nowhere")
                    pins = self.subckts[child]["pins"]
                    if len(pins) != len(nets):
                        raise Unread(f"kit netlist: {path} has {len(nets)} nets for the {len(pins)} pins of {child}")
                    walk(child, {pin: node(net) for pin, net in zip(pins, nets)}, path + "/")

        top = self.subckts.get(cell)
        if top is None:
            raise Unread(f"kit netlist: no subcircuit {cell}")
        walk(cell, {pin: pin for pin in top["pins"]}, "")
        return devices, find

    def pin_view(self, cell, pin):
        devices, find = self.flatten(cell)
        if pin not in self.subckts[cell]["pins"]:
            raise Unread(f"kit netlist: {cell} has no pin {pin}")
        root = find(pin)
        gates = [d for d in devices if d[0] == "M" and find(d[4]) == root]
        diodes = [d for d in devices if d[0] == "D" and any(find(n) == root for n in d[3])]
        return {
            "gate_um2": sum(d[5] * d[6] * d[7] * 1e12 for d in gates),
            "gates": [(d[1], d[2], d[5] * 1e6, d[6] * 1e6, d[7]) for d in gates],
            "diode_um2": sum(d[5] * d[7] * 1e12 for d in diodes),
            "diodes": [(d[1], d[2], d[5] * d[7] * 1e12) for d in diodes],
        }


# kit's layout of a pad-ring cell: metal and cuts of the node behind a pin

def cell_node(layout, cell_name, lef_pin):
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unread(f"kit layout: no cell {cell_name}")
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    regions = {name: l2n.make_layer(layout.layer(*spec), name) for name, spec in GDS_LAYERS.items()}
    gate = regions["GatPoly"] & regions["Activ"]
    diffusion = regions["Activ"] - regions["GatPoly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    for name in STACK + ["GatPoly"]:
        l2n.connect(regions[name])
    l2n.connect(gate)
    l2n.connect(diffusion)
    l2n.connect(regions["GatPoly"], gate)
    l2n.connect(regions["GatPoly"], regions["Cont"])
    l2n.connect(diffusion, regions["Cont"])
    for lower, upper in zip(STACK, STACK[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()

    # probe at the middle of the pin's largest shape
    layer, rect, _ = max((r for r in lef_pin["rects"] if r[1]), key=lambda r: r[2])
    point = db.DPoint((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    net = l2n.probe_net(regions[layer], point)
    if net is None:
        raise Unread(f"kit layout: nothing on {layer} at {point} in {cell_name}")
    scale = layout.dbu ** 2
    areas = {name: l2n.shapes_of_net(net, regions[name], True).merged().area() * scale for name in STACK}
    areas["gate"] = l2n.shapes_of_net(net, gate, True).merged().area() * scale
    areas["diffusion"] = l2n.shapes_of_net(net, diffusion, True).merged().area() * scale
    for layer_, rect_, area in lef_pin["rects"]:
        if layer_ in areas and areas[layer_] < 0.99 * area:
            raise Unread(f"kit layout: {cell_name} holds {areas[layer_]:.1f} um2 of {layer_} on the pin's node, "
                         f"less than the {area:.1f} um2 of its LEF pin")
    return areas


# DEF: components, ports and the routing of the nets that reach a pad

class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = None
        self.die = None
        self.components = {}
        self.vias = {}
        self.ports = {}
        self.nets = {}
        self.special = {}
        section = None
        statement = []
        with open(path) as stream:
            for raw in stream:
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                if section is None:
                    tokens = line.split()
                    if tokens[0] == "UNITS":
                        self.units = int(tokens[3])
                    elif tokens[0] in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = tokens[0]
                    continue
                if line.startswith("END " + section):
                    if statement:
                        raise Unread(f"{path}: {section} ends inside a statement")
                    section = None
                    continue
                statement.append(line)
                if not line.endswith(";"):
                    continue
                text, statement = " ".join(statement), []
                self.take(section, text)
        if self.units is None:
            raise Unread(f"{path}: no UNITS")

    def take(self, section, text):
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] != "-":
            raise Unread(f"DEF {section}: unread statement {text[:80]}")
        name = tokens[1]
        if section == "COMPONENTS":
            cell = tokens[2]
            place = None
            for i, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
            self.components[name] = (cell, place)
        elif section == "VIAS":
            self.vias[name] = self.via_rule(name, tokens)
        elif section == "PINS":
            self.ports[name] = tokens
        else:
            (self.nets if section == "NETS" else self.special)[name] = tokens

    def via_rule(self, name, tokens):
        keys = {}
        i = 2
        while i < len(tokens):
            if tokens[i] == "+":
                key = tokens[i + 1]
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                         "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
                if count is None:
                    return {"unread": f"via {name}: key {key}"}
                keys[key] = tokens[i + 2:i + 2 + count]
                i += 2 + count
            elif tokens[i] == ";":
                break
            else:
                return {"unread": f"via {name}: {tokens[i]}"}
        if "PATTERN" in keys or "CUTSIZE" not in keys:
            return {"unread": f"via {name}: only rule vias without a pattern are read"}
        cut_x, cut_y = (int(v) for v in keys["CUTSIZE"])
        space_x, space_y = (int(v) for v in keys["CUTSPACING"])
        rows, cols = (int(v) for v in keys.get("ROWCOL", ["1", "1"]))
        bottom, cut, top = keys["LAYERS"]
        enc = [int(v) for v in keys["ENCLOSURE"]]
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        micron2 = 1.0 / self.units ** 2
        return {
            bottom: (width + 2 * enc[0]) * (height + 2 * enc[1]) * micron2,
            cut: rows * cols * cut_x * cut_y * micron2,
            top: (width + 2 * enc[2]) * (height + 2 * enc[3]) * micron2,
        }

    @staticmethod
    def connections(tokens):
        pairs = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            pairs.append((tokens[i + 1], tokens[i + 2]))
            i += 4
        return pairs

    def via_areas(self, name):
        via = self.vias.get(name) or self.lef.vias.get(name)
        if via is None:
            raise Unread(f"unknown via {name}")
        if "unread" in via:
            raise Unread(via["unread"])
        return via

    def routing(self, net, tokens, special):
        """Metal and cut area per layer of a net's wiring, in um2"""
        areas = {}
        micron = 1.0 / self.units

        def add(layer, area):
            areas[layer] = areas.get(layer, 0.0) + area

        if "NONDEFAULTRULE" in tokens:
            raise Unread(f"net {net}: non-default rule widths are not read")
        i = 0
        while i < len(tokens) and tokens[i] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i += 1
        layer = width = last = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[i + 1]
                if layer not in METALS:
                    raise Unread(f"net {net}: wiring on {layer}")
                i += 2
                if special:
                    width = int(tokens[i]) * micron
                    i += 1
                else:
                    width = self.lef.widths[layer]
                last = None
                while i < len(tokens) and tokens[i] in ("+", "SHAPE", "STYLE", "TAPER", "TAPERRULE") and tokens[i] != "(":
                    if tokens[i] in ("+", "TAPER"):
                        i += 1
                    else:
                        i += 2
            elif token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) * micron
                y = last[1] if values[1] == "*" else int(values[1]) * micron
                extension = int(values[2]) * micron if len(values) > 2 else (0.0 if special else width / 2)
                if last is not None:
                    if x != last[0] and y != last[1]:
                        raise Unread(f"net {net}: diagonal wire")
                    length = abs(x - last[0]) + abs(y - last[1])
                    add(layer, width * (length + last[2] + extension))
                last = (x, y, extension)
                i = end + 1
            elif token == "RECT":
                values = [int(v) * micron for v in tokens[i + 2:i + 6]]
                add(layer, rect_area(values))
                i += 7
            elif token == "VIRTUAL":
                end = tokens.index(")", i)
                last = None
                i = end + 1
            elif token == "MASK":
                i += 2
            elif token == ";":
                break
            elif token == "+":
                if i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    i += 1
                    continue
                key = tokens[i + 1] if i + 1 < len(tokens) else ""
                if key in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
                    i += 3
                    continue
                raise Unread(f"net {net}: unread attribute {key}")
            elif token in ORIENTATIONS:
                i += 1
            else:
                via = self.via_areas(token)
                for via_layer, area in via.items():
                    add(via_layer, area)
                others = [l for l in via if l in METALS and l != layer]
                if len(others) != 1:
                    raise Unread(f"net {net}: via {token} does not sit on {layer}")
                layer = others[0]
                if not special:
                    width = self.lef.widths[layer]
                i += 1
        return areas

    def port_shapes(self, port):
        """Absolute rectangles of a port's shapes, in um"""
        tokens = self.ports[port]
        shapes = []
        current = []
        micron = 1.0 / self.units
        i = 0
        while i < len(tokens):
            if tokens[i] == "LAYER":
                j = i + 2
                if tokens[j] == "MASK":
                    j += 2
                values = [int(tokens[k]) for k in (j + 1, j + 2, j + 5, j + 6)]
                current.append((tokens[i + 1], values))
                i = j + 8
            elif tokens[i] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
                for layer, (x1, y1, x2, y2) in current:
                    corners = [transform(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
                    xs = [x + cx for cx, _ in corners]
                    ys = [y + cy for _, cy in corners]
                    shapes.append((layer, [min(xs) * micron, min(ys) * micron, max(xs) * micron, max(ys) * micron]))
                current = []
                i += 6
            elif tokens[i] == "POLYGON":
                raise Unread(f"port {port}: polygon shapes are not read")
            else:
                i += 1
        if current:
            raise Unread(f"port {port}: shapes without a placement")
        return shapes


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


# judgement

def kit_rules(path):
    rules = json.loads(Path(path).read_text()).get("drc_rules", {})
    try:
        return {key: float(rules[key]) for key in ("Ant_b", "Ant_d", "Ant_e", "Ant_f", "Ant_g")}
    except KeyError as missing:
        raise Unread(f"{path}: no rule {missing}")


def judge(areas, gate, diode, rules):
    """Worst cumulative ratio of metal and of cuts, against Ant.b and Ant.d, or Ant.e and Ant.f behind a diode"""
    protected = diode >= rules["Ant_g"]
    metal_limit = rules["Ant_e"] if protected else rules["Ant_b"]
    cut_limit = rules["Ant_f"] if protected else rules["Ant_d"]
    results = []
    total = 0.0
    for layer in METALS:
        total += areas.get(layer, 0.0)
        results.append((total / gate / metal_limit, total / gate, metal_limit, layer,
                        "Ant.e" if protected else "Ant.b"))
    total = 0.0
    for layer in CUTS:
        total += areas.get(layer, 0.0)
        results.append((total / gate / cut_limit, total / gate, cut_limit, layer,
                        "Ant.f" if protected else "Ant.d"))
    if protected:
        vn_area = areas.get("Cont", 0.0) + sum(areas.get(layer, 0.0) for layer in CUTS)
        needed = 0.02 * vn_area / gate
        results.append((needed / diode, needed, diode, "diode", "Ant.g"))
    return max(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the pad cells and bond pads")
    parser.add_argument("--cdl", required=True, help="kit's netlist of the pad cells")
    parser.add_argument("--rules", required=True, help="kit's DRC rule values (JSON)")
    parser.add_argument("--gate-area", action="append", default=[], metavar="CELL/PIN=UM2",
                        help="state another gate area for a pad pin")
    parser.add_argument("--report", help="one line per net, for the run record")
    args = parser.parse_args()

    try:
        rules = kit_rules(args.rules)
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        cdl = Cdl(args.cdl)
        layout = db.Layout()
        for path in args.gds:
            layout.read(path)
        design = Def(args.def_file, lef)
        stated = {}
        for item in args.gate_area:
            key, value = item.split("=", 1)
            stated[key] = float(value)

        # pins under judgement
        targets = {}
        for name, (cell, _) in design.components.items():
            if cell == BOND_PAD:
                targets[(name, "pad")] = (cell, "bond pad")
            elif PAD_CELL.match(cell):
                for pin, info in lef.macros.get(cell, {}).get("pins", {}).items():
                    if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                        targets[(name, pin)] = (cell, "core-side input")
        if not targets:
            raise Unread("no pad cell input or bond pad in the DEF")

        nets = {}
        supply = []
        for table, special in ((design.nets, False), (design.special, True)):
            for net, tokens in table.items():
                pairs = design.connections(tokens)
                hits = [pair for pair in pairs if pair in targets or (pair[0] == "*" and special)]
                if not any(pair in targets for pair in hits):
                    continue
                use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    supply.append((net, sum(1 for pair in pairs if pair in targets)))
                    continue
                nets[net] = (pairs, tokens, special)
        found = {pair for pairs, _, _ in nets.values() for pair in pairs if pair in targets}
        found |= {pair for net, _ in supply for pair in design.connections(design.special.get(net, design.nets.get(net, [])))
                  if pair in targets}
        missing = sorted(set(targets) - found)
        if missing:
            raise Unread(f"{len(missing)} pad pins on no net of the DEF: {', '.join('/'.join(p) for p in missing[:4])}")

        # pad-ring cells: kit's netlist and layout behind each pin
        views = {}
        for pairs, _, _ in nets.values():
            for component, pin in pairs:
                if component == "PIN":
                    continue
                cell = design.components[component][0]
                if (cell == BOND_PAD or PAD_CELL.match(cell)) and (cell, pin) not in views:
                    node = cell_node(layout, cell, lef.pin(cell, pin))
                    view = cdl.pin_view(cell, pin) if cell != BOND_PAD else {"gate_um2": 0.0, "gates": [], "diode_um2": 0.0, "diodes": []}
                    if f"{cell}/{pin}" in stated:
                        view = dict(view, gate_um2=stated[f"{cell}/{pin}"], stated=True)
                    views[(cell, pin)] = (node, view)

        print(f"Rules (SG13G2 Layout Rules, 7.1): Ant.b {rules['Ant_b']:g}, Ant.d {rules['Ant_d']:g} without a diode; "
              f"Ant.e {rules['Ant_e']:g}, Ant.f {rules['Ant_f']:g} with one of at least {rules['Ant_g']:g} um2 (Ant.g)")
        for (cell, pin), (node, view) in sorted(views.items()):
            if cell == BOND_PAD:
                print(f"Pad cell {cell}/{pin}: metal {sum(node[m] for m in METALS):.0f} um2, cuts {sum(node[c] for c in CUTS):.1f} um2 "
                      f"(kit layout)")
                continue
            devices = ", ".join(f"{path} {model} {w:g}/{l:g}" for path, model, w, l, _ in view["gates"]) or "none"
            print(f"Pad cell {cell}/{pin}: gate {view['gate_um2']:.3f} um2{' (stated)' if view.get('stated') else ''} "
                  f"from the kit netlist [{devices}], {node['gate']:.3f} um2 in the kit layout; "
                  f"diodes {view['diode_um2']:.2f} um2; metal {sum(node[m] for m in METALS):.1f} um2, "
                  f"cuts {sum(node[c] for c in CUTS):.2f} um2 behind the pin (kit layout)")
            if not view.get("stated") and abs(node["gate"] - view["gate_um2"]) > 0.05 * max(view["gate_um2"], 0.01):
                raise Unread(f"{cell}/{pin}: the kit's layout and netlist disagree on the gate area")

        # each net: its wiring, the pins on it, the pad cells behind it
        rows = []
        for net, (pairs, tokens, special) in sorted(nets.items()):
            areas = design.routing(net, tokens, special)

            def add(layer, area):
                areas[layer] = areas.get(layer, 0.0) + area

            gate = diode = 0.0
            kind = []
            bond_boxes = []
            for component, pin in pairs:
                if component == "PIN":
                    continue
                if component not in design.components:
                    raise Unread(f"net {net}: no component {component}")
                cell, place = design.components[component]
                if (cell, pin) in views:
                    node, view = views[(cell, pin)]
                    for layer in STACK:
                        add(layer, node[layer])
                    gate += view["gate_um2"]
                    diode += view["diode_um2"]
                    kind.append(targets.get((component, pin), (cell, ""))[1])
                    if cell == BOND_PAD:
                        width, height = lef.macros[cell]["size"]
                        if place[2] in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = place[0] / design.units, place[1] / design.units
                        bond_boxes.append([x, y, x + width, y + height])
                else:
                    for layer, _, area in lef.pin(cell, pin)["rects"]:
                        add(layer, area)
            for component, pin in pairs:
                if component != "PIN":
                    continue
                if pin not in design.ports:
                    raise Unread(f"net {net}: no port {pin}")
                for layer, rect in design.port_shapes(pin):
                    if not any(inside(rect, box) for box in bond_boxes):
                        add(layer, rect_area(rect))
            kinds = "bond pad" if "bond pad" in kind else "core-side input"
            if gate <= 0.0:
                rows.append((None, net, kinds, gate, diode, areas))
                continue
            rows.append((judge(areas, gate, diode, rules), net, kinds, gate, diode, areas))

        judged = [row for row in rows if row[0] is not None]
        gateless = [row for row in rows if row[0] is None]
        misses = [row for row in judged if row[0][0] > 1.0]
        lines = {}
        for result, net, kinds, gate, diode, areas in sorted(judged, key=lambda row: -row[0][0]):
            use, ratio, limit, layer, rule = result
            metal = sum(areas.get(m, 0.0) for m in METALS)
            lines.setdefault(kinds, []).append(
                f"{net:32s} {kinds:15s} gate {gate:6.3f} um2  metal {metal:8.1f} um2  "
                f"{rule} through {layer:9s} {ratio:7.1f} of {limit:5g}  margin {limit / ratio:5.2f}x")
        for _, net, kinds, gate, diode, areas in gateless:
            lines.setdefault("no gate", []).append(
                f"{net:32s} {kinds:15s} no gate behind the pad cell's pin in the kit netlist: no ratio")
        if args.report:
            Path(args.report).write_text("".join(line + "\n" for group in lines.values() for line in group))
        for group in lines.values():
            for line in group[:4]:
                print(line)
            if len(group) > 4:
                print(f"  ... {len(group) - 4} more{' in ' + args.report if args.report else ''}")

        for result, net, kinds, gate, diode, areas in misses:
            use, ratio, limit, layer, rule = result
            print(f"MISS: {net} ({kinds}): {rule} cumulative through {layer} is {ratio:.1f}, over {limit:g}; "
                  f"a buffer or an antenna diode beside the pad's pin would cut the wire that the gate sees")
        counts = {k: sum(1 for row in judged if row[2] == k) for k in ("core-side input", "bond pad")}
        print(f"Nets: {counts['core-side input']} at core-side inputs and {counts['bond pad']} at bond pads judged, "
              f"{len(gateless)} bond-pad nets with no gate behind the pad, "
              f"{len(supply)} supply nets with {sum(n for _, n in supply)} bond pads not judged ({', '.join(n for n, _ in supply)})")
        if not judged:
            raise Unread("no net was judged")
        worst = max(judged, key=lambda row: row[0][0])
        use, ratio, limit, layer, rule = worst[0]
        print(f"Worst: {worst[1]} ({worst[2]}), {rule} through {layer}: {ratio:.1f} of {limit:g}, "
              f"margin {limit / ratio:.2f}x")
    except (Unread, OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
        print(f"ERROR: {type(error).__name__ if not isinstance(error, Unread) else 'unread'}: {error}")
        print("Pad antenna: FAIL (input not read)")
        return 2
    if misses:
        print("Pad antenna: FAIL")
        return 1
    print("Pad antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
