# Readers of gate netlists, DEF and LEF

import gzip
import re


class ParseError(Exception):
    pass


VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<string>\"[^\"]*\")"
    r"|(?P<symbol>[()\[\]{},;.:=#~&|^+\-*/<>!?@])",
    re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}
STANDARD_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            bad = text[position:match.start()].split("\n")[0]
            raise ParseError(f"{path}:{line}: unparsed text '{bad[:60]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind is not None:
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise ParseError(f"{path}:{line}: unparsed text '{text[position:position + 60]}'")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, connections, line):
        self.master = master
        self.name = name
        self.connections = connections
        self.line = line


class TokenStream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise ParseError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, what):
        token = self.peek()
        raise ParseError(f"{self.path}:{token[2]}: unparsed {what} at '{token[1]}'")


def read_range(stream):
    stream.take("[")
    high = int(stream.take()[1])
    stream.take(":")
    low = int(stream.take()[1])
    stream.take("]")
    return high, low


def read_expression(stream, module):
    """Read a net expression into its bits, most significant first."""
    token = stream.peek()
    if token[1] == "{":
        stream.take("{")
        bits = []
        while True:
            bits.extend(read_expression(stream, module))
            if stream.peek()[1] == ",":
                stream.take(",")
                continue
            stream.take("}")
            return bits
    if token[0] == "number":
        stream.take()
        return [constant_bits(token[1], stream, token[2])]
    if token[0] != "name":
        stream.fail("net expression")
    stream.take()
    name = token[1]
    if stream.peek()[1] == "[":
        stream.take("[")
        high = int(stream.take()[1])
        if stream.peek()[1] == ":":
            stream.take(":")
            low = int(stream.take()[1])
            stream.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        stream.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def constant_bits(text, stream, line):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.*)$", text)
    if not match:
        return f"const:{text}"
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        return "const:x"
    value = int(digits, base)
    if width != 1:
        raise ParseError(f"{stream.path}:{line}: constant '{text}' wider than one bit in a connection")
    return f"const:{value & 1}"


def read_verilog(paths):
    """Read structural Verilog files into modules by name."""
    modules = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        stream = TokenStream(verilog_tokens(text, path), path)
        while stream.peek()[0] != "end":
            token = stream.take()
            if token[1] != "module":
                raise ParseError(f"{path}:{token[2]}: unparsed text outside a module at '{token[1]}'")
            module = read_module(stream)
            modules[module.name] = module
    return modules


def read_module(stream):
    module = Module(stream.take()[1])
    if stream.peek()[1] == "(":
        stream.take("(")
        while stream.peek()[1] != ")":
            token = stream.take()
            if token[0] == "name" and token[1] not in DECLARATIONS:
                module.ports.append(token[1])
            elif token[1] not in DECLARATIONS and token[1] not in ",[]:" and token[0] != "number":
                stream.fail("port list")
        stream.take(")")
    stream.take(";")
    while True:
        token = stream.peek()
        if token[1] == "endmodule":
            stream.take()
            return module
        if token[1] in DECLARATIONS:
            read_declaration(stream, module)
        elif token[1] == "assign":
            read_assign(stream, module)
        elif token[0] == "name" and stream.peek(1)[0] == "name" and stream.peek(2)[1] == "(":
            read_instance(stream, module)
        else:
            stream.fail("statement")


def read_declaration(stream, module):
    kind = stream.take()[1]
    if stream.peek()[1] == "wire":
        stream.take()
    bus = None
    if stream.peek()[1] == "[":
        bus = read_range(stream)
    while True:
        name = stream.take()
        if name[0] != "name":
            stream.fail("declaration")
        if bus is not None:
            module.ranges[name[1]] = bus
        if kind in {"input", "output", "inout"}:
            module.directions[name[1]] = kind
            if name[1] not in module.ports:
                module.ports.append(name[1])
        separator = stream.take()[1]
        if separator == ";":
            return
        if separator != ",":
            stream.fail("declaration")


def read_assign(stream, module):
    stream.take("assign")
    while True:
        left = read_expression(stream, module)
        stream.take("=")
        right = read_expression(stream, module)
        if len(left) != len(right):
            raise ParseError(f"{stream.path}:{stream.peek()[2]}: assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))
        separator = stream.take()[1]
        if separator == ";":
            return
        if separator != ",":
            stream.fail("assign")


def read_instance(stream, module):
    master, line = stream.take()[1], stream.peek()[2]
    name = stream.take()[1]
    stream.take("(")
    connections = {}
    while stream.peek()[1] != ")":
        stream.take(".")
        pin = stream.take()[1]
        stream.take("(")
        bits = []
        if stream.peek()[1] != ")":
            bits = read_expression(stream, module)
        stream.take(")")
        connections[pin] = bits
        if stream.peek()[1] == ",":
            stream.take(",")
        elif stream.peek()[1] != ")":
            stream.fail("connection list")
    stream.take(")")
    stream.take(";")
    module.instances.append(Instance(master, name, connections, line))


def read_def_components(path):
    """Read the units, die area and components of a DEF."""
    with open_text(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unparsed component '{' '.join(words)[:60]}'")
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None,
                     "x": None, "y": None, "orient": None}
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placement:
            component["status"] = placement.group(1)
            component["x"] = int(placement.group(2))
            component["y"] = int(placement.group(3))
            component["orient"] = placement.group(4)
        elif "+ UNPLACED" not in statement and "+" in statement:
            if not re.search(r"\+\s+(SOURCE|WEIGHT|HALO|ROUTEHALO|REGION|EEQMASTER|PROPERTY)\b", statement):
                raise ParseError(f"{path}: unparsed placement of component {words[1]}")
        components.append(component)
    if len(components) != int(section.group(1)):
        raise ParseError(f"{path}: COMPONENTS says {section.group(1)}, found {len(components)}")
    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups()) if die else None
    return scale, die_box, components


def read_lef_macros(paths):
    """Read the class and size of every macro in some LEF files."""
    macros = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {pin.group(1): pin.group(2).lower() for pin in re.finditer(
                r"^\s*PIN\s+(\S+)\s*$.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S)}
            macros[match.group(1)] = {"class": kind.group(1), "width": float(size.group(1)),
                                      "height": float(size.group(2)), "pins": pins}
    return macros
