"""Structural Verilog netlists as written by OpenROAD and Yosys, flattened to one graph."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}      # name -> (direction, range or None)
        self.wires = {}      # name -> range or None
        self.instances = []  # (cell, name, {pin: [bits]}, start, end)
        self.assigns = []    # (left bits, right bits)

    def bits(self, name):
        declared = self.ports[name][1] if name in self.ports else self.wires.get(name)
        if declared is None:
            return [name]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(path, text):
    tokens = []
    position = 0
    length = len(text)
    match = TOKEN.match
    while position < length:
        found = match(text, position)
        if found is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = found.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = found.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, position))
        position = found.end()
    return tokens


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = tokenize(path, text)
        self.index = 0

    def fail(self, message, token=None):
        if token is None:
            token = self.tokens[min(self.index, len(self.tokens) - 1)]
        line = self.text.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file", self.tokens[-1])
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        modules = {}
        while self.index < len(self.tokens):
            token = self.take()
            if token[1] != "module":
                self.fail(f"unexpected '{token[1]}' outside a module", token)
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take(kind="name")[1], self.path)
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.take(kind="name")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS or word == "wire":
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            elif token[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected '{word}'")
        for name in module.port_order:
            if name not in module.ports:
                self.fail(f"port {name} of {module.name} has no direction")
        return module

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return (msb, lsb)

    def declaration(self, module):
        word = self.take()[1]
        if word in DIRECTIONS and self.peek()[1] == "wire":
            self.take()
        declared = self.range()
        while True:
            name = self.take(kind="name")[1]
            if word == "wire":
                if name not in module.ports:
                    module.wires[name] = declared
            else:
                module.ports[name] = (word, declared)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail(f"assignment of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        start = self.peek()[2]
        cell = self.take(kind="name")[1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"positional connection on {name}")
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[2] + 1
        module.instances.append((cell, name, pins, start, end))

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1], self)
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def constant_bits(text, parser):
    if "'" not in text:
        parser.fail(f"unsized constant {text}")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base == 10 or not re.search("[xXzZ]", digits):
        number = int(digits, base)
        bits = [f"1'b{(number >> index) & 1}" for index in range(int(width))]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        expanded = []
        for digit in digits:
            if digit in "xXzZ":
                expanded.extend(["1'bx"] * per_digit)
            else:
                expanded.extend(f"1'b{bit}" for bit in format(int(digit, base), f"0{per_digit}b"))
        bits = list(reversed(expanded))[:int(width)]
        bits += ["1'b0"] * (int(width) - len(bits))
    return list(reversed(bits))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(path, text).parse().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in {modules[name].path} and in {path}")
            modules[name] = module
    return modules


class Cell:
    """Pins of a leaf cell: {pin: (direction, [bit names, msb first])}, and its kind for chain tracing."""

    def __init__(self, name, pins, kind="logic", inverting=False):
        self.name = name
        self.pins = pins
        self.kind = kind
        self.inverting = inverting


class FlatDesign:
    """Every leaf instance of the top module with its pins on union-found nets."""

    def __init__(self, modules, cells, top, black_boxes=()):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlists")
        self.modules = modules
        self.cells = cells
        self.black_boxes = set(black_boxes)
        self.net_ids = {}
        self.parent = []
        self.instances = []    # (path, cell name)
        self.sources = []      # (module, instance entry) that each leaf instance was read from
        self.connections = []  # per instance: [(pin bit, direction, net)]
        self.boxes = []        # (path, module name, {pin bit: net})
        self.physical = 0      # unconnected cells without a model, such as taps
        self.top = modules[top]
        self.expand(self.top, "", {})
        self.loads = {}
        self.drivers = {}
        for index, pins in enumerate(self.connections):
            for pin, direction, net in pins:
                root = self.find(net)
                if direction == "input":
                    self.loads.setdefault(root, []).append((index, pin))
                else:
                    self.drivers.setdefault(root, []).append((index, pin))

    def net(self, key):
        found = self.net_ids.get(key)
        if found is None:
            found = len(self.parent)
            self.net_ids[key] = found
            self.parent.append(found)
        return found

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def local(self, prefix, bit):
        if bit.startswith("1'b"):
            return self.net(bit)
        return self.net(prefix + bit)

    def expand(self, module, prefix, port_nets):
        for name in module.port_order:
            for bit in module.bits(name):
                net = self.local(prefix, bit)
                if bit in port_nets:
                    self.join(net, port_nets[bit])
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(self.local(prefix, left_bit), self.local(prefix, right_bit))
        for cell_name, name, pins, start, end in module.instances:
            path = prefix + name
            if cell_name in self.modules and cell_name not in self.black_boxes:
                child = self.modules[cell_name]
                child_nets = {}
                for pin, bits in pins.items():
                    if pin not in child.ports:
                        raise NetlistError(f"{path}: {cell_name} has no port {pin}")
                    pin_bits = child.bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{path}: {len(bits)} bits on {pin}, which has {len(pin_bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_nets[pin_bit] = self.local(prefix, bit)
                self.expand(child, path + "/", child_nets)
                continue
            if cell_name in self.black_boxes:
                box = {}
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        box[f"{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else pin] = self.local(prefix, bit)
                self.boxes.append((path, cell_name, box))
                continue
            cell = self.cells.get(cell_name)
            if cell is None and not any(pins.values()):
                self.physical += 1
                continue
            if cell is None:
                raise NetlistError(f"{path}: no model for cell {cell_name}")
            connected = []
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    raise NetlistError(f"{path}: {cell_name} has no pin {pin}")
                direction, pin_bits = cell.pins[pin]
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{path}: {len(bits)} bits on {pin}, which has {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    connected.append((pin_bit, direction, self.local(prefix, bit)))
            self.instances.append((path, cell_name))
            self.sources.append((module, (cell_name, name, pins, start, end)))
            self.connections.append(connected)

    def port_net(self, bit):
        key = bit
        if key not in self.net_ids:
            raise NetlistError(f"the top has no port bit {bit}")
        return self.find(self.net_ids[key])

    def pin_net(self, index, pin):
        for pin_bit, direction, net in self.connections[index]:
            if pin_bit == pin:
                return self.find(net)
        return None
