"""Reader for the flat structural Verilog that OpenROAD writes, with the pin
directions taken from the cells' simulation models."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>[^\s])
""", re.VERBOSE | re.DOTALL)

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class NetlistError(Exception):
    pass


def tokens(text, origin):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{origin}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    def net(self, pin):
        return self.pins.get(pin)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None
        self.loads = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions[port] == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens_in):
        self.items = list(tokens_in)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if value is not None and text != value:
            raise NetlistError(f"expected '{value}', found '{text}'")
        self.index += 1
        return kind, text

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text[1:]
        if kind != "name":
            raise NetlistError(f"expected a name, found '{text}'")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found '{text}'")
        return int(text)

    def range_(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    # an expression becomes a list of bit names, most significant first
    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            msb, lsb = self.range_()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in range(31, -1, -1)]
    width_text, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for d in digits for b in (list(format(int(d, 16), "04b")) if d not in "xz" else [d] * 4)]
    else:
        value = int(digits, 8 if base == "o" else 10)
        bits = list(format(value, "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{b}" for b in bits]


def read_modules(path, cells=None, keep_bodies=True):
    """Modules of a file. With keep_bodies False only ports are kept (cell models)."""
    with open(path) as file:
        text = file.read()
    parser = Parser(tokens(text, path))
    modules = {}
    try:
        while parser.peek()[0] is not None:
            kind, text = parser.take()
            if text != "module":
                continue
            module = read_module(parser, cells, keep_bodies)
            modules[module.name] = module
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None
    return modules


def read_module(parser, cells, keep_bodies):
    module = Module(parser.identifier())
    if parser.peek()[1] == "#":
        while parser.take()[1] != ")":
            pass
    parser.take("(")
    # ANSI or plain port list
    direction = None
    width = None
    while parser.peek()[1] != ")":
        kind, text = parser.peek()
        if text in ("input", "output", "inout"):
            parser.take()
            direction = text
            width = None
            while parser.peek()[1] in ("wire", "reg", "logic", "signed"):
                parser.take()
            if parser.peek()[1] == "[":
                width = parser.range_()
            continue
        if text == ",":
            parser.take()
            continue
        name = parser.identifier()
        module.ports.append(name)
        if direction:
            module.directions[name] = direction
            if width:
                module.ranges[name] = width
    parser.take(")")
    parser.take(";")

    while True:
        kind, text = parser.take()
        if text == "endmodule":
            return module
        if text in ("input", "output", "inout", "wire", "reg", "logic"):
            width = None
            while parser.peek()[1] in ("wire", "reg", "logic", "signed"):
                parser.take()
            if parser.peek()[1] == "[":
                width = parser.range_()
            names = [parser.identifier()]
            while parser.peek()[1] == ",":
                parser.take(",")
                names.append(parser.identifier())
            if parser.peek()[1] != ";":
                parser.skip_statement()
            else:
                parser.take(";")
            for name in names:
                if text in ("input", "output", "inout"):
                    module.directions[name] = text
                if width:
                    module.ranges[name] = width
            continue
        # the bodies of cell models are not needed, only their ports
        if not keep_bodies:
            continue
        if text == "assign":
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            continue
        if kind in ("name", "escaped"):
            read_instance(parser, module, text[1:] if kind == "escaped" else text, cells)
            continue
        raise NetlistError(f"{module.name}: cannot read '{text}'")


def read_instance(parser, module, cell, cells):
    if parser.peek()[1] == "#":
        parser.take("#")
        depth = 0
        while True:
            text = parser.take()[1]
            depth += text == "("
            depth -= text == ")"
            if depth == 0:
                break
    name = parser.identifier()
    instance = Instance(name, cell)
    parser.take("(")
    model = cells.get(cell) if cells is not None else None
    if cells is not None and model is None:
        raise NetlistError(f"no model of cell {cell} (instance {name})")
    while parser.peek()[1] != ")":
        if parser.peek()[1] == ",":
            parser.take(",")
            continue
        parser.take(".")
        pin = parser.identifier()
        parser.take("(")
        bits = [] if parser.peek()[1] == ")" else parser.expression(module)
        parser.take(")")
        pin_bits = model.bits(pin) if model else [pin]
        if bits and len(bits) != len(pin_bits):
            raise NetlistError(f"{name}: pin {pin} has {len(pin_bits)} bits, connected to {len(bits)}")
        for pin_bit, net in zip(pin_bits, bits):
            instance.pins[pin_bit] = net
    parser.take(")")
    parser.take(";")
    if name in module.instances:
        raise NetlistError(f"instance {name} twice in {module.name}")
    module.instances[name] = instance


def read_cells(paths):
    cells = {}
    for path in paths:
        cells.update(read_modules(path, keep_bodies=False))
    return cells


def kind(cell):
    """Role of a cell for tracing."""
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF")):
        return "flop"
    if cell.startswith(("DLL", "DHL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if "ASAP7" in cell:
        return "logic"
    return "block"


class Graph:
    """Bit-level connectivity of one module: drivers and loads of every net."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for bit in module.port_bits("input"):
            self.add_driver(self.find(bit), ("port", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("port", bit))
        for instance in module.instances.values():
            model = cells[instance.cell]
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                net = self.find(net)
                direction = model.directions.get(pin.split("[")[0])
                if direction == "output":
                    self.add_driver(net, (instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise NetlistError(f"{instance.name}: pin {pin} of {instance.cell} has no direction")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def net(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            return None
        return net if net.startswith("1'b") else self.find(net)

    def driver(self, net):
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("constant", net)
        return self.drivers.get(self.find(net))

    def sinks(self, net):
        return self.loads.get(self.find(net), [])


def output_pin(cells, instance):
    model = cells[instance.cell]
    pins = [bit for bit in model.port_bits("output")]
    if len(pins) != 1:
        raise NetlistError(f"{instance.name}: {instance.cell} has {len(pins)} outputs")
    return pins[0]


def input_pins(cells, instance):
    return cells[instance.cell].port_bits("input")


# reStructuredText simple table, header row first
def table(rows):
    widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines
