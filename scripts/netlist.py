# ------------------------------------------------------------------------
# netlist.py
# Reader of structural Verilog netlists
# ------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=#]")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(strip_comments(text)):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            stream = list(tokens(source.read()))
        index = 0
        while index < len(stream):
            if stream[index] == "module":
                module, index = parse_module(stream, index + 1)
                modules[module.name] = module
            else:
                index += 1
    return modules


def parse_module(stream, index):
    module = Module(stream[index])
    index += 1
    while stream[index] != ";":
        if stream[index] not in "(),":
            module.ports.append(stream[index])
        index += 1
    index += 1
    while stream[index] != "endmodule":
        statement = []
        while stream[index] != ";":
            statement.append(stream[index])
            index += 1
        index += 1
        if statement:
            parse_statement(module, statement)
    return module, index + 1


def parse_statement(module, words):
    head = words[0]
    if head in ("input", "output", "inout", "wire", "tri"):
        width = None
        rest = words[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if width:
                module.widths[name] = width
            if head != "wire":
                module.directions[name] = head
    elif head == "assign":
        split = words.index("=")
        module.assigns.append((bits(module, words[1:split]), bits(module, words[split + 1:])))
    elif head in ("supply0", "supply1"):
        pass
    else:
        parse_instance(module, words)


def parse_instance(module, words):
    master = words[0]
    index = 1
    if words[index] == "#":
        raise NetlistError(f"parameters on an instance of {master}")
    name = words[index]
    index += 2
    pins = {}
    while index < len(words) and words[index] != ")":
        if words[index] == ",":
            index += 1
            continue
        if words[index] != ".":
            raise NetlistError(f"{name}: connections by order are not read")
        pin = words[index + 1]
        depth = 0
        start = index + 3
        index = start
        while depth > 0 or words[index] != ")":
            if words[index] == "(":
                depth += 1
            elif words[index] == ")":
                depth -= 1
            index += 1
        pins[pin] = bits(module, words[start:index])
        index += 1
    module.instances[name] = (master, pins)


# Bits of an expression, most significant first: "name" for a scalar,
# "name[i]" for a bit of a bus, "1'b0" and "1'b1" for constants.
def bits(module, words):
    if not words:
        return []
    if words[0] == "{":
        found = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                found += bits(module, part)
                part = []
            else:
                part.append(word)
        return found + bits(module, part)
    if "'" in words[0]:
        return constant_bits(words[0])
    name = words[0]
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{int(words[2])}]"]
    if len(words) >= 6 and words[1] == "[" and words[3] == ":":
        return [f"{name}[{i}]" for i in span(int(words[2]), int(words[4]))]
    if len(words) != 1:
        raise NetlistError(f"{module.name}: expression not read: {' '.join(words)}")
    if name in module.widths:
        return [f"{name}[{i}]" for i in span(*module.widths[name])]
    return [name]


def span(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def constant_bits(word):
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{digit}" for digit in digits]


# Pin names of a connection, bit by bit, most significant first
def pin_bits(pin, count, width=None):
    if count == 1 and width is None:
        return [pin]
    first, last = width if width else (count - 1, 0)
    return [f"{pin}[{i}]" for i in span(first, last)]


class Connectivity:
    """Nets of one module with assign statements merged, and each net's pins."""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.drives = {}
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, net_bits in pins.items():
                width = child.widths.get(pin) if child else None
                names = pin_bits(pin, len(net_bits), width)
                for pin_name, net in zip(names, net_bits):
                    net = self.find(net)
                    self.drives[(name, pin_name)] = net
                    self.loads.setdefault(net, []).append((name, pin_name))
        for port in module.ports:
            width = module.widths.get(port)
            for bit in ([f"{port}[{i}]" for i in span(*width)] if width else [port]):
                self.loads.setdefault(self.find(bit), []).append(("PORT", bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def net(self, instance, pin):
        return self.drives.get((instance, pin))
