# Reader of the flat gate-level netlists that the router writes

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(kind)))
        position = match.end()
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def width(self, name):
        if name not in self.ranges:
            return 1
        high, low = self.ranges[name]
        return abs(high - low) + 1

    def bits(self, name):
        """Bit names of a declared object, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: ends early")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{item[1]}' (token {self.index})")
        self.index += 1
        return item

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        raise NetlistError(f"{self.path}: expected a name, found '{value}' (token {self.index})")

    def integer(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bit names of an expression, most significant first. Constants become '1'b0' and '1'b1'."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value, self.path)
        escaped = kind == "escaped"
        name = self.identifier()
        if escaped:
            return ["\\" + name]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def constant_bits(text, path):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        if any(character in "xXzZ?" for character in digits):
            raise NetlistError(f"{path}: unknown bits in constant {text}")
        value = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        width = int(size) if size else 32
        digits = format(value, f"0{width}b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_module(path):
    with open(path) as handle:
        reader = Reader(tokens(handle.read(), path), path)
    reader.take("module")
    module = Module(reader.identifier())
    reader.take("(")
    while reader.peek()[1] != ")":
        module.ports.append(reader.identifier())
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    while True:
        kind, value = reader.peek()
        if value is None:
            raise NetlistError(f"{path}: no endmodule")
        if value == "endmodule":
            break
        if value in DECLARATIONS:
            reader.take()
            declared_range = reader.range() if reader.peek()[1] == "[" else None
            while True:
                name = reader.identifier()
                if declared_range:
                    module.ranges[name] = declared_range
                if value != "wire":
                    module.directions[name] = value
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif value == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases += list(zip(left, right))
        elif kind in ("name", "escaped"):
            master = reader.identifier()
            name = reader.identifier()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = reader.expression(module) if reader.peek()[1] != ")" else []
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, pins))
        else:
            raise NetlistError(f"{path}: cannot read the statement at '{value}'")
    return module


class Connectivity:
    """Nets of one module with assigns joined, and the instance pins on each."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = defaultdict(list)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    self.pins[self.net(bit)].append((master, name, pin, len(bits) - 1 - offset))
        self.ports = defaultdict(list)
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[self.net(bit)].append(bit)
        self.instances = {name: (master, pins) for master, name, pins in module.instances}

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin, bit=0):
        master, pins = self.instances[instance]
        bits = pins.get(pin)
        if not bits:
            return None
        return self.net(bits[len(bits) - 1 - bit])
