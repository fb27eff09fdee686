# Reader for the flat gate-level netlists that the layout flow writes
import re

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        with open(path) as source:
            text = source.read()
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, connections = match.groups()
            name = name.rstrip()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                pins[pin] = net.strip()
            if not pins and connections.strip():
                raise ValueError(f"{path}: unparsed connections of {name}")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pad_net(self, port, pin):
        """Core-side net of the pad cell on a top-level port"""
        for name, pins in self.pins.items():
            if self.cells[name].startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return pins[pin]
        raise ValueError(f"no pad cell on port {port}")
