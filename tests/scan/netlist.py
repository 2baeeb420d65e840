import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins            # pin bit name -> net bit name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}        # port name -> direction
        self.ranges = {}            # vector name -> (msb, lsb)
        self.instances = []
        self.assigns = []           # (target bit, source bit)
        self.alias = {}             # net bit -> the bit that stands for its assign group
        self._loads = None
        self._ports = None

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.port_order:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result

    def net(self, bit):
        return self.alias.get(bit, bit)

    def index(self):
        if self._loads is not None:
            return
        self._loads = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                self._loads.setdefault(net, []).append((instance, pin))
        self._ports = {}
        for port in self.port_order:
            for bit in self.bits(port):
                self._ports.setdefault(self.net(bit), []).append(bit)

    def loads(self, net):
        """Instance pins on a net, drivers included."""
        self.index()
        return self._loads.get(net, [])

    def ports(self, net):
        """Port bits joined to a net."""
        self.index()
        return self._ports.get(net, [])


def tokens(text):
    end = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != end:
            break
        end = match.end()
        kind = match.lastgroup
        if kind == "space" or kind == "comment":
            continue
        value = match.group()
        if kind == "escaped":
            # An escaped name stands for itself, brackets included.
            kind, value = "name", value[1:]
        result.append((kind, value))
    if end != len(text):
        line = text.count("\n", 0, end) + 1
        raise NetlistError(f"unreadable text on line {line}: {text[end:end + 40]!r}")
    return result


class Parser:
    def __init__(self, text, source):
        self.stream = tokens(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.stream[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        result = {}
        while self.position < len(self.stream):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
            else:
                raise NetlistError(f"{self.source}: {value!r} outside a module")
        return result

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while True:
                kind, value = self.take()
                if value == ")":
                    break
                if value != ",":
                    module.port_order.append(value)
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DIRECTIONS or value == "wire":
                declared_range = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if declared_range:
                        module.ranges[name] = declared_range
                    if value in DIRECTIONS:
                        module.directions[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            elif kind == "name":
                module.instances.append(self.instance(module, value))
            else:
                raise NetlistError(f"{self.source}: unexpected {value!r} in {module.name}")

    def instance(self, module, cell):
        name = self.take()[1]
        self.take("(")
        connections = []
        while True:
            kind, value = self.take()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise NetlistError(f"{self.source}: connection by order in {module.name}/{name}")
            pin = self.take()[1]
            self.take("(")
            nets = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            connections.append((pin, nets))
        self.take(";")
        return Instance(cell, name, connections)

    def expression(self, module):
        """Bit names of a net expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if not match:
        raise NetlistError(f"constant {text} is not a sized number")
    width = int(match.group(1))
    value = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    digits = format(value, "b").rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            modules[name] = module
    for module in modules.values():
        join_assigns(module)
        resolve_pins(module, modules)
    return modules


def join_assigns(module):
    """Nets joined by assign statements become one net, named by one of its bits."""
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for target, source in module.assigns:
        first, second = root(target), root(source)
        if first != second:
            # A constant names its group.
            if second.startswith("1'b"):
                first, second = second, first
            parent[second] = first
    module.alias = {bit: root(bit) for bit in parent}


def resolve_pins(module, modules):
    """Turn each instance's connections into pin bits, using the child's ports where it is a module."""
    for instance in module.instances:
        pins = {}
        child = modules.get(instance.cell)
        for pin, nets in instance.pins:
            if child is not None:
                names = child.bits(pin)
                if pin not in child.directions:
                    raise NetlistError(f"{module.name}/{instance.name}: {instance.cell} has no port {pin}")
            else:
                names = [pin] if len(nets) <= 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            if nets and len(names) != len(nets):
                raise NetlistError(f"{module.name}/{instance.name}: {pin} takes {len(names)} bits, given {len(nets)}")
            for name, net in zip(names, nets):
                pins[name] = module.net(net)
        instance.pins = pins
