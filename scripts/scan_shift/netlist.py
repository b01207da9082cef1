"""Structural Verilog netlists as the placer writes them, and the pin directions of their cells"""

import fnmatch
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:#=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
CLASSIC_MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
CLASSIC_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class NetlistError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction=None):
        return [bit for port in self.port_order if direction in (None, self.ports[port][0])
                for bit in self.ports[port][1]]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    tokens = TOKEN.findall(COMMENT.sub(" ", text))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: '{value}' expected, found '{tokens[position]}' at token {position}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None, None
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return msb, lsb

    def read_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                result += read_expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return result
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = token
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                return bits(name, first, last)
            position += 3
            return [f"{name}[{first}]"]
        if name in module.ranges:
            return bits(name, *module.ranges[name])
        return [name]

    try:
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: 'module' expected, found '{tokens[position]}'")
            module = Module(tokens[position + 1])
            position += 2
            expect("(")
            while tokens[position] != ")":
                position += 1
            position += 1
            expect(";")
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    msb, lsb = read_range()
                    while True:
                        name = tokens[position]
                        position += 1
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, bits(name, msb, lsb))
                            module.port_order.append(name)
                        if tokens[position] == ";":
                            break
                        expect(",")
                    position += 1
                elif keyword == "assign":
                    position += 1
                    left = read_expression(module)
                    expect("=")
                    right = read_expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += list(zip(left, right))
                else:
                    instance = Instance(keyword, tokens[position + 1])
                    position += 2
                    expect("(")
                    while tokens[position] != ")":
                        expect(".")
                        pin = tokens[position]
                        position += 1
                        expect("(")
                        instance.pins[pin] = [] if tokens[position] == ")" else read_expression(module)
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    position += 1
                    expect(";")
                    module.instances.append(instance)
            position += 1
            modules[module.name] = module
    except IndexError:
        raise NetlistError(f"{path}: ends inside module {module.name}")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
    width = int(width) if width else len(digits)
    return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]


class Library:
    """Pin directions by master, from the cell models and from netlists of hardened blocks"""

    def __init__(self):
        self.directions = {}

    def read_cell_models(self, path):
        try:
            with open(path) as handle:
                text = COMMENT.sub(" ", handle.read())
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        found = 0
        for name, body in CLASSIC_MODULE.findall(text):
            pins = {}
            for direction, msb, lsb, names in CLASSIC_PORT.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            if pins:
                self.directions[name] = pins
                found += 1
        for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S | re.M):
            if match.group(1) in self.directions:
                continue
            pins = {pin: direction for direction, _, _, pin in ANSI_PORT.findall(match.group(2))}
            if pins:
                self.directions[match.group(1)] = pins
                found += 1
        for name in re.findall(r"^module\s+(\w+)\s*;", text, re.M):
            self.directions.setdefault(name, {})
            found += 1
        if not found:
            raise NetlistError(f"{path}: no cell model")

    def add_module(self, module):
        self.directions[module.name] = {name: module.ports[name][0] for name in module.port_order}

    def pins(self, master):
        if master in self.directions:
            return self.directions[master]
        # The models come in one threshold flavour, and the others share their pins
        base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if base in self.directions:
            return self.directions[base]
        raise NetlistError(f"no model of cell {master}")

    def model_of(self, master):
        if master in self.directions:
            return master
        base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        return base if base in self.directions else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
