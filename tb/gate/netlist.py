"""Reader for the flat gate netlists that the layout database writes."""

import os
import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxzXZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


class NetlistError(Exception):
    pass


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = []


class Tokens:
    def __init__(self, text):
        self.items = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
                      if not m.group(0).startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        token = self.items[self.position]
        if expected is not None and token[0] != expected:
            raise NetlistError(f"expected '{expected}' at offset {token[1]}, found '{token[0]}'")
        self.position += 1
        return token


def read_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    high = int(tokens.take()[0])
    tokens.take(":")
    low = int(tokens.take()[0])
    tokens.take("]")
    return (high, low)


def read_expression(tokens, module):
    """One connection: a net, a bit, a constant or a concatenation, as bits MSB first."""
    token = tokens.take()[0]
    if token == "{":
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            if tokens.take()[0] == "}":
                return bits
    if "'" in token:
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        count = int(size) if size else 32
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(count))]
    if tokens.peek() == "[":
        tokens.take("[")
        high = int(tokens.take()[0])
        if tokens.peek() == ":":
            tokens.take(":")
            low = int(tokens.take()[0])
            tokens.take("]")
            step = -1 if high >= low else 1
            return [bit_name(token, i) for i in range(high, low + step, step)]
        tokens.take("]")
        return [bit_name(token, high)]
    if token in module.width and module.width[token] is not None:
        high, low = module.width[token]
        step = -1 if high >= low else 1
        return [bit_name(token, i) for i in range(high, low + step, step)]
    return [token]


def parse(text, widths_of=None):
    """Modules of a netlist. widths_of(master) gives the pin ranges of a cell with bus pins."""
    tokens = Tokens(text)
    modules = {}
    while tokens.peek() is not None:
        if tokens.peek() != "module":
            tokens.take()
            continue
        tokens.take("module")
        module = Module(tokens.take()[0])
        if tokens.peek() == "(":
            tokens.take("(")
            while tokens.peek() != ")":
                token = tokens.take()[0]
                if token != ",":
                    module.ports.append(token)
            tokens.take(")")
        tokens.take(";")
        while tokens.peek() != "endmodule":
            word, start, _ = tokens.take()
            if word in ("input", "output", "inout", "wire"):
                span = read_range(tokens)
                while True:
                    name = tokens.take()[0]
                    module.width[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if tokens.take()[0] == ";":
                        break
            elif word == "assign":
                left = read_expression(tokens, module)
                tokens.take("=")
                right = read_expression(tokens, module)
                tokens.take(";")
                module.aliases.extend(zip(left, right))
            else:
                instance = Instance(word, tokens.take()[0], start, None)
                pin_widths = widths_of(word) if widths_of else {}
                tokens.take("(")
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take()[0]
                    tokens.take("(")
                    bits = read_expression(tokens, module) if tokens.peek() != ")" else []
                    tokens.take(")")
                    span = pin_widths.get(pin)
                    if span is None and len(bits) > 1:
                        # a block whose ports are not known here: its bus counts down to 0
                        span = (len(bits) - 1, 0)
                    if span is None:
                        if bits:
                            instance.pins[pin] = bits[0]
                    else:
                        high, low = span
                        indices = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                        if len(bits) != len(indices):
                            raise NetlistError(f"{instance.name}: pin {pin} of {word} takes {len(bits)} bits, not {len(indices)}")
                        for index, bit in zip(indices, bits):
                            instance.pins[bit_name(pin, index)] = bit
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                instance.end = tokens.take(";")[2]
                if instance.name in module.instances:
                    raise NetlistError(f"instance {instance.name} appears twice in {module.name}")
                module.instances[instance.name] = instance
        tokens.take("endmodule")
        modules[module.name] = module
    return modules


def cell_pins(paths=None):
    """Pin directions of the kit's cells from their simulation models, RVT names."""
    paths = paths or [os.path.join(CELL_MODELS, name) for name in sorted(os.listdir(CELL_MODELS))
                      if name.startswith("asap7sc7p5t_")]
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


def rvt_name(master):
    """The RVT twin of a cell: the kit models RVT only, and the other flavours share its function."""
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)


def sv_ports(path, module_name):
    """Port directions and ranges of a plain SystemVerilog module with an ANSI header."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + module_name + r"\b.*?\((.*?)\);", text, re.S).group(1)
    directions, widths = {}, {}
    for match in re.finditer(r"(input|output)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        directions[match.group(5)] = match.group(1)
        widths[match.group(5)] = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
    return directions, widths


class Connectivity:
    """Drivers and loads of every net of one module, with assigns merged."""

    def __init__(self, module, pin_direction):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in module.direction.items():
            span = module.width.get(port)
            bits = [port] if span is None else [bit_name(port, i) for i in range(min(span), max(span) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[self.find(bit)] = ("port", bit)
                else:
                    self.loads[self.find(bit)].append(("port", bit))
        for instance in module.instances.values():
            for pin, net in instance.pins.items():
                direction = pin_direction(instance.master, pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: no direction known for pin {pin} of {instance.master}")
                key = self.find(net)
                if direction == "output":
                    if key in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[key] = (instance, pin)
                else:
                    self.loads[key].append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b


def load_level(paths, extra_modules=()):
    """Parse netlists and give (modules, pin_direction) with the kit's cells and the extra modules' ports."""
    cells = cell_pins()
    extra = {}
    for path, name in extra_modules:
        extra[name] = sv_ports(path, name)

    def widths_of(master):
        if master in extra:
            return {pin: span for pin, span in extra[master][1].items() if span is not None}
        if master in modules_so_far:
            owner = modules_so_far[master]
            return {pin: owner.width[pin] for pin in owner.direction if owner.width.get(pin) is not None}
        return {}

    modules_so_far = {}
    for path in paths:
        with open(path) as handle:
            modules_so_far.update(parse(handle.read(), widths_of))

    def pin_direction(master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if master in modules_so_far:
            return modules_so_far[master].direction.get(base)
        if master in extra:
            return extra[master][0].get(base)
        return cells.get(rvt_name(master), {}).get(base)

    return modules_so_far, pin_direction
