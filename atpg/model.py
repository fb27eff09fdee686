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

# Pins that hold a constant in each kind of cycle. The clocks are pulsed, never sampled as data.
MODE_CONSTANTS = {
    "capture": {"test_mode": 1, "scan_en": 0, "rst_n": 1},
    "shift": {"test_mode": 1, "scan_en": 1, "rst_n": 1},
    "reset": {"test_mode": 1, "scan_en": 0, "rst_n": 0},
}
CLOCK_PORTS = ("clk", "link_clk", "spi_sclk")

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


def build(netlist_path, liberty_path, mode="capture", observe_macro_inputs=False):
    constants_of = MODE_CONSTANTS[mode]
    netlist = Netlist(netlist_path)
    library = liberty_functions(liberty_path)
    model = Model()
    driver_node = {}
    pending = []
    sites = []
    site_class = {}
    observe = []
    macro_inputs = []
    spare_inputs = []
    functional_inputs = []
    functional_outputs = []
    macro_outputs = set()
    sources = []
    problems = []

    # clock network, traced back from every clock pin
    clock_sites = set()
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

    # ports and pads. A net of the clock network carries whether clock edges arrive rather than a
    # level: clk pulses in capture and shift, the other clock pins are held low in test mode, and no
    # clock pulses while rst_n is low.
    port_node = {}
    for name, cell in netlist.cells.items():
        if cell.startswith("sg13g2_IOPadIn"):
            port = netlist.pins[name]["pad"]
            base = port.split("[")[0]
            if netlist.pins[name]["p2c"] in clock_nets:
                pulsed = base == "clk" and mode != "reset"
                node = model.add(C1 if pulsed else C0, name=port)
                clock_sites.add((name, "p2c"))
            elif base in constants_of:
                node = model.add(C1 if constants_of[base] else C0, name=port)
            elif base in CLOCK_PORTS:
                raise ValueError(f"clock pin {port} drives no clock pin")
            else:
                node = model.add(SRC, name=port)
                sources.append((node, "pi", port))
            port_node[port] = node
            p2c = model.add(BUF, [node], f"{name}/p2c")
            driver_node[netlist.pins[name]["p2c"]] = p2c
            sites.append((p2c, name, "p2c"))

    # standard cells
    flop_next = {}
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
                        macro_outputs.add(driver_node[net])
                elif not (pin == "CLK" or pin.endswith("_CLK")):
                    for bit, net in enumerate(nets):
                        sink = model.add(BUF, [], f"{name}/{pin}" + (f"[{len(nets) - 1 - bit}]" if len(nets) > 1 else ""))
                        pending.append((sink, net))
                        macro_inputs.append(sink)
            continue

        def pin_node(pin, clock=False):
            node = model.add(BUF, [], f"{name}/{pin}")
            pending.append((node, pins.get(pin)))
            sites.append((node, name, pin))
            if clock:
                clock_sites.add((name, pin))
            return node

        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            scan = bool(SCAN_FLOP.match(cell))
            functional = not scan and functional_flop(netlist, name)
            clock = pin_node("CLK", clock=True)
            if scan:
                q = model.add(SRC, name=f"{name}/Q")
                sources.append((q, "flop", name))
            else:
                q = model.add(XSRC, name=f"{name}/Q")
                if functional:
                    functional_outputs.append(q)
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
                flop_next[name] = (model.add(AND, [reset, selected], f"{name}/next"), q, clock, reset)
            elif functional:
                functional_inputs.extend([d, reset, clock])
            else:
                spare_inputs.extend([d, reset, clock])
            continue
        if CLOCK_GATE.match(cell):
            enable = model.add(OR, [pin_node("GATE"), pin_node("SCE")], f"{name}/enable")
            gated = model.add(AND, [pin_node("CLK", clock=True), enable], f"{name}/GCLK")
            sites.append((gated, name, "GCLK"))
            clock_sites.add((name, "GCLK"))
            if pins.get("GCLK"):
                driver_node[pins["GCLK"]] = gated
            continue
        if cell not in library:
            problems.append(f"no Liberty cell {cell} for {name}")
            continue
        outputs = [(pin, function) for pin, (direction, function) in library[cell].items() if direction == "output"]
        inputs = [pin for pin, (direction, _) in library[cell].items() if direction == "input"]
        if name in clock_cells and not cell.startswith("sg13g2_mux2"):
            # buffers, inverters and delay cells pass the edges on
            out_pin = outputs[0][0]
            out = model.add(BUF, [pin_node("A", clock=True)], f"{name}/{out_pin}")
            sites.append((out, name, out_pin))
            clock_sites.add((name, out_pin))
            if pins.get(out_pin):
                driver_node[pins[out_pin]] = out
            continue
        clock_pins = ("A0", "A1", "X") if name in clock_cells else ()
        nodes = {pin: pin_node(pin, clock=pin in clock_pins) for pin in inputs}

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
            if pin in clock_pins:
                clock_sites.add((name, pin))
            if pins.get(pin):
                driver_node[pins[pin]] = out

    # every scan flop's clock must come from clk through the test clock muxes
    def from_clk(net, depth=0):
        if depth > 64:
            raise ValueError(f"clock path too deep at {net}")
        if net not in netlist.driver:
            raise ValueError(f"undriven clock net {net}")
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        pins = netlist.pins[name]
        if cell.startswith("sg13g2_IOPadIn"):
            return pins["pad"] == "clk"
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            return from_clk(pins["A"], depth + 1)
        if cell.startswith("sg13g2_mux2"):
            if not scan_chains.driven_by_port(netlist, pins["S"], netlist.pad_net("test_mode", "p2c")):
                raise ValueError(f"clock mux {name} is not selected by test_mode")
            return from_clk(pins["A1"], depth + 1)
        if CLOCK_GATE.match(cell):
            return from_clk(pins["CLK"], depth + 1)
        raise ValueError(f"clock net {net} driven by {cell} {name}")

    # A flop holds its Q unless edges reach its CLK pin. In a reset cycle no clock pulses, and a low
    # RESET_B clears the flop.
    unclocked = 0
    for name, (next_node, q, clock, reset) in flop_next.items():
        if not from_clk(netlist.pins[name]["CLK"]):
            unclocked += 1
        if mode == "reset":
            next_node = model.add(AND, [reset, q], f"{name}/cleared")
        else:
            hold = model.add(AND, [model.add(NOT, [clock]), q])
            take = model.add(AND, [clock, next_node])
            next_node = model.add(OR, [hold, take], f"{name}/capture")
        observe.append((next_node, "flop", name))
    if unclocked:
        problems.append(f"{unclocked} scan flops without clk in test mode")
    if observe_macro_inputs:
        observe.extend((node, "macro", model.names[node]) for node in macro_inputs
                       if observe_macro_inputs == "all" or "BIST" not in model.names[node])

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
    return (netlist, model, sites, clock_sites, observe, macro_inputs, spare_inputs, macro_outputs, sources, problems,
            functional_inputs, functional_outputs)


