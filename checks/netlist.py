"""Connectivity of one level of a layout, from a structural Verilog netlist.

A Design holds one module: its ports, its instances with their masters, and
the nets that join their pins, each bit of a bus as its own net. Pin
directions come from the cells' LEF, or from the port declarations of a
module that the netlist defines itself.
"""

import re
from pathlib import Path


class NetlistError(Exception):
    pass


CONSTANT_NETS = ("<0>", "<1>", "<x>", "<z>")


class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.connections = {}
        self.directions = {}
        self.loads = {}
        self.drivers = {}

    def add_port(self, bit, direction, net):
        self.ports[bit] = (direction, net)
        self.port_order.append(bit)

    def add_instance(self, name, master, pins):
        self.instances[name] = master
        self.connections[name] = pins

    def index(self):
        """Build the driver and load lists of every net."""
        self.loads = {}
        self.drivers = {}
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(net, []).append(("", bit))
            else:
                self.loads.setdefault(net, []).append(("", bit))
        for instance, pins in self.connections.items():
            known = self.directions.get(self.instances[instance])
            if known is None:
                raise NetlistError(f"{self.name}: no pin directions for master "
                                   f"{self.instances[instance]} of {instance}")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = known.get(pin)
                if direction is None:
                    raise NetlistError(f"{self.name}: {instance} connects pin {pin}, "
                                       f"which {self.instances[instance]} does not have")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


# LEF pin directions

def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, as {master: {pin: dir}}."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {}
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master][pin] = "input"
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                masters[master][pin] = words[1].lower().rstrip(";")
            elif words[0] == "USE" and pin is not None and len(words) > 1:
                if words[1].rstrip(";") in ("POWER", "GROUND"):
                    del masters[master][pin]
                    pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


# Verilog reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        position = match.end()
        if kind in ("space", "comment", "directive"):
            continue
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    """Bits of a Verilog number, most significant first."""
    literal = literal.replace(" ", "").replace("_", "")
    if "'" not in literal:
        value = int(literal)
        return [("<1>" if value >> i & 1 else "<0>") for i in reversed(range(32))]
    size, rest = literal.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        value = int(digits)
        width = int(size) if size else 32
        return [("<1>" if value >> i & 1 else "<0>") for i in reversed(range(width))]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["<x>" if digit == "x" else "<z>"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend(("<1>" if value >> i & 1 else "<0>") for i in reversed(range(per_digit)))
    if size:
        width = int(size)
        fill = bits[0] if bits and bits[0] in ("<x>", "<z>") else "<0>"
        bits = ([fill] * width + bits)[-width:]
    return bits


class ModuleText:
    """The statements of one module, read before any name is resolved."""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.header = []
        self.declarations = []
        self.assigns = []
        self.instances = []

    def signals(self):
        """Direction of each port and width of each declared name."""
        directions = {}
        widths = {}
        for direction, width, names in self.declarations:
            for name in names:
                if direction in ("input", "output", "inout"):
                    directions[name] = direction
                if width is not None or name not in widths:
                    widths[name] = width
        return directions, widths

    def ports(self):
        """(name, direction, width) of each port, in header order."""
        directions, widths = self.signals()
        result = []
        for name in self.header:
            if name not in directions:
                raise NetlistError(f"{self.name}: port {name} has no direction")
            result.append((name, directions[name], widths.get(name)))
        return result


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                found.append(self.module())
        return found

    def module(self):
        module = ModuleText(self.take()[1], self.path)
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    self.position -= 1
                    module.declarations.append(self.declaration(stop=(",", ")")))
                    module.header.extend(module.declarations[-1][2])
                elif token[0] == "name":
                    module.header.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"):
                module.declarations.append(self.declaration(stop=(";",)))
                self.take(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                module.instances.append(self.instance())
            else:
                raise NetlistError(f"{self.path}: module {module.name}: unexpected {value!r}")

    def skip_group(self):
        self.take()
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, stop):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg", "tri"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        names = [self.take()[1]]
        while self.peek()[1] == "," and self.peek(1)[0] == "name" and \
                self.peek(1)[1] not in ("input", "output", "inout"):
            self.take(",")
            names.append(self.take()[1])
        if self.peek()[1] not in stop:
            raise NetlistError(f"{self.path}: declaration of {names[0]}: unexpected {self.peek()[1]!r}")
        return direction, width, names

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    return ("range", value, msb, lsb)
                self.take("]")
                return ("bit", value, msb)
            return ("name", value)
        raise NetlistError(f"{self.path}: unexpected {value!r} in an expression")

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.path}: instance arrays are not read ({name})")
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: {name}: connections must be by name")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            expression = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins.append((pin, expression))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, pins


def read_verilog(paths):
    """Every module of the files, as {name: ModuleText}; a later file wins."""
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in Parser(tokenize(text, path), path).modules():
            modules[module.name] = module
    return modules


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent == item:
            return item
        root = self.find(parent)
        self.parent[item] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stays the name of its class.
        if second in CONSTANT_NETS:
            first, second = second, first
        self.parent[second] = first


def elaborate(module, pin_directions, module_ports):
    """A Design of one module. pin_directions covers the cells, module_ports
    the modules of the same netlist."""
    _, widths = module.signals()

    def bits(expression):
        kind = expression[0]
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "name":
            name = expression[1]
            if name not in widths:
                return [name]
            return bit_names(name, widths[name])
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "range":
            return bit_names(expression[1], (expression[2], expression[3]))
        if kind == "concat":
            result = []
            for part in expression[1]:
                result.extend(bits(part))
            return result
        if kind == "repeat":
            return bits(expression[2]) * expression[1]
        raise NetlistError(f"{module.name}: unknown expression {expression}")

    nets = UnionFind()
    for constant in CONSTANT_NETS:
        nets.find(constant)
    for left, right in module.assigns:
        left_bits, right_bits = bits(left), bits(right)
        if len(right_bits) < len(left_bits):
            right_bits = ["<0>"] * (len(left_bits) - len(right_bits)) + right_bits
        for target, source in zip(left_bits, right_bits[-len(left_bits):]):
            nets.join(source, target)

    design = Design(module.name)
    for name, direction, width in module.ports():
        for bit in bit_names(name, width):
            design.add_port(bit, direction, nets.find(bit))

    for master, name, pins in module.instances:
        if master in module_ports:
            design.directions[master] = module_ports[master]
        elif master in pin_directions:
            design.directions[master] = pin_directions[master]
        known = design.directions.get(master, {})
        connected = {}
        for pin, expression in pins:
            if expression is None:
                continue
            pin_bits = bits(expression)
            if len(pin_bits) == 1 and pin in known:
                connected[pin] = nets.find(pin_bits[0])
                continue
            width = len([p for p in known if p.startswith(pin + "[")])
            if width == 0:
                width = len(pin_bits)
            pin_bits = (["<0>"] * width + pin_bits)[-width:]
            for position, bit in enumerate(pin_bits):
                connected[f"{pin}[{width - 1 - position}]"] = nets.find(bit)
        design.add_instance(name, master, connected)
    return design


def module_port_directions(modules):
    """Pin directions of each module, as a cell of the level above sees them."""
    result = {}
    for module in modules.values():
        pins = {}
        for name, direction, width in module.ports():
            for bit in bit_names(name, width):
                pins[bit] = direction
        result[module.name] = pins
    return result
