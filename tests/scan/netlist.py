# ====================================================================
# netlist.py   Structural reader of flat gate-level Verilog netlists
# ====================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_constant(token):
    return token[0].isdigit() or token[0] == "'"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.words[self.position]
        if expected is not None and word != expected:
            raise ValueError(f"expected {expected!r}, found {word!r} at token {self.position}")
        self.position += 1
        return word

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        """Bit list of an expression, most significant first; None for a constant bit."""
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        word = self.take()
        if is_constant(word):
            match = re.match(r"(\d*)'", word)
            width = int(match.group(1)) if match and match.group(1) else 1
            return [None] * width
        name = plain(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(plain(word))
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = plain(self.take())
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = plain(self.take())
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    break
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.peek() is not None:
            if parser.peek() == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.skip_statement()
    return modules


def cell_outputs(paths):
    """Output pins of every cell in the kit's Verilog models."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for body in re.split(r"\bendmodule\b", text):
            match = header.search(body)
            if not match:
                continue
            pins = set()
            for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(word.strip() for word in line.replace("reg", "").split(","))
            outputs[match.group(1)] = pins
    return outputs


class Graph:
    """Nets of one module, with assigns merged, and their pins."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if left is not None and right is not None:
                self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.constant_loads = []
        for cell, name, pins in module.instances:
            if cell in modules:
                sub = modules[cell]
                directions = {}
                for port, bits in pins.items():
                    kind = sub.directions.get(port, "input")
                    for pin_bit, net in zip(sub.bits(port), bits):
                        directions[pin_bit] = (kind, net)
            else:
                cell_out = outputs.get(cell, set())
                directions = {}
                for pin, bits in pins.items():
                    kind = "output" if pin in cell_out else "input"
                    for net in bits:
                        directions[pin] = (kind, net)
            for pin, (kind, net) in directions.items():
                if net is None:
                    if kind == "input":
                        self.constant_loads.append((name, pin))
                    continue
                net = self.find(net)
                if kind == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def pin_span(text, instance, pin):
    """Start and end of the net text on one pin of one instance."""
    escaped = re.escape(instance) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else re.escape("\\" + instance)
    match = re.search(r"\s" + escaped + r"\s+\(", text)
    if not match:
        raise ValueError(f"instance {instance} not found")
    end_of_statement = text.find(";", match.end())
    pin_start = text.find(f".{pin}(", match.end(), end_of_statement)
    if pin_start < 0:
        raise ValueError(f"pin {pin} of {instance} not found")
    net_start = pin_start + len(pin) + 2
    return net_start, text.find(")", net_start)
