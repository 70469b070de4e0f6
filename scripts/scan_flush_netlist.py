# ----------------------------------------------------------------------------
# scan_flush_netlist.py  Gate netlist reader and scan chain tracer
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

from scan_flush_cells import CheckError

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.S | re.X)

SKIPPED = {"space", "comment", "attribute"}
DIRECTIONS = {"input", "output", "inout"}
CONSTANT_BITS = {"0": "0", "1": "1", "x": "x", "X": "x", "z": "z", "Z": "z", "?": "z"}


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    direction: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    source: str = ""


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in SKIPPED:
            tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = tokenize(self.text, path)
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def identifier(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] not in ("name", "escaped"):
            self.fail("expected a name")
        name = self.take()
        return name[1:] if name.startswith("\\") else name

    def integer(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != "number" \
                or not self.peek().isdigit():
            self.fail("expected a plain number")
        return int(self.take())

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"unexpected '{self.peek()}' outside a module")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier(), source=self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.fail("ANSI port lists are not read here")
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.item(module)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.direction:
                self.fail(f"port {port} of {module.name} has no direction")
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def item(self, module):
        word = self.peek()
        if word in DIRECTIONS or word == "wire":
            self.take()
            if word in DIRECTIONS and self.peek() == "wire":
                self.take()
            bits = self.range()
            while True:
                name = self.identifier()
                if word in DIRECTIONS:
                    module.direction[name] = word
                if bits is not None:
                    module.ranges[name] = bits
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                module.assigns.append((left, right))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif self.tokens[self.index][0] in ("name", "escaped"):
            if word in ("reg", "supply0", "supply1", "tri", "always", "initial", "parameter",
                        "localparam", "generate", "function", "task", "defparam"):
                self.fail(f"'{word}' is not expected in a gate netlist")
            cell = self.identifier()
            if self.peek() == "#":
                self.skip_parameters()
            name = self.identifier()
            if self.peek() == "[":
                self.fail(f"instance array {name} is not expected in a gate netlist")
            pins = {}
            self.take("(")
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail(f"connection by position on {name}")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(cell, name, pins))
        else:
            self.fail(f"unexpected '{word}'")

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.integer()
                self.take("{")
                bits = self.expression()
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "number":
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return [(name, "*")]
        self.take("[")
        first = self.integer()
        if self.peek() == ":":
            self.take(":")
            second = self.integer()
            self.take("]")
            step = -1 if first >= second else 1
            return [(name, index) for index in range(first, second + step, step)]
        self.take("]")
        return [(name, first)]

    def constant(self, text):
        if "'" not in text:
            self.fail(f"unsized number {text}")
        width, value = text.split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        width = int(width) if width else 32
        if base == "b":
            bits = [CONSTANT_BITS.get(digit) for digit in digits]
        elif base == "h":
            bits = []
            for digit in digits:
                if digit in CONSTANT_BITS and not digit.isdigit():
                    bits += [CONSTANT_BITS[digit]] * 4
                else:
                    bits += list(format(int(digit, 16), "04b"))
        elif base == "d" and digits.isdigit():
            bits = list(format(int(digits), "b"))
        else:
            self.fail(f"constant {text} is not read here")
        if None in bits:
            self.fail(f"constant {text} is not read here")
        bits = (["0"] * width + bits)[-width:]
        return [("$const", bit) for bit in bits]


def port_width(module, port):
    if port not in module.ranges:
        return 1
    msb, lsb = module.ranges[port]
    return abs(msb - lsb) + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        for module in Reader(path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined in {modules[module.name].source} "
                                 f"and again in {path}")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

CELL_BASE   = re.compile(r"^(.*)_ASAP7_75t_(?:R|L|SL)$")
SCAN_FLOP   = re.compile(r"^SDF([HL])x")
BUFFER      = re.compile(r"^(BUFx|HB\dx)")
INVERTER    = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE  = re.compile(r"^ICGx")
FLOP        = re.compile(r"^(DFF|DHL|DLL|SDF)")


def cell_base(cell):
    match = CELL_BASE.match(cell)
    return match.group(1) if match else cell


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

