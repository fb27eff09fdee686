#!/usr/bin/env python3
# Capture model of the final netlist for test pattern generation: primitive gates, fault list, chains
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "own"))
from netlist import Netlist  # noqa: E402
import scan_chains  # noqa: E402

SRC, XSRC, C0, C1, BUF, NOT, AND, OR, XOR = range(9)
TYPE_NAMES = ["SRC", "X", "C0", "C1", "BUF", "NOT", "AND", "OR", "XOR"]

# Pins that hold a constant in capture. The clocks are pulsed, never sampled as data.
CAPTURE_CONSTANTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "clk": 0, "link_clk": 0, "spi_sclk": 0}

IGNORED = ("sg13g2_Filler", "sg13g2_Corner", "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd",
           "sg13g2_IOPadIOVss", "bondpad", "sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO_OUTPUTS = ("A_DOUT", "B_DOUT")


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, position = 1, match.end()
            while depth:
                character = body[position]
                depth += {"{": 1, "}": -1}.get(character, 0)
                position += 1
            pin_body = body[match.end():position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            pins[match.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        functions[name] = pins
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("NOT", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            node = ("PIN", token)
        while peek() == "'":
            take()
            node = ("NOT", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("AND", *terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("XOR", *terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("OR", *terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


class Model:
    def __init__(self):
        self.types = []
        self.inputs = []
        self.names = []

    def add(self, kind, inputs=(), name=""):
        self.types.append(kind)
        self.inputs.append(list(inputs))
        self.names.append(name)
        return len(self.types) - 1


def bus_nets(value):
    if value.startswith("{"):
        return [net.strip() for net in value[1:-1].split(",") if net.strip()]
    return [value] if value else []


def build(netlist_path, liberty_path):
    netlist = Netlist(netlist_path)
    library = liberty_functions(liberty_path)
    model = Model()
    driver_node = {}
    pending = []
    sites = []
    site_class = {}
    observe = []
    shadow_nodes = []
    sources = []
    problems = []

    # ports and pads
    port_node = {}
    for name, cell in netlist.cells.items():
        if cell.startswith("sg13g2_IOPadIn"):
            port = netlist.pins[name]["pad"]
            base = port.split("[")[0]
            if base in CAPTURE_CONSTANTS:
                node = model.add(C1 if CAPTURE_CONSTANTS[base] else C0, name=port)
            else:
                node = model.add(SRC, name=port)
                sources.append((node, "pi", port))
            port_node[port] = node
            p2c = model.add(BUF, [node], f"{name}/p2c")
            driver_node[netlist.pins[name]["p2c"]] = p2c
            sites.append((p2c, name, "p2c"))

    # clock network, traced back from every clock pin
    clock_cells = set()
    clock_nets = set()
    stack = []
    for name, cell in netlist.cells.items():
        pins = netlist.pins[name]
        for pin, net in pins.items():
            if (pin == "CLK" or pin.endswith("_CLK")) and net and not net.startswith("{"):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in netlist.driver:
            continue
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_mux2")):
            clock_cells.add(name)
            stack.extend(net for pin, net in netlist.pins[name].items() if net and pin in ("A", "A0", "A1"))
    data_loads = 0
    for name in clock_cells:
        out = netlist.pins[name].get("X") or netlist.pins[name].get("Y")
        for load, pin in netlist.loads.get(out, []):
            if load not in clock_cells and not (pin == "CLK" or pin.endswith("_CLK")):
                data_loads += 1
    if data_loads:
        problems.append(f"{data_loads} data loads on clock-tree nets")

    # standard cells
    flop_next = {}
    clock_gate_enable = {}
    for name, cell in netlist.cells.items():
        pins = netlist.pins[name]
        if cell.startswith(IGNORED) or cell.startswith("sg13g2_IOPad"):
            if cell.startswith("sg13g2_IOPadOut"):
                pin_node = model.add(BUF, [], f"{name}/c2p")
                pending.append((pin_node, pins.get("c2p")))
                sites.append((pin_node, name, "c2p"))
                observe.append((pin_node, "po", pins["pad"]))
            continue
        if cell.startswith("RM_"):
            for pin, value in pins.items():
                nets = bus_nets(value)
                if pin in MACRO_OUTPUTS:
                    for bit, net in enumerate(nets):
                        driver_node[net] = model.add(XSRC, name=f"{name}/{pin}[{bit}]")
                elif not (pin == "CLK" or pin.endswith("_CLK")):
                    for net in nets:
                        shadow = model.add(BUF, [], f"{name}/{pin}")
                        pending.append((shadow, net))
                        shadow_nodes.append(shadow)
            continue

        def pin_node(pin):
            node = model.add(BUF, [], f"{name}/{pin}")
            pending.append((node, pins.get(pin)))
            sites.append((node, name, pin))
            return node

        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            scan = bool(SCAN_FLOP.match(cell))
            sites.append((None, name, "CLK"))
            site_class[(name, "CLK")] = "clock"
            if scan:
                q = model.add(SRC, name=f"{name}/Q")
                sources.append((q, "flop", name))
            else:
                q = model.add(XSRC, name=f"{name}/Q")
            if pins.get("Q"):
                driver_node[pins["Q"]] = q
            sites.append((q, name, "Q"))
            if "Q_N" in pins or not cell.startswith(("sg13g2_sdfrbpq", "sg13g2_dfrbpq")):
                q_n = model.add(NOT, [q], f"{name}/Q_N")
                if pins.get("Q_N"):
                    driver_node[pins["Q_N"]] = q_n
                sites.append((q_n, name, "Q_N"))
            d = pin_node("D")
            reset = pin_node("RESET_B")
            if scan:
                scd = pin_node("SCD")
                sce = pin_node("SCE")
                functional = model.add(AND, [model.add(NOT, [sce]), d])
                shifted = model.add(AND, [sce, scd])
                selected = model.add(OR, [functional, shifted])
                flop_next[name] = (model.add(AND, [reset, selected], f"{name}/next"), q)
            else:
                shadow_nodes.extend([d, reset])
            continue
        if CLOCK_GATE.match(cell):
            clock_gate_enable[name] = model.add(OR, [pin_node("GATE"), pin_node("SCE")], f"{name}/enable")
            for pin in ("CLK", "GCLK"):
                sites.append((None, name, pin))
                site_class[(name, pin)] = "clock"
            continue
        if cell not in library:
            problems.append(f"no Liberty cell {cell} for {name}")
            continue
        outputs = [(pin, function) for pin, (direction, function) in library[cell].items() if direction == "output"]
        inputs = [pin for pin, (direction, _) in library[cell].items() if direction == "input"]
        if name in clock_cells:
            for pin in inputs + [pin for pin, _ in outputs]:
                sites.append((None, name, pin))
                site_class[(name, pin)] = "clock"
            continue
        nodes = {pin: pin_node(pin) for pin in inputs}

        def emit(tree):
            kind = tree[0]
            if kind == "PIN":
                return nodes[tree[1]]
            if kind == "NOT":
                return model.add(NOT, [emit(tree[1])])
            return model.add({"AND": AND, "OR": OR, "XOR": XOR}[kind], [emit(term) for term in tree[1:]])

        for pin, function in outputs:
            if function in ("1", "0"):
                out = model.add(C1 if function == "1" else C0, name=f"{name}/{pin}")
            else:
                tree = parse_function(function)
                out = emit(tree)
                if tree[0] == "PIN" or model.names[out]:
                    out = model.add(BUF, [out])
                model.names[out] = f"{name}/{pin}"
            sites.append((out, name, pin))
            if pins.get(pin):
                driver_node[pins[pin]] = out

    # clock enables of the scan flops
    def enable_of(net, depth=0):
        if depth > 64:
            raise ValueError(f"clock path too deep at {net}")
        if net not in netlist.driver:
            raise ValueError(f"undriven clock net {net}")
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        pins = netlist.pins[name]
        if cell.startswith("sg13g2_IOPadIn"):
            return [] if pins["pad"] == "clk" else None
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            return enable_of(pins["A"], depth + 1)
        if cell.startswith("sg13g2_mux2"):
            if not scan_chains.driven_by_port(netlist, pins["S"], netlist.pad_net("test_mode", "p2c")):
                raise ValueError(f"clock mux {name} is not selected by test_mode")
            return enable_of(pins["A1"], depth + 1)
        if CLOCK_GATE.match(cell):
            upstream = enable_of(pins["CLK"], depth + 1)
            return None if upstream is None else upstream + [clock_gate_enable[name]]
        raise ValueError(f"clock net {net} driven by {cell} {name}")

    unclocked = 0
    for name, (next_node, q) in flop_next.items():
        enables = enable_of(netlist.pins[name]["CLK"])
        if enables is None:
            unclocked += 1
            enables = [model.add(C0)]
        if enables:
            enable = enables[0] if len(enables) == 1 else model.add(AND, enables)
            hold = model.add(AND, [model.add(NOT, [enable]), q])
            take = model.add(AND, [enable, next_node])
            next_node = model.add(OR, [hold, take], f"{name}/capture")
        observe.append((next_node, "flop", name))
    if unclocked:
        problems.append(f"{unclocked} scan flops without clk in test mode")

    # nets
    undriven = 0
    for node, net in pending:
        if net and net in driver_node:
            model.inputs[node] = [driver_node[net]]
        else:
            model.types[node] = XSRC
            undriven += 1
    if undriven:
        print(f"model: {undriven} cell inputs on undriven nets taken as unknown")
    return netlist, model, sites, site_class, observe, shadow_nodes, sources, problems


def topological(model):
    count = len(model.types)
    fanout = [[] for _ in range(count)]
    indegree = [len(inputs) for inputs in model.inputs]
    for node, inputs in enumerate(model.inputs):
        for source in inputs:
            fanout[source].append(node)
    order = [node for node in range(count) if indegree[node] == 0]
    for node in order:
        for load in fanout[node]:
            indegree[load] -= 1
            if indegree[load] == 0:
                order.append(load)
    if len(order) != count:
        raise ValueError(f"combinational loop through {count - len(order)} nodes")
    return order


def constants(model, order, fixed):
    value = [None] * len(model.types)
    for node in order:
        kind, inputs = model.types[node], [value[source] for source in model.inputs[node]]
        if kind in (C0, C1):
            value[node] = int(kind == C1) if fixed(node) else None
        elif kind == BUF:
            value[node] = inputs[0]
        elif kind == NOT:
            value[node] = None if inputs[0] is None else 1 - inputs[0]
        elif kind == AND:
            value[node] = 0 if 0 in inputs else (1 if all(v == 1 for v in inputs) else None)
        elif kind == OR:
            value[node] = 1 if 1 in inputs else (0 if all(v == 0 for v in inputs) else None)
        elif kind == XOR:
            value[node] = None if None in inputs else sum(inputs) % 2
    return value


def observable(model, order, value, targets):
    seen = [False] * len(model.types)
    for node in targets:
        seen[node] = True
    for node in reversed(order):
        if not seen[node]:
            continue
        kind, inputs = model.types[node], model.inputs[node]
        for source in inputs:
            others = [value[other] for other in inputs if other != source]
            if kind == AND and 0 in others:
                continue
            if kind == OR and 1 in others:
                continue
            seen[source] = True
    return seen


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=scan_chains.CHAINS,
                        help="scan chains, from in_data[i] to out_data[i] (the chip has 8)")
    options = parser.parse_args()

    netlist, model, sites, site_class, observe, shadow_nodes, sources, problems = build(options.netlist, options.liberty)
    if problems:
        for problem in problems:
            print(f"model: {problem}")
        print("Capture model: FAIL")
        return 1
    order = topological(model)

    # renumber in topological order
    index = {node: position for position, node in enumerate(order)}
    model.types = [model.types[node] for node in order]
    model.inputs = [[index[source] for source in model.inputs[node]] for node in order]
    model.names = [model.names[node] for node in order]
    sites = [(None if node is None else index[node], cell, pin) for node, cell, pin in sites]
    observe = [(index[node], kind, name) for node, kind, name in observe]
    shadow_nodes = [index[node] for node in shadow_nodes]
    sources = [(index[node], kind, name) for node, kind, name in sources]
    order = list(range(len(order)))

    # chains
    test_mode = netlist.pad_net("test_mode", "p2c")
    chains = []
    for chain in range(options.chains):
        try:
            members, inverted, scan_in, scan_out = scan_chains.trace(netlist, chain, test_mode)
        except ValueError as error:
            print(f"model: {error}")
            print("Capture model: FAIL")
            return 1
        parity = []
        net = netlist.pad_net(scan_in, "p2c")
        inversions = 0
        for member in members:
            stops = [stop for stop in scan_chains.next_stops(netlist, net, test_mode) if stop[0] == member]
            inversions += stops[0][1]
            parity.append(inversions % 2)
            net = netlist.pins[member]["Q"]
        chains.append({"scan_in": scan_in, "scan_out": scan_out, "flops": members, "parity": parity,
                       "inverted": inverted})

    # fault equivalence
    fanout = [0] * len(model.types)
    for inputs in model.inputs:
        for source in inputs:
            fanout[source] += 1
    for node in shadow_nodes:
        for source in model.inputs[node]:
            fanout[source] += 1
    observed = {node for node, _, _ in observe}
    union = Union()
    controlling = {AND: (0, 0), OR: (1, 1)}
    for node, kind in enumerate(model.types):
        for source in model.inputs[node]:
            if fanout[source] != 1 or source in observed:
                continue
            if kind == BUF:
                union.join((source, 0), (node, 0))
                union.join((source, 1), (node, 1))
            elif kind == NOT:
                union.join((source, 0), (node, 1))
                union.join((source, 1), (node, 0))
            elif kind in controlling:
                value, result = controlling[kind]
                union.join((source, value), (node, result))

    # structural classes
    is_tie = [False] * len(model.types)
    for node, cell, pin in sites:
        if node is not None and pin in ("L_HI", "L_LO"):
            is_tie[node] = True
    tie_value = constants(model, order, lambda node: is_tie[node])
    all_value = constants(model, order, lambda node: True)
    targets = [node for node, _, _ in observe]
    free_seen = observable(model, order, [None] * len(model.types), targets)
    tie_seen = observable(model, order, tie_value, targets)
    all_seen = observable(model, order, all_value, targets)
    shadow_seen = observable(model, order, [None] * len(model.types), shadow_nodes)

    def structural(node, stuck):
        if model.types[node] == XSRC:
            return "shadow"
        if tie_value[node] == stuck:
            return "tied"
        if all_value[node] == stuck:
            return "blocked"
        if not all_seen[node]:
            if not free_seen[node]:
                return "shadow" if shadow_seen[node] else "unused"
            return "tied" if not tie_seen[node] else "blocked"
        return None

    classes = {}
    faults = []
    for node, cell, pin in sites:
        for stuck in (0, 1):
            if node is None:
                faults.append((cell, pin, stuck, site_class[(cell, pin)]))
                continue
            root = union.find((node, stuck))
            if root not in classes:
                classes[root] = {"node": node, "stuck": stuck, "members": 0, "class": structural(node, stuck)}
            classes[root]["members"] += 1
            faults.append((cell, pin, stuck, root))

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "model.txt"), "w") as out:
        out.write(f"nodes {len(model.types)}\n")
        for kind, inputs in zip(model.types, model.inputs):
            out.write(f"{kind} {len(inputs)} {' '.join(map(str, inputs))}\n".replace("  ", " "))
        out.write(f"sources {len(sources)}\n")
        out.write("".join(f"{node}\n" for node, _, _ in sources))
        out.write(f"observe {len(observe)}\n")
        out.write("".join(f"{node}\n" for node, _, _ in observe))
    representatives = list(classes.values())
    with open(os.path.join(options.out, "faults.txt"), "w") as out:
        out.write(f"faults {len(representatives)}\n")
        for fault in representatives:
            out.write(f"{fault['node']} {fault['stuck']}\n")
    with open(os.path.join(options.out, "model.json"), "w") as out:
        json.dump({"names": model.names, "sources": sources, "observe": observe, "shadow": shadow_nodes,
                   "chains": chains, "classes": representatives,
                   "uncollapsed": len(faults),
                   "uncollapsed_clock": sum(1 for fault in faults if fault[3] == "clock")}, out)

    kinds = defaultdict(int)
    for fault in representatives:
        kinds[fault["class"] or "open"] += 1
    clock = sum(1 for fault in faults if fault[3] == "clock")
    print(f"model: {len(model.types)} nodes, {len(sources)} sources, {len(observe)} observe points, "
          f"{len(shadow_nodes)} macro and non-scan inputs")
    print(f"faults: {len(faults)} before collapsing ({clock} on the clock network), "
          f"{len(representatives)} classes after collapsing")
    print("structural: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for chain, data in enumerate(chains):
        print(f"chain {chain}: {len(data['flops'])} flops, {data['scan_in']} to {data['scan_out']}, "
              f"{sum(data['parity'])} flops loaded inverted")
    print("Capture model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
