"""Structural Verilog and Liberty reading shared by the netlist checks."""

import re
from collections import defaultdict

# Liberty

# Some Liberty files leave out the semicolon at the end of a line.
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*)\s*;?', re.S)


def read_liberty(path):
    """Cells of a Liberty file: {cell: {"pins": {name: (direction, function, width)}, "ff"/"latch"/"statetable": ...}}"""
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    bus_types = {}
    cells = {}
    stack = []
    for match in GROUP.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append([kind, name, {}])
        elif match.group(0) == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            kind, name, attributes = stack.pop()
            parent = stack[-1] if stack else None
            if kind == "type":
                bus_types[name] = attributes
            elif kind in ("pin", "bus") and parent and parent[0] == "cell":
                parent[2].setdefault("pins", {})[name] = attributes | {"kind": kind}
            elif kind in ("ff", "latch", "statetable") and parent and parent[0] == "cell":
                parent[2][kind] = attributes | {"names": name}
            elif kind == "cell":
                cells[name] = attributes
        else:
            if stack:
                stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    library = {}
    for name, attributes in cells.items():
        pins = {}
        for pin, values in attributes.get("pins", {}).items():
            width = 1
            if values["kind"] == "bus":
                bus = bus_types.get(values.get("bus_type", ""), {})
                width = abs(int(bus.get("bit_from", 0)) - int(bus.get("bit_to", 0))) + 1
            pins[pin] = (values.get("direction", ""), values.get("function") or values.get("state_function"), width)
        library[name] = {"pins": pins, "ff": attributes.get("ff"), "latch": attributes.get("latch"),
                         "statetable": attributes.get("statetable")}
    return library


def read_liberties(paths):
    library = {}
    for path in paths:
        library.update(read_liberty(path))
    return library


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []   # (type, name, {pin: [bits]})
        self.assigns = []     # ([bits], [bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, rest = token.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "x" * 4 for digit in digits)
    else:
        text = format(int(digits, 8 if base == "o" else 10), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in text]


def read_verilog(paths):
    modules = {}
    for path in paths:
        stream = tokens(open(path).read())
        position = 0

        def take(expected=None):
            nonlocal position
            token = stream[position]
            if expected is not None and token != expected:
                raise ValueError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
            position += 1
            return token

        def expression(module):
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression(module)
                    if take() == "}":
                        return bits
            if "'" in token:
                return constant_bits(token)
            if stream[position] == "[":
                take("[")
                high = int(take())
                if stream[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{token}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{token}[{high}]"]
            return module.bits(token)

        while position < len(stream):
            if take() != "module":
                continue
            module = Module(take())
            modules[module.name] = module
            if stream[position] == "(":
                take("(")
                while stream[position] != ")":
                    token = take()
                    if token in ("input", "output", "inout"):
                        raise ValueError(f"{path}: ANSI port list in {module.name}; a written netlist is expected")
                    if token != ",":
                        module.ports.append(token)
                take(")")
            take(";")
            while stream[position] != "endmodule":
                keyword = take()
                if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    span = None
                    while stream[position] in ("wire", "reg", "signed"):
                        take()
                    if stream[position] == "[":
                        take("[")
                        msb = int(take())
                        take(":")
                        lsb = int(take())
                        take("]")
                        span = (msb, lsb)
                    while True:
                        name = take()
                        if span:
                            module.ranges[name] = span
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                        if take() == ";":
                            break
                elif keyword == "assign":
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    module.assigns.append((left, right))
                elif keyword in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                    raise ValueError(f"{path}: {keyword} is not structural")
                else:
                    cell = keyword
                    if stream[position] == "#":
                        raise ValueError(f"{path}: parameters on instance of {cell}")
                    name = take()
                    take("(")
                    pins = {}
                    while stream[position] != ")":
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = [] if stream[position] == ")" else expression(module)
                        take(")")
                        if stream[position] == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
            take("endmodule")
    return modules


class Design:
    """A netlist flattened to leaf cells, with nets merged through ports and assigns."""

    def __init__(self, modules, top, library):
        if top not in modules:
            raise ValueError(f"no module {top} in the netlist")
        self.library = library
        self.top = modules[top]
        self.parent = {}
        self.cells = []       # (type, path, {pin: net})
        self.missing = set()
        self._flatten(modules, self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants stay roots, so a tied net is recognised
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def _flatten(self, modules, module, prefix, bound):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            base = bit.split("[")[0]
            if base in module.directions and prefix and bit in bound:
                return bound[bit]
            return prefix + bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise ValueError(f"{path}.{pin}: {len(bits)} bits on a port of {len(formal)}")
                    for f, actual in zip(formal, bits):
                        inner[f] = net(actual)
                self._flatten(modules, child, path + "/", inner)
            else:
                if cell not in self.library:
                    self.missing.add(cell)
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = net(bits[0])
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{width - 1 - index}]"] = net(bit)
                self.cells.append((cell, path, connections))

    def loads(self):
        """Net root to [(cell index, pin)] of input pins"""
        table = defaultdict(list)
        for index, (cell, path, pins) in enumerate(self.cells):
            directions = self.library.get(cell, {}).get("pins", {})
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0], ("",))[0] == "input":
                    table[self.find(net)].append((index, pin))
        return table