@dataclass
class Segment:
    """A scan path from an output port bit back to an input port bit."""
    start: tuple = None
    flops: list = field(default_factory=list)
    parity: int = 0
    clocks: set = field(default_factory=set)
    error: str = None


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.graphs = {}
        self.segments = {}
        self.clock_memo = {}

    # Bits of one module, joined through assigns
    def graph(self, name):
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        parent = {}

        def expand(bits):
            result = []
            for signal, index in bits:
                if index == "*" and signal in module.ranges:
                    msb, lsb = module.ranges[signal]
                    step = -1 if msb >= lsb else 1
                    result += [(signal, i) for i in range(msb, lsb + step, step)]
                elif index == "*":
                    result.append((signal, None))
                else:
                    result.append((signal, index))
            return result

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in module.assigns:
            left, right = expand(left), expand(right)
            if len(left) != len(right):
                raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)} bits, "
                                 f"to {self.describe(left[0])}")
            for a, b in zip(left, right):
                root_a, root_b = find(a), find(b)
                if root_a != root_b:
                    if root_a[0] == "$const":
                        root_a, root_b = root_b, root_a
                    parent[root_a] = root_b

        drivers = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in expand([(port, "*")]):
                    drivers.setdefault(find(bit), []).append(("port", bit))
        pins_of = {}
        for instance in module.instances:
            pins = {}
            for pin, bits in instance.pins.items():
                pins[pin] = [find(bit) for bit in expand(bits)]
            pins_of[instance.name] = pins
            directions = self.pin_directions(instance.cell)
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                for pin, roots in pins.items():
                    width = port_width(sub, pin)
                    if roots and len(roots) != width:
                        raise CheckError(f"{module.name}: {len(roots)} bits on pin {pin} of "
                                         f"{instance.name}, which has {width}")
            for pin, roots in pins.items():
                if pin not in directions:
                    raise CheckError(f"{module.name}: pin {pin} of {instance.name} is not a pin of "
                                     f"{instance.cell}")
                if directions[pin] != "input":
                    width = len(roots)
                    for position, root in enumerate(roots):
                        drivers.setdefault(root, []).append(
                            ("cell", instance, pin, width - 1 - position))
        graph = (find, expand, drivers, pins_of)
        self.graphs[name] = graph
        return graph

    def pin_directions(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: module.direction[port] for port in module.ports}
        if cell not in self.directions:
            raise CheckError(f"cell {cell} has no model")
        return self.directions[cell]

    def port_bit(self, module, port, position):
        """Bit key of a port bit given by its position from the least significant."""
        if port not in module.ranges:
            return (port, None)
        msb, lsb = module.ranges[port]
        return (port, lsb + position if msb >= lsb else lsb - position)

    def port_position(self, module, bit):
        port, index = bit
        if index is None:
            return 0
        msb, lsb = module.ranges[port]
        return index - lsb if msb >= lsb else lsb - index

    @staticmethod
    def describe(bit):
        name, index = bit
        if name == "$const":
            return f"constant {index}"
        return name if index is None else f"{name}[{index}]"

    @staticmethod
    def pin_root(instance, pins, pin):
        roots = pins.get(pin, [])
        if len(roots) != 1:
            return ("$const", f"pin {pin} of {instance.name} is open")
        return roots[0]

    def single_driver(self, module_name, root):
        find, expand, drivers, pins_of = self.graph(module_name)
        if root[0] == "$const":
            return None, root[1] if len(root[1]) > 1 else f"the path is tied to constant {root[1]}"
        found = drivers.get(root, [])
        if not found:
            return None, f"net {self.describe(root)} has no driver"
        if len(found) > 1:
            return None, f"net {self.describe(root)} has {len(found)} drivers"
        return found[0], None

    # Clock of a flop, back through buffers, inverters and clock gates
    def clock_root(self, module_name, root):
        key = (module_name, root)
        if key in self.clock_memo:
            return self.clock_memo[key]
        find, expand, drivers, pins_of = self.graph(module_name)
        inverted = 0
        node = root
        result = None
        for _ in range(10000):
            driver, problem = self.single_driver(module_name, node)
            if driver is None:
                result = ("unknown", f"{module_name}: {problem}")
                break
            if driver[0] == "port":
                result = ("port", driver[1], inverted)
                break
            instance, pin, position = driver[1], driver[2], driver[3]
            base = cell_base(instance.cell)
            pins = pins_of[instance.name]
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                inner = self.clock_root(instance.cell, self.graph(instance.cell)[0](
                    self.port_bit(sub, pin, position)))
                if inner[0] != "port":
                    result = ("unknown", f"{instance.name}/{inner[1]}")
                    break
                inverted ^= inner[2]
                node = pins[inner[1][0]][-1 - self.port_position(sub, inner[1])]
            elif BUFFER.match(base):
                node = self.pin_root(instance, pins, "A")
            elif INVERTER.match(base):
                inverted ^= 1
                node = self.pin_root(instance, pins, "A")
            elif CLOCK_GATE.match(base):
                node = self.pin_root(instance, pins, "CLK")
            else:
                result = ("unknown", f"{module_name}: clock net {self.describe(node)} "
                                     f"is driven by {instance.name} ({instance.cell})")
                break
        else:
            result = ("unknown", f"{module_name}: clock net loops")
        self.clock_memo[key] = result
        return result

    # Scan path from one output port bit back to an input port bit
    def segment(self, module_name, bit):
        key = (module_name, bit)
        if key in self.segments:
            return self.segments[key]
        find, expand, drivers, pins_of = self.graph(module_name)
        segment = Segment()
        node = find(bit)
        seen = set()
        while True:
            driver, problem = self.single_driver(module_name, node)
            if driver is None:
                segment.error = problem
                break
            if driver[0] == "port":
                segment.start = driver[1]
                break
            instance, pin, position = driver[1], driver[2], driver[3]
            if instance.name in seen:
                segment.error = f"the path loops at {instance.name}"
                break
            seen.add(instance.name)
            base = cell_base(instance.cell)
            pins = pins_of[instance.name]
            scan = SCAN_FLOP.match(base)
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                inner = self.segment(instance.cell, self.port_bit(sub, pin, position))
                if inner.error:
                    segment.error = f"in {instance.name}: {inner.error}"
                    break
                segment.flops += [f"{instance.name}/{flop}" for flop in reversed(inner.flops)]
                segment.parity ^= inner.parity
                for clock in inner.clocks:
                    if clock[0] != "port":
                        segment.clocks.add(("unknown", f"{instance.name}/{clock[1]}"))
                        continue
                    clock_bit = pins[clock[1][0]][-1 - self.port_position(sub, clock[1])]
                    outer = self.clock_root(module_name, clock_bit)
                    if outer[0] == "port":
                        outer = ("port", outer[1], outer[2] ^ clock[2])
                    segment.clocks.add(outer)
                node = pins[inner.start[0]][-1 - self.port_position(sub, inner.start)]
            elif scan and pin == "QN":
                if "_reset_sync" in instance.name:
                    segment.error = f"passes through reset synchronizer {instance.name}"
                    break
                segment.flops.append(instance.name)
                segment.parity ^= 1
                clock = self.clock_root(module_name, self.pin_root(instance, pins, "CLK"))
                if clock[0] == "port" and scan.group(1) == "L":
                    clock = ("port", clock[1], clock[2] ^ 1)
                segment.clocks.add(clock)
                node = self.pin_root(instance, pins, "SI")
            elif BUFFER.match(base):
                node = self.pin_root(instance, pins, "A")
            elif INVERTER.match(base):
                segment.parity ^= 1
                node = self.pin_root(instance, pins, "A")
            elif "_reset_sync" in instance.name:
                segment.error = f"ends on reset synchronizer {instance.name} ({instance.cell})"
                break
            else:
                segment.error = (f"net {self.describe(node)} is driven by {instance.name} "
                                 f"({instance.cell}) pin {pin}")
                break
        segment.flops.reverse()
        self.segments[key] = segment
        return segment

    # Sequential cells below a module, with full instance names
    def sequential(self, module_name, prefix=""):
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                yield from self.sequential(instance.cell, f"{prefix}{instance.name}/")
            elif FLOP.match(cell_base(instance.cell)):
                yield f"{prefix}{instance.name}", instance.cell
