import re

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<escaped>\\\S+)
      | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{},;:.=#])""",
    re.S | re.X,
)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
        yield kind, value
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")


def constant_bits(value):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", value)
    if not match:
        number = int(value)
        return [str((number >> i) & 1) for i in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * base if d in "xz?" else format(int(d, 16), f"0{base}b") for d in digits)
    bits = bits.replace("?", "z")
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return list(bits)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        self._parse(list(tokens(text, path)))

    def _parse(self, stream):
        self.stream = stream
        self.index = 0
        while self.index < len(stream):
            if self._take() != "module":
                raise NetlistError(f"{self.path}: expected a module")
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module, only flat netlists are read")
            self._module()

    def _peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def _take(self, expected=None):
        if self.index >= len(self.stream):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.stream[self.index][1]
        self.index += 1
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.index}, found '{value}'")
        return value

    def _range(self):
        if self._peek() != "[":
            return None
        self._take("[")
        msb = int(self._take())
        self._take(":")
        lsb = int(self._take())
        self._take("]")
        return msb, lsb

    def _module(self):
        self.module = self._take()
        self._take("(")
        while self._peek() != ")":
            self.port_order.append(self._take())
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        while True:
            word = self._take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                self._assign()
            elif re.fullmatch(r"\\?\S+", word) and word not in ("reg", "always", "initial", "supply0", "supply1", "tri"):
                self._instance(word)
            else:
                raise NetlistError(f"{self.path}: unexpected '{word}' in {self.module}")

    def _declaration(self, kind):
        if self._peek() == "wire":
            self._take()
        width = self._range()
        while True:
            name = self._take()
            self.widths.setdefault(name, width)
            if kind != "wire":
                self.ports[name] = kind
            separator = self._take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected '{separator}' in a declaration of {name}")

    def _expression(self):
        """Bits of one expression, most significant first."""
        value = self._take()
        if value == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self._peek() or "") and self.stream[self.index + 1][1] == "{":
                    count = int(self._take())
                    inner = self._expression()
                    bits.extend(inner * count)
                else:
                    bits.extend(self._expression())
                separator = self._take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
        kind = self.stream[self.index - 1][0]
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in an expression")
        if self._peek() == "[":
            self._take("[")
            high = int(self._take())
            low = high
            if self._peek() == ":":
                self._take(":")
                low = int(self._take())
            self._take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        width = self.widths.get(value)
        if width is None:
            return [value]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]

    def _assign(self):
        while True:
            target = self._expression()
            self._take("=")
            source = self._expression()
            if len(source) < len(target):
                source = ["0"] * (len(target) - len(source)) + source
            self.assigns.extend(zip(target, source[-len(target):]))
            separator = self._take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected '{separator}' in an assign")

    def _instance(self, cell):
        if self._peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} is not supported")
        name = self._take()
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        instance = Instance(name, cell)
        self._take("(")
        while self._peek() != ")":
            self._take(".")
            pin = self._take()
            self._take("(")
            bits = [] if self._peek() == ")" else self._expression()
            self._take(")")
            instance.pins[pin] = bits
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        self.instances[name] = instance

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def cell_types(self):
        return {instance.cell for instance in self.instances.values()}


class Connectivity:
    """Drivers and loads per net, with assigned nets merged into one."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.parent = {}
        for target, source in netlist.assigns:
            self._union(target, source)
        self.drivers = {}
        self.loads = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"no model for {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin in cell.outputs:
                    table = self.drivers
                elif pin in cell.inputs:
                    table = self.loads
                else:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for offset, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    table.setdefault(self.net(bit), []).append((instance, label))
        self.port_of = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                self.port_of.setdefault(self.net(bit), []).append((bit, direction))

    def _find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def _union(self, first, second):
        a = self._find(first)
        b = self._find(second)
        if a != b:
            # a constant or a port stays the name of the merged net
            if re.fullmatch(r"[01xz]", b) or b in self.netlist.ports or "[" in b and b.split("[")[0] in self.netlist.ports:
                a, b = b, a
            self.parent[b] = a

    def net(self, bit):
        return self._find(bit)

    def conflicts(self):
        """Nets with more than one driver, an input port counting as one."""
        found = []
        for net in set(self.drivers) | set(self.port_of):
            count = len(self.drivers.get(net, []))
            count += sum(direction == "input" for _, direction in self.port_of.get(net, []))
            count += net in ("0", "1")
            if count > 1:
                found.append(net)
        return sorted(found)
