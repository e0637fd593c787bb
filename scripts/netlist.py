"""Flat gate-level netlists as the layout tool writes them, read into nets and pins."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|\[(\d+)(?::(\d+))?\]|(\S)")
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self._read(path)

    # tokens, then statements
    def _tokens(self, text):
        for match in TOKEN.finditer(text):
            escaped, name, number, index, low, other = match.groups()
            if escaped is not None:
                yield ("name", escaped)
            elif name is not None:
                yield ("name", name)
            elif number is not None:
                yield ("number", number)
            elif index is not None:
                yield ("range", (int(index), int(low)) if low is not None else int(index))
            else:
                yield ("char", other)

    def _read(self, path):
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
        statement = []
        for token in self._tokens(text):
            if token == ("char", ";"):
                self._statement(statement)
                statement = []
            elif token == ("name", "endmodule") and not statement:
                if self.module is None:
                    raise NetlistError(f"{path}: endmodule before module")
                return
            else:
                statement.append(token)
        raise NetlistError(f"{path}: no endmodule")

    def _statement(self, tokens):
        if not tokens:
            return
        kind, word = tokens[0]
        if word == "module":
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module, the netlist must be flat")
            self.module = tokens[1][1]
        elif word in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for kind, value in tokens[1:]:
                if kind == "range" and isinstance(value, tuple):
                    width = value
                elif kind == "name":
                    names.append(value)
                elif (kind, value) != ("char", ","):
                    raise NetlistError(f"{self.path}: unread declaration of {names or word}")
            for name in names:
                if width is not None:
                    self.buses[name] = width
                if word != "wire":
                    self.ports[name] = word
        elif word == "assign":
            raise NetlistError(f"{self.path}: assign statements are not read")
        elif kind == "name" and len(tokens) >= 4 and tokens[1][0] == "name" and tokens[2] == ("char", "("):
            self.instances.append(Instance(word, tokens[1][1], self._connections(tokens[3:-1], tokens[1][1])))
        else:
            raise NetlistError(f"{self.path}: unread statement starting '{' '.join(str(v) for _, v in tokens[:4])}'")

    def _connections(self, tokens, name):
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ("char", ","):
                position += 1
                continue
            if tokens[position] != ("char", ".") or tokens[position + 2] != ("char", "("):
                raise NetlistError(f"{self.path}: unread connection of {name}")
            pin = tokens[position + 1][1]
            depth = 1
            end = position + 3
            while depth:
                if tokens[end] == ("char", "("):
                    depth += 1
                elif tokens[end] == ("char", ")"):
                    depth -= 1
                end += 1
            pins[pin] = self._bits(tokens[position + 3:end - 1], name)
            position = end
        return pins

    # one net name per bit, most significant first
    def _bits(self, tokens, name):
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if (kind, value) in (("char", "{"), ("char", "}"), ("char", ",")):
                position += 1
                continue
            if kind == "number":
                bits.append("'" + value)
            elif kind == "name":
                if position + 1 < len(tokens) and tokens[position + 1][0] == "range":
                    selected = tokens[position + 1][1]
                    if isinstance(selected, tuple):
                        high, low = selected
                        step = -1 if high >= low else 1
                        bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                    else:
                        bits.append(f"{value}[{selected}]")
                    position += 1
                elif value in self.buses:
                    high, low = self.buses[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(value)
            else:
                raise NetlistError(f"{self.path}: unread net of {name}")
            position += 1
        return bits

    def port_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def model_outputs(paths):
    """Output pins of every module in the given Verilog models, under each threshold voltage's name."""
    outputs = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
        for name, body in MODEL_MODULE.findall(text):
            pins = set()
            for group in MODEL_OUTPUT.findall(body):
                pins.update(pin.strip() for pin in group.split(",") if pin.strip())
            outputs[name] = pins
            if VT.search(name):
                for vt in ("R", "L", "SL"):
                    outputs.setdefault(VT.sub(f"_ASAP7_75t_{vt}", name), pins)
    return outputs


class Connectivity:
    """Drivers and readers of each net bit; ports drive or read the net of their own name."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.readers = defaultdict(list)
        missing = set()
        for instance in netlist.instances:
            if instance.cell not in outputs:
                missing.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    if pin in outputs[instance.cell]:
                        self.driver[bit] = (instance, pin)
                    else:
                        self.readers[bit].append((instance, pin))
        if missing:
            raise NetlistError(f"{netlist.path}: no model for {', '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.readers[bit].append((None, bit))