def functional_flop(netlist, name):
    """A flop off the chains that the design uses: its Q or Q_N drives a load, or a cell other than a
    tie cell drives its D. The spare flops have their pins on tie cells and their outputs open."""
    pins = netlist.pins[name]
    if any(netlist.loads.get(pins.get(pin), []) for pin in ("Q", "Q_N") if pins.get(pin)):
        return True
    driver = netlist.driver.get(pins.get("D", ""))
    return bool(driver) and not netlist.cells[driver[0]].startswith(("sg13g2_tiehi", "sg13g2_tielo"))


def load_enable(netlist, name):
    """The mux2 that holds a functional flop's Q or loads new data, as (cell, select pin), or None"""
    pins = netlist.pins[name]
    driver = netlist.driver.get(pins.get("D", ""))
    if not driver or not netlist.cells[driver[0]].startswith("sg13g2_mux2"):
        return None
    mux = netlist.pins[driver[0]]
    if pins.get("Q") and pins["Q"] in (mux.get("A0"), mux.get("A1")):
        return driver[0], "S"
    return None


def observation_trees(netlist, test_mode):
    """Scan flops clocked through a clock gate whose GATE or SCE follows test_mode, the XOR2 cells of
    the trees at their D pins, the untied macro input nets that the trees take, and the nets that
    reach one tree an even number of times, whose faults cancel there"""
    gates = [name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell)
             and any(scan_chains.driven_by_port(netlist, netlist.pins[name].get(pin, ""), test_mode)
                     for pin in ("GATE", "SCE"))]
    flops = []
    pending = [netlist.pins[name].get("GCLK") for name in gates]
    while pending:
        net = pending.pop()
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cells[load]
            if SCAN_FLOP.match(cell) and pin == "CLK":
                flops.append(load)
            elif cell.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A":
                pending.append(netlist.pins[load].get("X") or netlist.pins[load].get("Y"))
    xors = set()
    taken = set()
    cancelled = set()
    for flop in flops:
        # each path through the tree counts, so a net that arrives twice shows an even count
        count = defaultdict(int)
        pending = [netlist.pins[flop].get("D")]
        steps = 0
        while pending:
            net = pending.pop()
            name, _ = netlist.driver.get(net, (None, None))
            if name and netlist.cells[name].startswith("sg13g2_xor2"):
                steps += 1
                if steps > 4096:
                    raise ValueError(f"the XOR2 tree at {flop} has more than 4096 cells on its paths")
                xors.add(name)
                pending.extend(netlist.pins[name].get(pin) for pin in ("A", "B"))
            else:
                count[net] += 1
        taken.update(net for net, times in count.items() if times % 2)
        cancelled.update(net for net, times in count.items() if not times % 2)
    untied = set()
    for name, cell in netlist.cells.items():
        if not cell.startswith("RM_"):
            continue
        for pin, value in netlist.pins[name].items():
            if pin in MACRO_OUTPUTS or pin == "CLK" or pin.endswith("_CLK"):
                continue
            for net in bus_nets(value):
                driver = netlist.driver.get(net)
                if not driver or not netlist.cells[driver[0]].startswith(("sg13g2_tiehi", "sg13g2_tielo")):
                    untied.add(net)
    return {"gates": len(gates), "flops": len(flops), "xor2": len(xors), "nets": len(taken & untied),
            "untied": len(untied), "cancelled": len(cancelled & untied)}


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


