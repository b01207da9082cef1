#!/usr/bin/env python3
"""Nets of a routed netlist that carry given RTL signals, found by random simulation signatures."""

import argparse
import bisect
import gzip
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time

import numpy as np

PHYSICAL_CELLS = ("TAPCELL_*", "FILLER*", "DECAP*")
REGISTER_SUFFIX = r"\$_[A-Z0-9_]+_$|_reg$"
SCAN_ENABLE_PINS = ("SE",)
DATA_PIN = "D"
MATCHES_LISTED = 8
PROOF_LIMIT = 64
COMPOSITE_LIMIT = 3000

# Yosys gates after techmap, in Liberty notation
RTL_GATES = {
    "$_BUF_": {"Y": "A"},
    "$_NOT_": {"Y": "!A"},
    "$_AND_": {"Y": "A * B"},
    "$_OR_": {"Y": "A + B"},
    "$_XOR_": {"Y": "A ^ B"},
    "$_XNOR_": {"Y": "!(A ^ B)"},
    "$_NAND_": {"Y": "!(A * B)"},
    "$_NOR_": {"Y": "!(A + B)"},
    "$_ANDNOT_": {"Y": "A * !B"},
    "$_ORNOT_": {"Y": "A + !B"},
    "$_MUX_": {"Y": "(A * !S) + (B * S)"},
    "$_NMUX_": {"Y": "!((A * !S) + (B * S))"},
    "$_AOI3_": {"Y": "!((A * B) + C)"},
    "$_OAI3_": {"Y": "!((A + B) * C)"},
    "$_AOI4_": {"Y": "!((A * B) + (C * D))"},
    "$_OAI4_": {"Y": "!((A + B) * (C + D))"},
}
RTL_REGISTERS = {"$_DFF_P_", "$_DFF_N_"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])\b|([!'^*&+|()]))")


class FunctionParser:
    """Liberty precedence: ! and ' bind first, then ^, then AND (*, & or a space), then OR (+ or |)."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match or match.end() == position:
                fail(f"function \"{self.text}\": cannot read '{text[position:]}'")
            position = match.end()
            if match[1]:
                self.tokens.append(("name", match[1]))
            elif match[2]:
                self.tokens.append(("constant", int(match[2])))
            else:
                self.tokens.append(("operator", match[3]))
        self.position = 0

    def parse(self):
        if not self.tokens:
            fail(f"function \"{self.text}\" is empty")
        tree = self.disjunction()
        if self.position != len(self.tokens):
            fail(f"function \"{self.text}\": unexpected '{self.tokens[self.position][1]}'")
        return tree

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def disjunction(self):
        tree = self.conjunction()
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.position += 1
            tree = ("or", tree, self.conjunction())
        return tree

    def conjunction(self):
        tree = self.exclusive()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.position += 1
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                return tree
            tree = ("and", tree, self.exclusive())

    def exclusive(self):
        tree = self.unary()
        while self.peek() == ("operator", "^"):
            self.position += 1
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == ("operator", "!"):
            self.position += 1
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == ("operator", "'"):
            self.position += 1
            tree = ("not", tree)
        return tree

    def primary(self):
        kind, value = self.peek()
        if kind is None:
            fail(f"function \"{self.text}\" ends early")
        self.position += 1
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if value == "(":
            tree = self.disjunction()
            if self.peek() != ("operator", ")"):
                fail(f"function \"{self.text}\": ')' missing")
            self.position += 1
            return tree
        fail(f"function \"{self.text}\": unexpected '{value}'")


def parse_function(text):
    return FunctionParser(text).parse()


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "name":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "constant":
        for branch in tree[1:]:
            variables(branch, found)
    return found


def python_text(tree, order):
    kind = tree[0]
    if kind == "name":
        return f"v{order.index(tree[1])}"
    if kind == "constant":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return f"(~{python_text(tree[1], order)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], order)} {symbol} {python_text(tree[2], order)})"


def compile_function(tree, order):
    arguments = ", ".join(f"v{index}" for index in range(len(order)))
    return eval(f"lambda {arguments}: {python_text(tree, order)}",
                {"ONES": np.uint64(0xFFFFFFFFFFFFFFFF), "ZERO": np.uint64(0)})


def truth(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return bool(tree[1])
    if kind == "not":
        return not truth(tree[1], values)
    left, right = truth(tree[1], values), truth(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# Liberty cells

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
LIBERTY_TOKEN = re.compile(r"""
    (?P<group>\w+)\s*\(\s*(?P<argument>[^(){}\n]*?)\s*\)\s*\{
  | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"\n]*"|[^;"{}\n]*?)\s*;
  | (?P<close>\})
""", re.X)


class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clock_gate = False
        self.other_state = None
        self.inverted = False


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def parse_cell(name, text, path):
    cell = Cell(name, path)
    text = LIBERTY_COMMENT.sub(" ", text)
    text = "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)
    stack = []
    pins = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match["group"]:
            group = match["group"]
            argument = match["argument"].strip('"')
            stack.append(group)
            if len(stack) == 2 and group == "pin":
                pins = {"names": [item.strip().strip('"') for item in argument.split(",") if item.strip()],
                        "direction": None, "function": None}
            elif len(stack) == 2 and group == "ff":
                names = [item.strip().strip('"') for item in argument.split(",")]
                if len(names) != 2:
                    fail(f"{path}: cell {name}: ff ({argument}) needs two state names")
                cell.state = {"variable": names[0], "complement": names[1], "next_state": None, "clocked_on": None}
            elif len(stack) == 2 and group in ("latch", "statetable", "ff_bank", "latch_bank"):
                cell.other_state = group
        elif match["attribute"]:
            attribute = match["attribute"]
            value = match["value"].strip('"').strip()
            if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif len(stack) == 2 and stack[-1] == "pin" and pins is not None:
                if attribute == "direction":
                    pins["direction"] = value
                elif attribute == "function":
                    pins["function"] = value
            elif len(stack) == 2 and stack[-1] == "ff" and attribute in ("next_state", "clocked_on"):
                cell.state[attribute] = value
        elif match["close"]:
            if not stack:
                break
            group = stack.pop()
            if group == "pin" and not stack[1:] and pins is not None:
                for pin in pins["names"]:
                    if pins["direction"] == "input":
                        cell.inputs.append(pin)
                    elif pins["direction"] == "output":
                        cell.outputs[pin] = pins["function"]
                    elif pins["direction"] not in ("internal",):
                        fail(f"{path}: cell {name} pin {pin} has direction {pins['direction']}")
                pins = None
            if not stack:
                break
    if stack:
        fail(f"{path}: cell {name} is not closed")
    if cell.state and not cell.state["next_state"]:
        fail(f"{path}: cell {name} has an ff group without next_state")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path)
        starts = [(match.start(), match[1]) for match in LIBERTY_CELL.finditer(text)]
        if not starts:
            fail(f"{path}: no cell")
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end], path)
    for cell in cells.values():
        prepare_cell(cell)
    return cells


def prepare_cell(cell):
    cell.trees = {}
    if cell.clock_gate:
        return
    if cell.other_state:
        fail(f"cell {cell.name} holds state in a {cell.other_state} group, which this check does not model")
    known = set(cell.inputs)
    if cell.state:
        known |= {cell.state["variable"], cell.state["complement"]}
        cell.next_tree = parse_function(cell.state["next_state"])
        unknown = set(variables(cell.next_tree)) - known
        if unknown:
            fail(f"cell {cell.name}: next_state reads unknown {sorted(unknown)}")
        cell.inverted = register_polarity(cell)
    for pin, text in cell.outputs.items():
        if text is None:
            fail(f"cell {cell.name} output {pin} has no function")
        tree = parse_function(text)
        unknown = set(variables(tree)) - known
        if unknown:
            fail(f"cell {cell.name} output {pin} reads unknown {sorted(unknown)}")
        cell.trees[pin] = tree


def register_polarity(cell):
    # The functional path is the data pin with every scan enable low. The
    # state may hold it as is or inverted (ASAP7's IQN).
    if DATA_PIN not in cell.inputs:
        fail(f"register cell {cell.name} has no data pin {DATA_PIN}")
    tree = cell.next_tree
    others = [name for name in variables(tree) if name != DATA_PIN]
    results = set()
    for combination in range(1 << (len(others) + 1)):
        values = {name: bool(combination >> (number + 1) & 1) for number, name in enumerate(others)}
        values[DATA_PIN] = bool(combination & 1)
        if any(values.get(pin) for pin in SCAN_ENABLE_PINS):
            continue
        results.add(truth(tree, values) == values[DATA_PIN])
    if len(results) != 1:
        fail(f"register cell {cell.name}: next_state \"{cell.state['next_state']}\" does not follow {DATA_PIN}")
    return not results.pop()


# Structural Verilog netlist

VERILOG_TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>\S))""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = set()
        self.instances = []
        self.assigns = []


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.tokens = []
        self.offsets = []
        for match in VERILOG_TOKEN.finditer(self.text):
            if match["comment"]:
                continue
            token = match["escaped"] or match["name"] or match["number"] or match["symbol"]
            if token is None:
                continue
            self.tokens.append(token)
            self.offsets.append(match.start(match.lastgroup))
        self.position = 0
        self.line_starts = None

    def line(self, position=None):
        position = self.position if position is None else position
        offset = self.offsets[min(position, len(self.offsets) - 1)] if self.offsets else 0
        if self.line_starts is None:
            self.line_starts = [0] + [match.end() for match in re.finditer("\n", self.text)]
        return bisect.bisect_right(self.line_starts, offset)

    def unparsed(self, message, position=None):
        number = self.line(position)
        text = self.text.split("\n")[number - 1].strip()
        fail(f"{self.path}:{number}: {message}: unparsed line '{text}'")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: the file ends inside a module")
        self.position += 1
        return token

    def expect(self, wanted):
        if self.peek() != wanted:
            self.unparsed(f"'{wanted}' expected, found '{self.peek()}'")
        self.position += 1

    def identifier(self):
        token = self.peek()
        if token is None or not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            self.unparsed(f"a name expected, found '{token}'")
        self.position += 1
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.unparsed(f"a number expected, found '{token}'", self.position - 1)
        return int(token)

    def read(self):
        netlist = Netlist()
        while self.peek() is not None:
            if self.peek() != "module":
                self.unparsed(f"'module' expected, found '{self.peek()}'")
            if netlist.module is not None:
                self.unparsed("a second module: the netlist must be flat")
            self.take()
            netlist.module = self.identifier()
            self.module_body(netlist)
        if netlist.module is None:
            fail(f"{self.path}: no module")
        return netlist

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take()
        start = self.number()
        self.expect(":")
        end = self.number()
        self.expect("]")
        step = -1 if start > end else 1
        return list(range(start, end + step, step))

    def module_body(self, netlist):
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(netlist, self.take(), header=True)
                    continue
                netlist.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            start = self.position
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration(netlist, token)
            elif token == "wire":
                self.declaration(netlist, None)
            elif token == "assign":
                self.assignment(netlist)
            elif token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
                self.position = start
                self.instance(netlist)
            else:
                self.unparsed(f"unexpected '{token}'", start)
        for port in netlist.ports:
            if port not in netlist.directions:
                fail(f"{self.path}: port {port} has no direction")

    def declaration(self, netlist, direction, header=False):
        if self.peek() == "wire":
            self.take()
        bits = self.declared_range()
        while True:
            name = self.identifier()
            if bits is not None:
                netlist.ranges[name] = bits
            netlist.wires.add(name)
            if direction:
                netlist.directions[name] = direction
                if header:
                    netlist.ports.append(name)
            if self.peek() != ",":
                break
            if header and self.peek(1) in ("input", "output", "inout"):
                self.take()
                return
            self.take()
        if not header:
            self.expect(";")

    def assignment(self, netlist):
        while True:
            left = self.expression(netlist)
            self.expect("=")
            right = self.expression(netlist)
            if len(left) != len(right):
                self.unparsed(f"assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.unparsed(f"';' expected, found '{token}'", self.position - 1)

    def instance(self, netlist):
        start = self.position
        cell = self.identifier()
        if self.peek() == "#":
            self.unparsed(f"parameters on cell {cell}")
        name = self.identifier()
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.unparsed(f"connection by position on {name}", self.position - 1)
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression(netlist)
            self.expect(")")
            if pin in connections:
                self.unparsed(f"pin {pin} of {name} connected twice")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        netlist.instances.append((name, cell, connections, self.line(start)))

    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(netlist)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.unparsed(f"',' expected in a concatenation, found '{token}'", self.position - 1)
        if token is not None and re.fullmatch(r"\d+\s*'.*", token):
            self.take()
            return constant_bits(token, self)
        name = self.identifier()
        if name not in netlist.wires:
            self.unparsed(f"net {name} is not declared", self.position - 1)
        if self.peek() == "[":
            self.take()
            bit = self.number()
            if self.peek() == ":":
                self.unparsed(f"part select of {name}")
            self.expect("]")
            if bit not in netlist.ranges.get(name, []):
                self.unparsed(f"bit {bit} of {name} is outside its range")
            return [f"{name}[{bit}]"]
        if name in netlist.ranges:
            return [f"{name}[{bit}]" for bit in netlist.ranges[name]]
        return [name]


def constant_bits(token, reader):
    match = re.fullmatch(r"(\d+)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", token)
    if not match:
        reader.unparsed(f"constant {token} is not a plain number", reader.position - 1)
    width = int(match[1])
    value = int(match[3].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match[2].lower()])
    return [f"1'b{value >> bit & 1}" for bit in reversed(range(width))]


# Circuits of single-output gates, evaluated level by level

class Circuit:
    def __init__(self, label):
        self.label = label
        self.names = [["1'b0"], ["1'b1"]]
        self.index = {"1'b0": 0, "1'b1": 1}
        self.real = [False, False]
        self.drivers = [[], []]
        self.loads = [0, 0]
        self.gates = []
        self.functions = {}
        self.sources = {}
        self.registers = {}
        self.opaque = set()
        self.ports = {}
        self.undriven_ok = False

    def net(self, name, real=True):
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.index[name] = number
            self.names.append([name])
            self.real.append(real)
            self.drivers.append([])
            self.loads.append(0)
        return number

    def function(self, key, tree):
        if key not in self.functions:
            order = variables(tree)
            self.functions[key] = (compile_function(tree, order), order, tree)
        return self.functions[key][1]

    def gate(self, key, tree, inputs, output):
        order = self.function(key, tree)
        missing = [name for name in order if name not in inputs]
        if missing:
            fail(f"{self.label}: gate {key} at net {self.names[output][0]} has no connection for {missing}")
        self.gates.append((key, tuple(inputs[name] for name in order), output))

    def levels(self):
        driver = {}
        for number, (_, _, output) in enumerate(self.gates):
            if output in driver:
                fail(f"{self.label}: net {self.names[output][0]} has two drivers")
            driver[output] = number
        sources = {net for net, _ in self.sources.values()} | {0, 1} | self.opaque
        followers = [[] for _ in self.gates]
        waiting = [0] * len(self.gates)
        undriven = set()
        for number, (_, inputs, _) in enumerate(self.gates):
            for net in set(inputs):
                if net in driver:
                    followers[driver[net]].append(number)
                    waiting[number] += 1
                elif net not in sources:
                    undriven.add(net)
        if undriven and not self.undriven_ok:
            names = sorted(self.names[net][0] for net in undriven)
            fail(f"{self.label}: {len(names)} nets read by cells have no driver, such as {names[:5]}")
        self.undriven = undriven
        self.driver = driver
        level = [0] * len(self.gates)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for follower in followers[number]:
                level[follower] = max(level[follower], level[number] + 1)
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(self.gates):
            stuck = sorted(self.names[self.gates[number][2]][0] for number, count in enumerate(waiting) if count)
            fail(f"{self.label}: combinational loop through {len(stuck)} nets, such as {stuck[:5]}")
        groups = {}
        for number in order:
            key, inputs, output = self.gates[number]
            groups.setdefault((level[number], key), []).append((inputs, output))
        self.schedule = []
        for (_, key), members in sorted(groups.items(), key=lambda item: (item[0][0], str(item[0][1]))):
            inputs = np.array([member[0] for member in members], dtype=np.int64).reshape(len(members), -1)
            outputs = np.array([member[1] for member in members], dtype=np.int64)
            self.schedule.append((self.functions[key][0], inputs, outputs))
        opaque = set(self.opaque)
        for number in order:
            _, inputs, output = self.gates[number]
            if any(net in opaque for net in inputs):
                opaque.add(output)
        self.opaque_all = opaque

    def evaluate(self, source_values, words):
        values = np.zeros((len(self.names), words), dtype=np.uint64)
        values[1] = np.uint64(0xFFFFFFFFFFFFFFFF)
        for key, (net, inverted) in self.sources.items():
            values[net] = ~source_values[key] if inverted else source_values[key]
        for function, inputs, outputs in self.schedule:
            result = function(*(values[inputs[:, column]] for column in range(inputs.shape[1])))
            values[outputs] = np.broadcast_to(result, (len(outputs), words))
        return values


def register_key(instance, suffix):
    return re.sub(suffix, "", instance)


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def netlist_circuit(netlist, cells, arguments):
    circuit = Circuit("netlist")
    for port in netlist.ports:
        bits = [f"{port}[{bit}]" for bit in netlist.ranges[port]] if port in netlist.ranges else [port]
        for bit in bits:
            net = circuit.net(bit)
            if netlist.directions[port] == "input":
                circuit.sources[("input", bit)] = (net, False)
                circuit.drivers[net].append({"port": bit})
            elif netlist.directions[port] == "output":
                circuit.loads[net] += 1
                circuit.ports[bit] = net
            else:
                fail(f"netlist: inout port {port}")
    physical = []
    for name, cell_name, connections, line in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            if any(glob_match(pattern, cell_name) for pattern in arguments.physical):
                if any(connections.values()):
                    fail(f"netlist line {line}: {cell_name} {name} has connections but no Liberty cell")
                physical.append(name)
                continue
            fail(f"netlist line {line}: no Liberty cell {cell_name} (instance {name})")
        pins = {}
        for pin, bits in connections.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                fail(f"netlist line {line}: {cell_name} has no pin {pin} (instance {name})")
            if len(bits) > 1:
                fail(f"netlist line {line}: pin {pin} of {name} takes {len(bits)} bits")
            if bits:
                pins[pin] = circuit.net(bits[0])
        for pin in cell.inputs:
            if pin in pins:
                circuit.loads[pins[pin]] += 1
        for pin in cell.outputs:
            if pin in pins:
                circuit.drivers[pins[pin]].append({"instance": name, "cell": cell_name, "pin": pin})
        if cell.clock_gate:
            circuit.opaque |= {pins[pin] for pin in cell.outputs if pin in pins}
            continue
        if cell.state:
            key = register_key(name, arguments.register_suffix)
            if key in circuit.registers:
                fail(f"netlist: two registers named {key}")
            state = circuit.net(f"{name}/{cell.state['variable']}", real=False)
            complement = circuit.net(f"{name}/{cell.state['complement']}", real=False)
            circuit.sources[("register", key)] = (state, cell.inverted)
            circuit.gate(("not",), ("not", ("name", "A")), {"A": state}, complement)
            pins[cell.state["variable"]] = state
            pins[cell.state["complement"]] = complement
            following = circuit.net(f"{name}/next", real=False)
            circuit.gate((cell_name, "next"), cell.next_tree, pins, following)
            circuit.registers[key] = {"instance": name, "cell": cell_name, "next": following,
                                      "inverted": cell.inverted}
        for pin, tree in cell.trees.items():
            if pin in pins:
                circuit.gate((cell_name, pin), tree, pins, pins[pin])
    for left, right in netlist.assigns:
        target = circuit.net(left)
        circuit.gate(("assign",), ("name", "A"), {"A": circuit.net(right)}, target)
        circuit.drivers[target].append({"assign": right})
        circuit.loads[circuit.net(right)] += 1
    circuit.physical = physical
    return circuit


# RTL from Yosys

def bit_names(name, wire):
    bits = wire["bits"]
    offset = wire.get("offset", 0)
    if len(bits) == 1:
        return [name]
    if wire.get("upto"):
        return [f"{name}[{offset + len(bits) - 1 - index}]" for index in range(len(bits))]
    return [f"{name}[{offset + index}]" for index in range(len(bits))]


def rtl_circuit(design, cells, arguments):
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        fail(f"RTL netlist: {len(tops)} top modules, one expected (flatten first)")
    module = design["modules"][tops[0]]
    circuit = Circuit("RTL")
    circuit.undriven_ok = True
    circuit.top = tops[0]
    circuit.undefined = 0

    def net(bit):
        if bit in ("0", "1"):
            return int(bit)
        if bit in ("x", "z"):
            return 0
        return circuit.net(f"${bit}")

    circuit.wires = {}
    for name, wire in module["netnames"].items():
        if name.startswith("$") or wire.get("hide_name"):
            continue
        names = bit_names(name, wire)
        circuit.wires[name] = [(label, net(bit)) for label, bit in zip(names, wire["bits"])]
        for label, bit in zip(names, wire["bits"]):
            if bit not in ("0", "1", "x", "z"):
                circuit.names[net(bit)].append(label)
    for name, port in module["ports"].items():
        for label, bit in zip(bit_names(name, port), port["bits"]):
            if port["direction"] == "input":
                circuit.sources[("input", label)] = (net(bit), False)
            elif port["direction"] == "output":
                circuit.ports[label] = net(bit)
    for name, instance in module["cells"].items():
        kind = instance["type"]
        connections = instance["connections"]
        circuit.undefined += sum(bit in ("x", "z") for bits in connections.values() for bit in bits)
        if kind in RTL_GATES:
            for pin, text in RTL_GATES[kind].items():
                pins = {port: net(bits[0]) for port, bits in connections.items() if port != pin}
                circuit.gate((kind, pin), parse_function(text), pins, net(connections[pin][0]))
        elif kind in RTL_REGISTERS:
            state = net(connections["Q"][0])
            circuit.registers[state] = {"cell": name, "next": net(connections["D"][0])}
        elif kind in cells and cells[kind].clock_gate:
            for pin in cells[kind].outputs:
                if pin in connections:
                    circuit.opaque |= {net(bit) for bit in connections[pin]}
        elif kind in cells:
            cell = cells[kind]
            pins = {pin: net(bits[0]) for pin, bits in connections.items()}
            for pin, tree in cell.trees.items():
                if pin in pins:
                    circuit.gate((kind, pin), tree, pins, pins[pin])
        else:
            fail(f"RTL netlist: cell {name} of type {kind} is not a simple gate or a known Liberty cell "
                 "(map the design with techmap and no other flop types)")
    return circuit


def rtl_json(arguments):
    if arguments.rtl_json:
        return json.loads(pathlib.Path(arguments.rtl_json).read_text()), arguments.rtl_json
    if arguments.design:
        description = json.loads(pathlib.Path(arguments.design).read_text())
        root = pathlib.Path(arguments.root)
        files = [str((root / name).resolve()) for name in description["files"]]
        top = arguments.top or description["top"]
    else:
        files = [str(pathlib.Path(name).resolve()) for name in arguments.rtl]
        top = arguments.top
    if not top:
        fail("--top is needed with --rtl")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    output = work / "rtl.json"
    libraries = "\n".join(f"read_liberty -lib {pathlib.Path(path).resolve()}" for path in arguments.liberty)

    # Public wires survive because opt_clean runs without -purge. Memories
    # are collected without memory_share, which would merge the words into
    # one wide word and lose the element names of the registers.
    script = f"""{libraries}
read_slang --threads {arguments.threads} --ignore-assertions --top {top} {' '.join(files)}
hierarchy -top {top}
proc
flatten
opt_expr
opt_clean
memory_collect
memory_map
opt_expr
opt_clean
techmap
opt_expr
opt_clean
write_json {output}
"""
    (work / "rtl.ys").write_text(script)
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", str(work / "rtl.log"), "-s", str(work / "rtl.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed ({result.returncode}), see {work / 'rtl.log'}: {result.stderr.strip()[-400:]}")
    log(f"RTL read and mapped by yosys in {time.time() - started:.0f} s")
    return json.loads(output.read_text()), str(output)


# Matching

def random_words(key, words, seed):
    digest = hashlib.blake2b(repr(key).encode(), digest_size=16).digest()
    generator = np.random.default_rng([seed, int.from_bytes(digest, "little")])
    return generator.integers(0, 1 << 64, size=words, dtype=np.uint64, endpoint=False)


def parse_pairs(items, what):
    pairs = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        pairs[name.strip()] = value.strip()
    return pairs


def pair_registers(rtl, netlist_side):
    netlist_keys = {key for kind, key in netlist_side.sources if kind == "register"}
    pairs = {}
    rtl_only = []
    for state, register in rtl.registers.items():
        names = rtl.names[state][1:]
        found = sorted({name for name in names if name in netlist_keys})
        if len(found) > 1:
            fail(f"RTL register bit {names[0]} matches several netlist registers: {found}")
        if found:
            if found[0] in pairs.values():
                fail(f"netlist register {found[0]} matches two RTL registers")
            pairs[state] = found[0]
        else:
            rtl_only.append(state)
    netlist_only = sorted(netlist_keys - set(pairs.values()))
    return pairs, rtl_only, netlist_only


def rtl_label(rtl, state):
    return rtl.names[state][1] if len(rtl.names[state]) > 1 else rtl.names[state][0]


def source_symbols(rtl, netlist_side, pairs, rtl_only, netlist_only, arguments):
    """Each source becomes ("variable", name, inverted) or ("constant", value), shared by name between the designs."""
    ties = parse_pairs(arguments.tie, "--tie")
    assumed = parse_pairs(arguments.assume, "--assume")
    twins = parse_pairs(arguments.twin, "--twin")
    used = set()

    def constant(text, what):
        if text not in ("0", "1"):
            fail(f"{what} value {text} is not 0 or 1")
        return ("constant", int(text))

    # Inputs
    symbols_rtl = {}
    symbols_netlist = {}
    for circuit, symbols in ((rtl, symbols_rtl), (netlist_side, symbols_netlist)):
        for kind, key in circuit.sources:
            if kind == "input":
                symbols[(kind, key)] = constant(ties[key], "--tie") if key in ties else ("variable", (kind, key), False)
    unknown = set(ties) - {key for _, key in rtl.sources} - {key for _, key in netlist_side.sources}
    if unknown:
        fail(f"--tie names no input: {sorted(unknown)}")

    # Registers on both sides
    registers = {}
    for state, key in pairs.items():
        registers[key] = ("variable", ("register", key), False)
        symbols_rtl[("register", key)] = symbols_netlist[("register", key)] = registers[key]
        rtl.sources[("register", key)] = (state, False)

    # Registers on one side
    constraints = []
    for key in netlist_only:
        if key in assumed:
            registers[key] = constant(assumed[key], "--assume")
            constraints.append(f"netlist register {key} held at {assumed[key]}")
            used.add(key)
        else:
            registers[key] = ("variable", ("netlist only", key), False)
        symbols_netlist[("register", key)] = registers[key]
    for state in rtl_only:
        label = rtl_label(rtl, state)
        given = [name for name in rtl.names[state][1:] if name in assumed or name in twins]
        if given and given[0] in assumed:
            symbol = constant(assumed[given[0]], "--assume")
            constraints.append(f"RTL register {label} held at {assumed[given[0]]}")
        elif given:
            twin = twins[given[0]]
            if twin.lstrip("~") not in registers:
                fail(f"--twin {given[0]}={twin}: {twin.lstrip('~')} is no netlist register")
            symbol = registers[twin.lstrip("~")]
            if twin.startswith("~"):
                symbol = invert(symbol)
            constraints.append(f"RTL register {label} tied to netlist register {twin}")
        else:
            symbol = ("variable", ("RTL only", label), False)
        used |= set(given[:1])
        symbols_rtl[("register", label)] = symbol
        rtl.sources[("register", label)] = (state, False)
    unused = (set(assumed) | set(twins)) - used
    if unused:
        fail(f"--assume or --twin names no register that is on one side only: {sorted(unused)}")
    return symbols_rtl, symbols_netlist, constraints


def invert(symbol):
    if symbol[0] == "constant":
        return ("constant", 1 - symbol[1])
    return ("variable", symbol[1], not symbol[2])


def source_values(symbols, words, seed, cache):
    values = {}
    for key, symbol in symbols.items():
        if symbol[0] == "constant":
            value = np.full(words, 0xFFFFFFFFFFFFFFFF if symbol[1] else 0, dtype=np.uint64)
        else:
            if symbol[1] not in cache:
                cache[symbol[1]] = random_words(symbol[1], words, seed)
            value = ~cache[symbol[1]] if symbol[2] else cache[symbol[1]]
        values[key] = value
    return values


def next_state_check(rtl, values_rtl, netlist_side, values_netlist, pairs, complemented):
    equal, complement, differ = [], [], []
    for state, key in pairs.items():
        register = netlist_side.registers[key]
        expected = values_rtl[rtl.registers[state]["next"]]
        found = values_netlist[register["next"]]
        if register["inverted"] != (key in complemented):
            found = ~found
        if np.array_equal(expected, found):
            equal.append(key)
        elif np.array_equal(expected, ~found):
            complement.append(key)
        else:
            differ.append(key)
    return equal, complement, differ


def output_check(rtl, values_rtl, netlist_side, values_netlist, ignored):
    if set(rtl.ports) != set(netlist_side.ports):
        fail(f"output bits differ: RTL only {sorted(set(rtl.ports) - set(netlist_side.ports))[:5]}, "
             f"netlist only {sorted(set(netlist_side.ports) - set(rtl.ports))[:5]}")
    equal, differ, skipped = [], [], []
    for name, net in rtl.ports.items():
        if any(glob_match(pattern, name) for pattern in ignored):
            skipped.append(name)
        elif np.array_equal(values_rtl[net], values_netlist[netlist_side.ports[name]]):
            equal.append(name)
        else:
            differ.append(name)
    return equal, sorted(differ, key=natural), sorted(skipped, key=natural)


def canonical(signature):
    inverted = bool(signature[0] & np.uint64(1))
    return (~signature if inverted else signature).tobytes(), inverted


def select_signals(rtl, patterns):
    chosen = []
    seen = set()
    for pattern in patterns:
        found = [name for name in rtl.wires if glob_match(pattern, name)]
        bits = None
        if not found:
            match = re.fullmatch(r"(.*)\[(\*|\d+)(?::(\d+))?\]", pattern)
            if match:
                wires = [name for name in rtl.wires if glob_match(match[1], name)]
                if wires:
                    found = wires
                    if match[2] == "*":
                        bits = None
                    elif match[3] is None:
                        bits = {int(match[2])}
                    else:
                        low, high = sorted((int(match[2]), int(match[3])))
                        bits = set(range(low, high + 1))
        if not found:
            fail(f"no RTL wire matches '{pattern}'")
        for name in sorted(found, key=natural):
            for label, net in rtl.wires[name]:
                if bits is not None:
                    index = re.search(r"\[(\d+)\]$", label)
                    if not index or int(index[1]) not in bits:
                        continue
                if label not in seen:
                    seen.add(label)
                    chosen.append((pattern, label, net))
    return chosen


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def describe_net(circuit, net, fanout_of):
    drivers = []
    for driver in circuit.drivers[net]:
        drivers.append(dict(driver))
    return {"net": circuit.names[net][0], "drivers": drivers, "fanout": fanout_of[net]}


def composite(target, matrix, names, limit):
    """Pairs of netlist literals whose AND or OR gives the target signature."""
    found = []
    for operation in ("and", "or"):
        goal = target if operation == "and" else ~target
        literals = matrix if operation == "and" else ~matrix
        # A literal that is all ones or the goal itself makes no pair.
        cover = ~np.any(goal & ~literals, axis=1) & np.any(~literals, axis=1) & np.any(literals ^ goal, axis=1)
        cover_inverted = ~np.any(goal & literals, axis=1) & np.any(literals, axis=1) & np.any(~literals ^ goal, axis=1)
        candidates = [(row, False) for row in np.flatnonzero(cover)] + \
                     [(row, True) for row in np.flatnonzero(cover_inverted)]
        if len(candidates) < 2:
            continue
        stack = np.array([~literals[row] if flag else literals[row] for row, flag in candidates])

        # One term of a pair is low at every pattern where the goal is low,
        # so the first term is taken from the candidates low at the pattern
        # where the fewest are.
        low = np.unpackbits(~stack.view(np.uint8), axis=1, bitorder="little").astype(bool)
        goal_low = np.unpackbits(~goal.view(np.uint8), bitorder="little").astype(bool)
        counts = np.where(goal_low, low.sum(axis=0), len(candidates) + 1)
        firsts = np.flatnonzero(low[:, int(np.argmin(counts))])
        if len(firsts) > limit:
            found.append({"operation": operation, "skipped": f"{len(firsts)} first terms"})
            continue
        seen = set()
        for first in firsts:
            hits = np.flatnonzero(~np.any((stack[first] & stack) ^ goal, axis=1))
            for second in hits[:4]:
                if frozenset((first, second)) in seen:
                    continue
                seen.add(frozenset((first, second)))
                terms = []
                for row, flag in (candidates[first], candidates[second]):
                    terms.append({"net": names[row], "polarity": "inverted" if flag else "same"})
                found.append({"operation": operation, "terms": terms})
            if sum(1 for item in found if "terms" in item) >= MATCHES_LISTED:
                break
    return found


# Proofs of candidate nets against their RTL bits, with registers and inputs free

class Aig:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.kinds = [None]
        self.cache = {}

    def input(self, name):
        if name not in self.inputs:
            self.kinds.append(("input", len(self.inputs)))
            self.inputs[name] = 2 * (len(self.kinds) - 1)
        return self.inputs[name]

    def conjunction(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if right == 1:
            return left
        key = (max(left, right), min(left, right))
        if key not in self.cache:
            self.kinds.append(("and", len(self.ands)))
            self.ands.append(key)
            self.cache[key] = 2 * (len(self.kinds) - 1)
        return self.cache[key]

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjunction(self.conjunction(left, right ^ 1), self.conjunction(left ^ 1, right))

    def function(self, tree, pins):
        kind = tree[0]
        if kind == "name":
            return pins[tree[1]]
        if kind == "constant":
            return tree[1]
        if kind == "not":
            return self.function(tree[1], pins) ^ 1
        left, right = self.function(tree[1], pins), self.function(tree[2], pins)
        return {"and": self.conjunction, "or": self.disjunction, "xor": self.exclusive}[kind](left, right)

    def write(self, path, outputs):
        inputs = len(self.inputs)
        numbers = [0] * len(self.kinds)
        for variable, (kind, position) in enumerate(self.kinds[1:], start=1):
            numbers[variable] = 1 + position if kind == "input" else inputs + 1 + position

        def renumbered(literal):
            return 2 * numbers[literal >> 1] | (literal & 1)

        data = bytearray(f"aig {inputs + len(self.ands)} {inputs} 0 {len(outputs)} {len(self.ands)}\n".encode())
        data += "".join(f"{renumbered(literal)}\n" for literal in outputs).encode()
        for position, (left, right) in enumerate(self.ands):
            left, right = sorted((renumbered(left), renumbered(right)), reverse=True)
            for delta in (2 * (inputs + 1 + position) - left, left - right):
                while delta >= 0x80:
                    data.append(delta & 0x7F | 0x80)
                    delta >>= 7
                data.append(delta)
        pathlib.Path(path).write_bytes(bytes(data))


class Cones:
    def __init__(self, aig, circuit, symbols):
        self.aig = aig
        self.circuit = circuit
        self.memo = {0: 0, 1: 1}
        for key, (net, inverted) in circuit.sources.items():
            symbol = symbols[key]
            if symbol[0] == "constant":
                literal = symbol[1]
            else:
                literal = aig.input(symbol[1]) ^ int(symbol[2])
            self.memo[net] = literal ^ int(inverted)

    def literal(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            gate = self.circuit.driver.get(current)
            if gate is None:
                # An undriven or clock net is left free, so that no proof leans on it.
                self.memo[current] = self.aig.input(("free", self.circuit.label, current))
                stack.pop()
                continue
            key, inputs, _ = self.circuit.gates[gate]
            waiting = [item for item in inputs if item not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            _, order, tree = self.circuit.functions[key]
            self.memo[current] = self.aig.function(tree, {name: self.memo[item] for name, item in zip(order, inputs)})
            stack.pop()
        return self.memo[net]


def prove(miters, folder, arguments):
    """Verdicts for miter literals that must be 0: proven, refuted or undecided."""
    aig = miters["aig"]
    outputs = miters["outputs"]
    verdicts = [None] * len(outputs)
    asked = []
    for number, literal in enumerate(outputs):
        if literal == 0:
            verdicts[number] = "proven"
        elif literal == 1:
            verdicts[number] = "refuted"
        else:
            asked.append(number)
    if not asked:
        return verdicts
    folder.mkdir(parents=True, exist_ok=True)
    aig.write(folder / "miters.aig", [outputs[number] for number in asked])
    shares = [list(range(start, len(asked), arguments.threads)) for start in range(min(arguments.threads, len(asked)))]
    processes = []
    for share_number, share in enumerate(shares):
        commands = []
        for position in share:
            commands += [f"&r {folder / 'miters.aig'}", f"&cone -O {position}", "&put",
                         f"dsat -C {arguments.conflicts}"]
        script = folder / f"miters_{share_number}.abc"
        script.write_text(";\n".join(commands) + "\n")
        with open(folder / f"miters_{share_number}.log", "w") as stream:
            try:
                processes.append(subprocess.Popen([arguments.abc, "-f", str(script)], stdout=stream,
                                                  stderr=subprocess.STDOUT))
            except FileNotFoundError:
                fail(f"the prover {arguments.abc} is not installed")
    deadline = time.time() + arguments.proof_seconds
    for share_number, (process, share) in enumerate(zip(processes, shares)):
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            for other in processes:
                other.kill()
                other.wait()
            fail(f"the proofs took more than {arguments.proof_seconds} s")
        text = (folder / f"miters_{share_number}.log").read_text()
        answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", text, re.M)
        if process.returncode != 0 or len(answers) != len(share):
            fail(f"the prover gave {len(answers)} answers to {len(share)} miters (exit {process.returncode}): "
                 f"{text.strip()[-300:]}")
        for position, answer in zip(share, answers):
            verdicts[asked[position]] = {"UNSATISFIABLE": "proven", "SATISFIABLE": "refuted",
                                         "UNDECIDED": "undecided"}[answer]
    return verdicts


def prove_entries(entries, aig, cones, netlist_side, arguments, started, label):
    rtl_cones, netlist_cones = cones
    outputs = []
    subjects = []
    for entry in entries:
        if entry["status"] == "clock":
            continue
        target = rtl_cones.literal(entry["net"])
        if entry["status"] == "constant":
            if entry["net"] > 1:
                subjects.append((entry, "constant"))
                outputs.append(target ^ entry["constant"])
            continue
        if entry["status"] == "matched":
            for position, (candidate, flag) in enumerate(entry["candidates"][:PROOF_LIMIT]):
                subjects.append((entry, position))
                outputs.append(aig.exclusive(target, netlist_cones.literal(candidate) ^ int(flag)))
        for item in entry.get("composite", []):
            if "terms" not in item or "proof" in item:
                continue
            literals = [netlist_cones.literal(netlist_side.index[term["net"]]) ^ int(term["polarity"] == "inverted")
                        for term in item["terms"]]
            combined = (aig.conjunction if item["operation"] == "and" else aig.disjunction)(*literals)
            subjects.append((item, None))
            outputs.append(aig.exclusive(target, combined))
    if not outputs:
        return
    log(f"proofs, {label} round: {len(outputs)} miters over {len(aig.inputs)} inputs and {len(aig.ands)} AND nodes "
        f"({time.time() - started:.1f} s)")
    verdicts = prove({"aig": aig, "outputs": outputs}, pathlib.Path(arguments.work) / "proofs", arguments)
    for (subject, position), verdict in zip(subjects, verdicts):
        if position is None:
            subject["proof"] = verdict
        else:
            subject["verdicts"][position] = verdict
    counts = {verdict: verdicts.count(verdict) for verdict in ("proven", "refuted", "undecided")}
    log(f"proofs, {label} round: {counts['proven']} proven, {counts['refuted']} refuted, "
        f"{counts['undecided']} undecided ({time.time() - started:.1f} s)")


def log(message):
    print(message, flush=True)


def command_line():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat structural Verilog")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the netlist's cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl-json", help="flat Yosys JSON of the RTL, mapped to simple gates")
    source.add_argument("--design", help="design description with 'files' and 'top'")
    source.add_argument("--rtl", nargs="+", help="RTL source files")
    parser.add_argument("--top", help="top module (with --rtl, or to override --design)")
    parser.add_argument("--root", default=".", help="folder that the design's file names are relative to")
    parser.add_argument("--work", help="folder for the Yosys run and the proofs, by default beside the output")
    parser.add_argument("--threads", type=int, default=4, help="threads of the front end, and provers run at once")
    parser.add_argument("--signal", nargs="+", default=[], help="RTL wire names or patterns (* and ?)")
    parser.add_argument("--signals", help="file of RTL wire names or patterns, one a line")
    parser.add_argument("--tie", action="append", default=[], help="input held at a value in both designs, NAME=0|1")
    parser.add_argument("--assume", action="append", default=[],
                        help="register on one side only held at a value, NAME=0|1")
    parser.add_argument("--twin", action="append", default=[],
                        help="RTL register without netlist twin tied to another register, NAME=OTHER or NAME=~OTHER")
    parser.add_argument("--ignore-output", nargs="+", default=[], help="output bits left out of the comparison")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns, a multiple of 64")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--physical", nargs="+", default=list(PHYSICAL_CELLS),
                        help="cells without Liberty that carry no logic")
    parser.add_argument("--register-suffix", default=REGISTER_SUFFIX,
                        help="expression taken off netlist register names to give the RTL name")
    parser.add_argument("--composite", action="store_true", help="look for AND/OR pairs for unmatched bits")
    parser.add_argument("--no-prove", dest="prove", action="store_false",
                        help="take signature matches without proving them")
    parser.add_argument("--prove-next-state", action="store_true",
                        help="also prove the next state of every paired register and every compared output")
    parser.add_argument("--abc", default="yosys-abc", help="ABC binary for the proofs")
    parser.add_argument("--conflicts", type=int, default=1000000, help="SAT conflict limit a proof")
    parser.add_argument("--proof-seconds", type=int, default=1800, help="time limit of all proofs")
    parser.add_argument("--require-match", action="store_true", help="exit 1 when a requested bit has no net")
    parser.add_argument("--output", required=True, help="JSON of the matches")
    return parser


def main():
    parser = command_line()
    arguments = parser.parse_args()
    if arguments.patterns % 64 or arguments.patterns <= 0:
        parser.error("--patterns must be a positive multiple of 64")
    patterns = list(arguments.signal)
    if arguments.signals:
        patterns += [line.strip() for line in pathlib.Path(arguments.signals).read_text().splitlines()
                     if line.strip() and not line.strip().startswith("#")]
    if not patterns:
        parser.error("no signal given")
    if not arguments.work:
        output = pathlib.Path(arguments.output)
        arguments.work = str(output.with_name(output.stem + "_work"))
    try:
        return run(arguments, patterns)
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"eco_signals: ERROR {error}", flush=True)
        return 2


def load(arguments, started):
    netlist = VerilogReader(arguments.netlist).read()
    log(f"netlist {netlist.module}: {len(netlist.instances)} instances, {len(netlist.wires)} nets "
        f"({time.time() - started:.1f} s)")
    design, rtl_path = rtl_json(arguments)
    wanted = {cell for _, cell, _, _ in netlist.instances}
    for module in design["modules"].values():
        wanted |= {instance["type"] for instance in module["cells"].values() if not instance["type"].startswith("$")}
    cells = read_liberty(arguments.liberty, wanted)
    log(f"Liberty: {len(cells)} cells read ({time.time() - started:.1f} s)")
    netlist_side = netlist_circuit(netlist, cells, arguments)
    rtl = rtl_circuit(design, cells, arguments)
    pairs, rtl_only, netlist_only = pair_registers(rtl, netlist_side)
    log(f"registers: {len(pairs)} by name, {len(rtl_only)} in the RTL only, {len(netlist_only)} in the netlist only")
    symbols_rtl, symbols_netlist, constraints = source_symbols(rtl, netlist_side, pairs, rtl_only, netlist_only,
                                                                arguments)
    rtl_inputs = {key for kind, key in rtl.sources if kind == "input"}
    netlist_inputs = {key for kind, key in netlist_side.sources if kind == "input"}
    if rtl_inputs != netlist_inputs:
        fail(f"input bits differ: RTL only {sorted(rtl_inputs - netlist_inputs)[:5]}, "
             f"netlist only {sorted(netlist_inputs - rtl_inputs)[:5]}")
    rtl.levels()
    netlist_side.levels()
    log(f"levelled: RTL {len(rtl.gates)} gates, netlist {len(netlist_side.gates)} gates "
        f"({time.time() - started:.1f} s)")
    return (rtl, netlist_side, rtl_path, pairs, rtl_only, netlist_only, symbols_rtl, symbols_netlist,
            constraints)


def run(arguments, patterns):
    started = time.time()
    words = arguments.patterns // 64
    (rtl, netlist_side, rtl_path, pairs, rtl_only, netlist_only, symbols_rtl, symbols_netlist,
     constraints) = load(arguments, started)
    cache = {}

    # Simulation. A register that the netlist holds inverted shows as a
    # complemented next state, and is turned round for the next round.
    values_rtl = rtl.evaluate(source_values(symbols_rtl, words, arguments.seed, cache), words)
    complemented = set()
    for round_number in range(4):
        symbols = dict(symbols_netlist)
        for key in complemented:
            symbols[("register", key)] = invert(symbols[("register", key)])
        values_netlist = netlist_side.evaluate(source_values(symbols, words, arguments.seed, cache), words)
        equal, complement, differ = next_state_check(rtl, values_rtl, netlist_side, values_netlist, pairs,
                                                     complemented)
        if not complement or round_number == 3:
            break
        complemented ^= set(complement)
    outputs_equal, outputs_differ, outputs_skipped = output_check(rtl, values_rtl, netlist_side, values_netlist,
                                                                   arguments.ignore_output)
    log(f"next state of paired registers: {len(equal)} equal, {len(complement)} complemented, {len(differ)} differ, "
        f"{len(complemented)} held complemented in the netlist ({time.time() - started:.1f} s)")
    log(f"output bits: {len(outputs_equal)} equal, {len(outputs_differ)} differ, {len(outputs_skipped)} not compared")

    # Proofs of every paired register's next state and every compared output
    next_proofs = None
    if arguments.prove_next_state:
        symbols = dict(symbols_netlist)
        for key in complemented:
            symbols[("register", key)] = invert(symbols[("register", key)])
        aig = Aig()
        rtl_cones, netlist_cones = Cones(aig, rtl, symbols_rtl), Cones(aig, netlist_side, symbols)
        subjects, outputs = [], []
        for state, key in pairs.items():
            register = netlist_side.registers[key]
            found = netlist_cones.literal(register["next"]) ^ int(register["inverted"] != (key in complemented))
            subjects.append(key)
            outputs.append(aig.exclusive(rtl_cones.literal(rtl.registers[state]["next"]), found))
        for name in outputs_equal + outputs_differ:
            subjects.append(f"output {name}")
            outputs.append(aig.exclusive(rtl_cones.literal(rtl.ports[name]),
                                         netlist_cones.literal(netlist_side.ports[name])))
        log(f"next-state proofs: {len(outputs)} miters over {len(aig.inputs)} inputs and {len(aig.ands)} AND nodes")
        verdicts = prove({"aig": aig, "outputs": outputs}, pathlib.Path(arguments.work) / "proofs_next", arguments)
        next_proofs = {verdict: sorted((subject for subject, found in zip(subjects, verdicts) if found == verdict),
                                       key=natural) for verdict in ("proven", "refuted", "undecided")}
        log(f"next-state proofs: {len(next_proofs['proven'])} proven, {len(next_proofs['refuted'])} refuted, "
            f"{len(next_proofs['undecided'])} undecided ({time.time() - started:.1f} s)")
        next_proofs["proven"] = len(next_proofs["proven"])

    # Signature index of the netlist's nets
    fanout_of = netlist_side.loads
    index = {}
    real_nets = [net for net in range(len(netlist_side.names))
                 if (netlist_side.real[net] or net < 2) and net not in netlist_side.opaque_all]
    for net in real_nets:
        key, inverted = canonical(values_netlist[net])
        index.setdefault(key, []).append((net, inverted))
    matrix = values_netlist[real_nets] if arguments.composite else None
    matrix_names = [netlist_side.names[net][0] for net in real_nets]

    signals = []
    for pattern, label, net in select_signals(rtl, patterns):
        aliases = [name for name in rtl.names[net][1:] if name != label] if net > 1 else []
        entry = {"rtl": label, "pattern": pattern, "aliases": aliases[:8], "net": net, "verdicts": {}}
        signals.append(entry)
        if net in rtl.opaque_all:
            entry.update(status="clock", candidates=[], match_count=0)
            continue
        signature = values_rtl[net]
        if not signature.any() or not (~signature).any():
            entry["constant"] = int(bool(signature[0] & np.uint64(1)))
        key, inverted = canonical(signature)
        found = sorted(index.get(key, []), key=lambda item: (-fanout_of[item[0]],
                                                              natural(netlist_side.names[item[0]][0])))
        entry["match_count"] = len(found)
        entry["candidates"] = [(candidate, flag != inverted) for candidate, flag in found]
        entry["status"] = "constant" if "constant" in entry else "matched" if found else "no match"
        if not found and arguments.composite:
            entry["composite"] = composite(signature, matrix, matrix_names, COMPOSITE_LIMIT)

    # Proofs of the candidates that the signatures left. Bits whose
    # candidates are all refuted get a pair search and a second round.
    if arguments.prove:
        symbols = dict(symbols_netlist)
        for key in complemented:
            symbols[("register", key)] = invert(symbols[("register", key)])
        aig = Aig()
        cones = (Cones(aig, rtl, symbols_rtl), Cones(aig, netlist_side, symbols))
        prove_entries(signals, aig, cones, netlist_side, arguments, started, "first")
        again = []
        for entry in signals:
            if entry["status"] == "matched" and "proven" not in entry["verdicts"].values():
                entry["status"] = "undecided" if "undecided" in entry["verdicts"].values() else "refuted"
                if arguments.composite:
                    entry["composite"] = composite(values_rtl[entry["net"]], matrix, matrix_names, COMPOSITE_LIMIT)
                    again.append(entry)
        if again:
            prove_entries(again, aig, cones, netlist_side, arguments, started, "second")
        for entry in signals:
            if "composite" in entry:
                kept = [item for item in entry["composite"] if item.get("proof") != "refuted"]
                entry["composite"] = sorted(kept, key=lambda item: item.get("proof") != "proven")

    # Entries
    for entry in signals:
        candidates = entry.pop("candidates")
        verdicts = entry.pop("verdicts")
        entry.pop("net")
        listed = []
        for position, (candidate, flag) in enumerate(candidates):
            verdict = verdicts.get(position, "not tried") if arguments.prove else None
            if verdict in ("proven", None) or entry["status"] == "constant":
                listed.append((candidate, flag, verdict))
        entry["matches"] = []
        for candidate, flag, verdict in listed[:MATCHES_LISTED]:
            described = describe_net(netlist_side, candidate, fanout_of)
            described["polarity"] = "inverted" if flag else "same"
            if verdict:
                described["proof"] = verdict
            entry["matches"].append(described)
        if "constant" in verdicts:
            entry["proof"] = verdicts["constant"]
            if verdicts["constant"] != "proven":
                entry["status"] = verdicts["constant"]
        if arguments.prove and entry["status"] != "constant":
            entry["proven_count"] = len(listed)
            for verdict in ("refuted", "undecided", "not tried"):
                names = [netlist_side.names[candidate][0] for position, (candidate, _) in enumerate(candidates)
                         if verdicts.get(position, "not tried") == verdict]
                entry[verdict.replace(" ", "_")] = names[:MATCHES_LISTED]
                entry[verdict.replace(" ", "_") + "_count"] = len(names)

    report = {
        "netlist": str(arguments.netlist),
        "rtl": rtl_path,
        "top": rtl.top,
        "patterns": arguments.patterns,
        "seed": arguments.seed,
        "ties": arguments.tie,
        "registers": {
            "paired": len(pairs),
            "rtl_only": sorted((rtl_label(rtl, state) for state in rtl_only), key=natural),
            "netlist_only": netlist_only,
            "constraints": constraints,
            "held_complemented": sorted(complemented, key=natural),
        },
        "next_state": {"equal": len(equal), "complemented": sorted(complement, key=natural),
                       "differ": sorted(differ, key=natural)},
        "outputs": {"equal": len(outputs_equal), "differ": outputs_differ, "not_compared": outputs_skipped},
        "next_state_proofs": next_proofs,
        "physical_instances": len(netlist_side.physical),
        "rtl_undefined_bits": rtl.undefined,
        "signals": signals,
        "seconds": round(time.time() - started, 1),
    }
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.output).write_text(json.dumps(report, indent=1) + "\n")

    # Summary
    for entry in signals:
        if entry["status"] == "matched":
            best = entry["matches"][0]
            driver = best["drivers"][0] if best["drivers"] else {}
            where = (f"{driver.get('cell')} {driver.get('instance')}/{driver.get('pin')}" if "cell" in driver
                     else next(iter(driver.values()), "no driver"))
            others = entry.get("proven_count", entry["match_count"]) - 1
            more = f" (+{others})" if others else ""
            if entry.get("refuted_count"):
                more += f", {entry['refuted_count']} refuted"
            log(f"{entry['rtl']:50s} {best['net']} {best['polarity']}, {where}, fanout {best['fanout']}{more}")
        elif entry["status"] == "constant":
            log(f"{entry['rtl']:50s} constant {entry['constant']} ({entry['match_count']} constant nets)")
        else:
            extra = ""
            if entry.get("refuted_count"):
                extra = f" ({entry['refuted_count']} nets with its signature refuted)"
            pairs_found = [item for item in entry.get("composite", []) if "terms" in item]
            if pairs_found:
                terms = pairs_found[0]["terms"]
                extra += (f", {pairs_found[0]['operation'].upper()} of "
                          + " and ".join(f"{term['net']} {term['polarity']}" for term in terms))
                if pairs_found[0].get("proof", "proven") != "proven":
                    extra += f" ({pairs_found[0]['proof']})"
            log(f"{entry['rtl']:50s} {entry['status']}{extra}")
    unmatched = [entry["rtl"] for entry in signals if entry["status"] not in ("matched", "constant")]
    log(f"{len(signals)} bits: {len(signals) - len(unmatched)} with nets, {len(unmatched)} without "
        f"({time.time() - started:.1f} s)")
    problems = []
    if differ:
        problems.append(f"{len(differ)} registers whose next state differs, such as {sorted(differ, key=natural)[:3]}")
    if next_proofs and next_proofs["refuted"]:
        problems.append(f"{len(next_proofs['refuted'])} next states or outputs refuted, "
                        f"such as {next_proofs['refuted'][:3]}")
    if outputs_differ:
        problems.append(f"{len(outputs_differ)} output bits differ, such as {outputs_differ[:3]}")
    if arguments.require_match and unmatched:
        problems.append(f"{len(unmatched)} bits without a net, such as {unmatched[:3]}")
    if problems:
        log("eco_signals: FAIL " + "; ".join(problems))
        return 1
    log("eco_signals: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