def renumber(model, sites, observe, sources, node_lists):
    order = topological(model)
    index = {node: position for position, node in enumerate(order)}
    model.types = [model.types[node] for node in order]
    model.inputs = [[index[source] for source in model.inputs[node]] for node in order]
    model.names = [model.names[node] for node in order]
    sites = [(index[node], cell, pin) for node, cell, pin in sites]
    observe = [(index[node], kind, name) for node, kind, name in observe]
    sources = [(index[node], kind, name) for node, kind, name in sources]
    return sites, observe, sources, [[index[node] for node in nodes] for nodes in node_lists]


def write_model(path, model, sources, observe):
    with open(path, "w") as out:
        out.write(f"nodes {len(model.types)}\n")
        for kind, inputs in zip(model.types, model.inputs):
            out.write(f"{kind} {len(inputs)} {' '.join(map(str, inputs))}\n".replace("  ", " "))
        out.write(f"sources {len(sources)}\n")
        out.write("".join(f"{node}\n" for node, _, _ in sources))
        out.write(f"observe {len(observe)}\n")
        out.write("".join(f"{node}\n" for node, _, _ in observe))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=scan_chains.CHAINS,
                        help="scan chains, from in_data[i] to out_data[i] (the chip has 8)")
    parser.add_argument("--observe-macro-inputs", choices=["all", "functional"],
                        help="take the macro inputs (all, or the functional ones without the BIST pins) as "
                             "observe points, to price an observation change")
    options = parser.parse_args()

    try:
        built = build(options.netlist, options.liberty, "capture", options.observe_macro_inputs)
    except ValueError as error:
        print(f"model: {error}")
        print("Capture model: FAIL")
        return 1
    (netlist, model, sites, clock_sites, observe, macro_inputs, spare_inputs, macro_outputs, sources, problems,
     functional_inputs, functional_outputs) = built
    if problems:
        for problem in problems:
            print(f"model: {problem}")
        print("Capture model: FAIL")
        return 1
    sites, observe, sources, (macro_inputs, spare_inputs, macro_outputs, functional_inputs, functional_outputs) = \
        renumber(model, sites, observe, sources,
                 (macro_inputs, spare_inputs, sorted(macro_outputs), functional_inputs, functional_outputs))
    macro_outputs = set(macro_outputs)
    order = list(range(len(model.types)))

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
    for node in macro_inputs + spare_inputs + functional_inputs:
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
    # A clock pin stuck at either value stops the edges, so both faults of a clock site are one.
    presence = {node for node, cell, pin in sites if (cell, pin) in clock_sites}
    for node in presence:
        union.join((node, 1), (node, 0))

    # structural classes
    is_tie = [False] * len(model.types)
    for node, cell, pin in sites:
        if pin in ("L_HI", "L_LO"):
            is_tie[node] = True
    tie_value = constants(model, order, lambda node: is_tie[node])
    all_value = constants(model, order, lambda node: True)
    targets = [node for node, _, _ in observe]
    free_seen = observable(model, order, [None] * len(model.types), targets)
    tie_seen = observable(model, order, tie_value, targets)
    all_seen = observable(model, order, all_value, targets)
    macro_seen = observable(model, order, [None] * len(model.types), macro_inputs)
    spare_seen = observable(model, order, [None] * len(model.types), spare_inputs)
    functional_seen = observable(model, order, [None] * len(model.types), functional_inputs)
    functional_q = set(functional_outputs)

    # "macro_inputs": seen only at a macro's inputs; "read_data": set only by a macro's outputs. Both
    # are untestable only while the patterns take the macros as unknown. "functional": the Q of a
    # flop off the chains that the design uses, or seen only at its inputs; it stays in the
    # denominator. "spare": only behind the spare flops, which are on no chain and unused.
    def structural(node, stuck):
        if model.types[node] == XSRC:
            if node in functional_q:
                return "functional"
            return "read_data" if node in macro_outputs else "spare"
        if tie_value[node] == stuck:
            return "tied"
        # The test-mode constants don't hold in the functional pattern, so they block nothing here.
        if not free_seen[node] and not macro_seen[node] and functional_seen[node]:
            return "functional"
        if all_value[node] == stuck:
            return "blocked"
        if not all_seen[node]:
            if not free_seen[node]:
                if macro_seen[node]:
                    return "macro_inputs"
                return "spare" if spare_seen[node] else "unused"
            return "tied" if not tie_seen[node] else "blocked"
        return None

    classes = {}
    faults = []
    site_classes = {}
    for node, cell, pin in sites:
        for stuck in (0, 1):
            root = union.find((node, stuck))
            if root not in classes:
                classes[root] = {"node": node, "stuck": stuck, "site": [cell, pin], "members": 0, "clock": 0}
            fault = classes[root]
            fault["members"] += 1
            if node in presence:
                fault["clock"] += 1
                if fault["node"] not in presence:
                    fault.update(node=node, stuck=0, site=[cell, pin])
            faults.append((cell, pin, stuck, root))
    representatives = list(classes.values())

    # collapsed class of each site's stuck-at-0 and stuck-at-1, by the class's line in the lists
    position = {root: index for index, root in enumerate(classes)}
    for cell, pin, stuck, root in faults:
        site_classes.setdefault(f"{cell}/{pin}", [None, None])[stuck] = position[root]
    for fault in representatives:
        fault["class"] = structural(fault["node"], fault["stuck"])

    # Faults for the functional pattern's fault simulation: those seen only at a functional flop's
    # inputs, its Q, the logic that its Q reaches, and every node whose paths to the observe points
    # all pass through that logic. The set is a structural superset of the faults that need the
    # flop's value to be seen.
    reached = set(functional_outputs)
    for node in order:
        if any(source in reached for source in model.inputs[node]):
            reached.add(node)
    around = [False] * len(model.types)
    for node in targets:
        if node not in reached:
            around[node] = True
    for node in reversed(order):
        if around[node]:
            for source in model.inputs[node]:
                if source not in reached:
                    around[source] = True
    candidates = [index for index, fault in enumerate(representatives)
                  if fault["class"] == "functional" or (fault["class"] is None and (
                      fault["node"] in reached or (free_seen[fault["node"]] and not around[fault["node"]])))]
    flops = [name for name, cell in netlist.cells.items()
             if PLAIN_FLOP.match(cell) and functional_flop(netlist, name)]
    selects = []
    for flop in flops:
        found = load_enable(netlist, flop)
        if found:
            selects.append({"flop": flop, "site": f"{found[0]}/{found[1]}",
                            "classes": site_classes[f"{found[0]}/{found[1]}"]})

    os.makedirs(options.out, exist_ok=True)
    write_model(os.path.join(options.out, "model.txt"), model, sources, observe)
    with open(os.path.join(options.out, "faults.txt"), "w") as out:
        out.write(f"faults {len(representatives)}\n")
        for fault in representatives:
            out.write(f"{fault['node']} {fault['stuck']}\n")

    try:
        trees = observation_trees(netlist, test_mode)
    except ValueError as error:
        print(f"model: {error}")
        print("Capture model: FAIL")
        return 1

    # The shift and reset cycles get models of their own over the same sites and flops, for the
    # sequence simulation of the chain test and the reset patterns.
    modes = {}
    for mode in ("shift", "reset"):
        other = build(options.netlist, options.liberty, mode)
        other_model, other_sites, other_observe, other_sources = other[1], other[2], other[4], other[8]
        other_sites, other_observe, other_sources, _ = renumber(other_model, other_sites, other_observe,
                                                                other_sources, ())
        if [name for _, kind, name in other_observe if kind == "flop"] != \
           [name for _, kind, name in observe if kind == "flop"]:
            print(f"model: the {mode} model's flops differ from the capture model's")
            print("Capture model: FAIL")
            return 1
        site_node = {(cell, pin): node for node, cell, pin in other_sites}
        write_model(os.path.join(options.out, f"model_{mode}.txt"), other_model, other_sources, other_observe)
        with open(os.path.join(options.out, f"faults_{mode}.txt"), "w") as out:
            out.write(f"faults {len(representatives)}\n")
            for fault in representatives:
                out.write(f"{site_node[tuple(fault['site'])]} {fault['stuck']}\n")
        # faults that can reach a flop or an output in this cycle at all, and whose site is not held
        # at the stuck value by the cycle's constants
        value = constants(other_model, range(len(other_model.types)), lambda node: True)
        seen = observable(other_model, range(len(other_model.types)), value, [node for node, _, _ in other_observe])
        reach = []
        for fault in representatives:
            node = site_node[tuple(fault["site"])]
            reach.append(int(seen[node] and value[node] != fault["stuck"]))
        modes[mode] = {"sources": other_sources, "observe": other_observe, "reach": reach}

    with open(os.path.join(options.out, "model.json"), "w") as out:
        json.dump({"names": model.names, "sources": sources, "observe": observe,
                   "macro_inputs": macro_inputs, "spare_inputs": spare_inputs,
                   "functional_flops": flops, "functional_inputs": functional_inputs,
                   "functional_outputs": functional_outputs, "functional_candidates": candidates,
                   "load_enable": selects,
                   "chains": chains, "classes": representatives, "site_classes": site_classes, "modes": modes,
                   "observation": trees,
                   "uncollapsed": len(faults),
                   "uncollapsed_clock": sum(1 for node, _, _ in sites if node in presence) * 2}, out)

    kinds = defaultdict(int)
    for fault in representatives:
        kinds[fault["class"] or "open"] += 1
    clock = sum(fault["clock"] for fault in representatives)
    print(f"model: {len(model.types)} nodes, {len(sources)} sources, {len(observe)} observe points, "
          f"{len(macro_inputs)} macro inputs, {len(spare_inputs)} spare flop inputs")
    print(f"faults: {len(faults)} before collapsing ({clock} on the clock network), "
          f"{len(representatives)} classes after collapsing")
    print("structural: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for mode, data in modes.items():
        print(f"{mode} model: {sum(data['reach'])} classes can reach a flop or an output")
    print(f"functional flops off the chains: {len(flops)} ({', '.join(flops) or 'none'}), "
          f"{kinds['functional']} classes behind them by structure, {len(candidates)} classes for the "
          f"functional pattern's fault simulation")
    for select in selects:
        print(f"load enable of {select['flop']}: {select['site']}, classes {select['classes'][0]} (stuck-at-0) and "
              f"{select['classes'][1]} (stuck-at-1)")
    print(f"observation: {trees['flops']} scan flops behind {trees['gates']} clock gates that test_mode opens, "
          f"{trees['xor2']} XOR2 cells, {trees['nets']} of {trees['untied']} untied macro input nets taken, "
          f"{trees['cancelled']} reaching a tree an even number of times")
    for chain, data in enumerate(chains):
        print(f"chain {chain}: {len(data['flops'])} flops, {data['scan_in']} to {data['scan_out']}, "
              f"{sum(data['parity'])} flops loaded inverted")
    print("Capture model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
