#!/usr/bin/env python3
"""Where the anchor flags of the syndrome banks go in the final netlists of the top and the tile."""

import argparse
import collections
import gzip
import os
import re
import sys
import time

FLAG_BITS = (17, 40)
BANK_CELL = "fakeregfile_32x46"
BANK_INSTANCE = re.compile(r"u_bank_(\d+)\.u_macro")
BANK_DATA_PIN = "rdata_out"
BIST_REGISTER = re.compile(r"u_bank_(\d+)\.bist_fail(?:\$.*|_reg)?")
# Synthesis folds the register's enable into D, and SE, SI and CLK are not data.
BIST_DATA_PINS = ("D",)
TILE_CELL = "fec_tile"
TILE_READ_PORTS = ("read_data_a", "read_data_b")

PORT = -1
ASSIGN = -2


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Liberty: pin directions, bus widths and which cells hold state

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TOKEN = re.compile(r"""
    "[^"\n]*"
  | (?P<group>\w+)\s*\(\s*(?P<argument>"[^"\n]*"|[^(){};"\n]*?)\s*\)\s*\{
  | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"\n]*"|[^;"{}\n]*?)\s*;
  | (?P<open>\{)
  | (?P<close>\})
""", re.X)
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class Cell:
    def __init__(self, name, origin, path):
        self.name = name
        self.origin = origin
        self.path = path
        self.sequential = False
        self.pins = {}
        self.buses = {}

    def kind(self):
        if self.origin != "cell":
            return self.origin
        if self.sequential or any(pin["clock"] for pin in self.pins.values()):
            return "register"
        # A cell with inputs only, such as an antenna diode, loads a net but
        # passes nothing on. It is allowed and listed.
        directions = {pin["direction"] for pin in self.pins.values()}
        if directions == {"input"}:
            return "diode"
        return "logic"


def bit_range(start, end):
    step = -1 if start > end else 1
    return list(range(start, end + step, step))


def type_bits(definition, where):
    try:
        start = int(definition["bit_from"])
        end = int(definition["bit_to"])
    except (KeyError, ValueError):
        fail(f"{where}: bus type without bit_from and bit_to")
    bits = bit_range(start, end)
    if "bit_width" in definition and int(definition["bit_width"]) != len(bits):
        fail(f"{where}: bit_width {definition['bit_width']} against bits {start} to {end}")
    return bits


def pin_names(argument):
    names = []
    for name in argument.split(","):
        name = name.strip().strip('"')
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            names += [f"{match[1]}[{bit}]" for bit in bit_range(int(match[2]), int(match[3]))]
        elif name:
            names.append(name)
    return names


def read_liberty(path, origin, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()

    # Timing tables hold most of the text and none of what we read, so only
    # lines with a brace or a colon go to the tokenizer.
    text = LIBERTY_COMMENT.sub(" ", text)
    text = "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)

    library_types = {}
    stack = []
    cell = cell_types = bus = pin = group_type = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match["group"]:
            name = match["group"]
            argument = match["argument"].strip('"')
            parents = [entry[0] for entry in stack]
            stack.append((name, argument))
            if name == "cell" and parents == ["library"]:
                cell = Cell(argument, origin, path)
                cell_types = {}
            elif name == "type" and parents in (["library"], ["library", "cell"]):
                group_type = {"name": argument}
            elif cell and parents == ["library", "cell"] and name in STATE_GROUPS:
                cell.sequential = True
            elif cell and parents == ["library", "cell"] and name == "bus":
                bus = {"name": argument, "type": None, "direction": None, "pins": {}}
            elif cell and parents in (["library", "cell"], ["library", "cell", "bus"]) and name == "pin":
                pin = {"names": pin_names(argument), "direction": None, "clock": False}
        elif match["attribute"]:
            if not stack:
                continue
            name = match["attribute"]
            value = match["value"].strip('"').strip()
            group = stack[-1][0]
            if group == "type" and group_type is not None:
                group_type[name] = value
            elif group == "pin" and pin is not None:
                if name == "direction":
                    pin["direction"] = value
                elif name == "clock":
                    pin["clock"] = value == "true"
            elif group == "bus" and bus is not None:
                if name == "bus_type":
                    bus["type"] = value
                elif name == "direction":
                    bus["direction"] = value
            elif group == "cell" and cell is not None and name == "clock_gating_integrated_cell":
                cell.sequential = True
        elif match["open"]:
            stack.append(("", ""))
        elif match["close"]:
            if not stack:
                fail(f"{path}: unbalanced braces")
            name, argument = stack.pop()
            parents = [entry[0] for entry in stack]
            if name == "type" and group_type is not None:
                (cell_types if parents == ["library", "cell"] else library_types)[argument] = group_type
                group_type = None
            elif name == "pin" and pin is not None:
                target = bus["pins"] if parents[-1] == "bus" else cell.pins
                for pin_name in pin["names"]:
                    target[pin_name] = {"direction": pin["direction"], "clock": pin["clock"]}
                pin = None
            elif name == "bus" and bus is not None:
                definition = cell_types.get(bus["type"]) or library_types.get(bus["type"])
                if definition is None:
                    fail(f"{path}: bus {bus['name']} of cell {cell.name} has unknown type {bus['type']}")
                bits = type_bits(definition, f"{path}: bus {bus['name']} of cell {cell.name}")
                cell.buses[bus["name"]] = bits
                for bit in bits:
                    bit_name = f"{bus['name']}[{bit}]"
                    member = bus["pins"].get(bit_name, {"direction": None, "clock": False})
                    if member["direction"] is None:
                        member = dict(member, direction=bus["direction"])
                    cell.pins[bit_name] = member
                bus = None
            elif name == "cell" and cell is not None:
                known = cells.setdefault(cell.name, cell)
                if (known.origin, known.pins, known.sequential) != (cell.origin, cell.pins, cell.sequential):
                    fail(f"cell {cell.name} differs between {known.path} and {path}")
                found += 1
                cell = None
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")
    if not found:
        fail(f"{path}: no cell")


# Structural Verilog of one flat module

VERILOG_TOKEN = re.compile(r"""\s*(//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|\S)""", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
NET_KEYWORDS = {"wire", "tri", "wand", "wor", "supply0", "supply1"}
OTHER_KEYWORDS = {"always", "always_comb", "always_ff", "initial", "reg", "logic", "parameter", "localparam",
                  "defparam", "function", "task", "generate", "specify", "module"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.supplies = set()
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            return [f"{port}[{bit}]" for bit in self.ranges[port]]
        return [port]


class VerilogParser:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            text = stream.read()
        self.tokens = [token for token in VERILOG_TOKEN.findall(text)
                       if not token.startswith(("//", "/*", "(*"))]
        self.position = 0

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
        token = self.take()
        if token != wanted:
            self.unparsed(f"'{wanted}' expected, found '{token}'")

    def unparsed(self, message):
        context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
        fail(f"{self.path}: {message} near: {context}")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            name = token[1:]
            return name if SIMPLE_NAME.fullmatch(name) else token
        if not SIMPLE_NAME.fullmatch(token):
            self.unparsed(f"a name expected, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.unparsed(f"a number expected, found '{token}'")
        return int(token)

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take()
        start = self.number()
        self.expect(":")
        end = self.number()
        self.expect("]")
        return bit_range(start, end)

    def module(self, wanted):
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = self.identifier()
            if name != wanted:
                while self.peek() not in (None, "endmodule"):
                    self.take()
                continue
            return self.module_body(Module(name))
        fail(f"{self.path}: no module {wanted}")

    def module_body(self, module):
        if self.peek() == "#":
            self.skip_parameters()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), header=True)
                    continue
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in NET_KEYWORDS:
                self.declaration(module, None, supply=token.startswith("supply"))
            elif token == "assign":
                self.assignments(module)
            elif token in OTHER_KEYWORDS:
                self.unparsed(f"'{token}' in a structural netlist")
            elif token.startswith("\\") or SIMPLE_NAME.fullmatch(token):
                self.position -= 1
                self.instances(module)
            else:
                self.unparsed(f"unexpected '{token}'")
        for port in module.ports:
            if port not in module.directions:
                fail(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def skip_parameters(self):
        self.expect("#")
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declaration(self, module, direction, header=False, supply=False):
        if self.peek() in NET_KEYWORDS or self.peek() == "reg":
            self.take()
        if self.peek() == "signed":
            self.take()
        bits = self.declared_range()
        while True:
            name = self.identifier()
            if bits is not None:
                module.ranges[name] = bits
            if direction:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if supply:
                module.supplies.add(name)
            if self.peek() != ",":
                break
            if header and self.peek(1) in ("input", "output", "inout"):
                self.take()
                return
            self.take()
        if not header:
            self.expect(";")

    def assignments(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.unparsed(f"assign of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right))
            if self.take() == ";":
                return
            self.position -= 1
            self.expect(",")

    def instances(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.skip_parameters()
        while True:
            name = plain(self.identifier())
            if self.peek() == "[":
                self.unparsed(f"instance array {name}")
            self.expect("(")
            connections = []
            while self.peek() != ")":
                if self.take() != ".":
                    self.unparsed(f"connection by position on {name}")
                pin = plain(self.identifier())
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.expect(")")
                connections.append((pin, bits))
                if self.peek() == ",":
                    self.take()
            self.take()
            module.instances.append((name, cell, connections))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.unparsed(f"';' expected after instance {name}")

    def expression(self, module):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: the file ends inside an expression")
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.expect("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if "'" in token:
            self.take()
            size = token.split("'")[0].strip()
            if not size:
                self.unparsed(f"constant {token} without a size")
            return [None] * int(size)
        name = self.identifier()
        declared = module.ranges.get(name)
        if self.peek() == "[":
            self.take()
            start = self.number()
            end = start
            if self.peek() == ":":
                self.take()
                end = self.number()
            self.expect("]")
            selected = bit_range(start, end)
            if declared is not None and not set(selected) <= set(declared):
                self.unparsed(f"bits {start}:{end} outside {name}")
            bits = [f"{name}[{bit}]" for bit in selected]
        elif declared is not None:
            bits = [f"{name}[{bit}]" for bit in declared]
        else:
            bits = [name]
        return [None if name in module.supplies else bit for bit in bits]


def read_module(path, name):
    return VerilogParser(path).module(name)


# Connectivity of a module: the loads and drivers of every net

class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.problems = []
        self.pin_nets = {}
        self.unconnected = collections.Counter()

        for index, (name, cell_name, connections) in enumerate(module.instances):
            cell = cells.get(cell_name)
            if cell is None:
                # Taps and other physical cells have no Liberty. Without a
                # connection they can't be on a path, so they are only counted.
                if any(bits for _, bits in connections):
                    self.problems.append(f"instance {name} of unknown cell {cell_name}")
                else:
                    self.unconnected[cell_name] += 1
                continue
            for pin, bits in connections:
                if pin in cell.buses:
                    names = [f"{pin}[{bit}]" for bit in cell.buses[pin]]
                elif pin in cell.pins:
                    names = [pin]
                else:
                    self.problems.append(f"instance {name}: {cell_name} has no pin {pin}")
                    continue
                if not bits:
                    continue
                if len(bits) != len(names):
                    self.problems.append(f"instance {name}: {len(bits)} bits on {cell_name} pin {pin} of {len(names)}")
                    continue
                for pin_bit, net in zip(names, bits):
                    self.pin_nets[(index, pin_bit)] = net
                    if net is None:
                        continue
                    direction = cell.pins[pin_bit]["direction"]
                    if direction == "input":
                        self.loads[net].append((index, pin_bit))
                    elif direction == "output":
                        self.drivers[net].append((index, pin_bit))
                        self.outputs[index].append((pin_bit, net))
                    else:
                        self.problems.append(f"instance {name}: pin {pin_bit} of {cell_name} has direction {direction}")
                        self.loads[net].append((index, pin_bit))
                        self.drivers[net].append((index, pin_bit))

        for port in module.ports:
            direction = module.directions[port]
            for net in module.port_bits(port):
                if direction == "input":
                    self.drivers[net].append((PORT, net))
                elif direction == "output":
                    self.loads[net].append((PORT, net))
                else:
                    self.problems.append(f"port {port} has direction {direction}")

        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target is None:
                    self.problems.append("an assign to a constant")
                    continue
                self.drivers[target].append((ASSIGN, source))
                if source is not None:
                    self.loads[source].append((ASSIGN, target))

    def instance(self, index):
        return self.module.instances[index][0]

    def cell(self, index):
        return self.cells[self.module.instances[index][1]]

    def describe(self, index, pin):
        if index == PORT:
            return f"port {pin}"
        if index == ASSIGN:
            return f"assign {pin}"
        return f"{self.cell(index).name} {self.instance(index)}/{pin}"

    def fan_out(self, start, through_logic):
        """Endpoints reached from a net, each with the path that reaches it."""
        parent = {start: None}
        queue = collections.deque([start])
        endpoints = []
        passed = set()
        while queue:
            net = queue.popleft()
            for index, pin in self.loads.get(net, ()):
                if index == ASSIGN:
                    if pin not in parent:
                        parent[pin] = (net, "assign")
                        queue.append(pin)
                    continue
                kind = "port" if index == PORT else self.cell(index).kind()
                if kind == "logic" and through_logic:
                    passed.add(index)
                    for out_pin, out_net in self.outputs.get(index, ()):
                        if out_net not in parent:
                            parent[out_net] = (net, f"{self.cell(index).name} {self.instance(index)} {pin}->{out_pin}")
                            queue.append(out_net)
                    continue
                endpoints.append((kind, index, pin, self.path(parent, net)))
        return endpoints, passed

    def endpoint(self, kind, index, pin):
        if kind == "port":
            return f"output port {pin}"
        return f"{kind} {self.describe(index, pin)}"

    @staticmethod
    def path(parent, net):
        steps = [net]
        while parent[net] is not None:
            net, via = parent[net]
            steps += [via, net]
        return " <- ".join(steps)


# The top: every flag bit of every bank

def find_banks(top, banks):
    found = {}
    for index, (name, cell_name, _) in enumerate(top.module.instances):
        if cell_name != BANK_CELL:
            continue
        match = BANK_INSTANCE.fullmatch(name)
        if not match:
            fail(f"{BANK_CELL} instance {name} is not named as a bank")
        bank = int(match[1])
        if bank in found:
            fail(f"bank {bank} twice")
        found[bank] = index
    missing = sorted(set(range(banks)) - set(found))
    extra = sorted(set(found) - set(range(banks)))
    if missing or extra:
        fail(f"{len(found)} {BANK_CELL} instances, for banks 0 to {banks - 1}: "
             f"missing {missing or 'none'}, beyond {extra or 'none'}")
    return found


def find_bist_registers(top, banks):
    registers = collections.defaultdict(list)
    for index, (name, _, _) in enumerate(top.module.instances):
        match = BIST_REGISTER.fullmatch(name)
        if match:
            registers[int(match[1])].append(index)
    for bank in range(banks):
        found = registers.get(bank, [])
        if len(found) != 1:
            fail(f"bank {bank}: {len(found)} bist_fail registers")
        cell = top.cell(found[0])
        if cell.kind() != "register":
            fail(f"bank {bank}: bist_fail register {top.instance(found[0])} is a {cell.name}, which holds no state")
        for pin in BIST_DATA_PINS:
            if cell.pins.get(pin, {}).get("direction") != "input":
                fail(f"bank {bank}: {cell.name} has no input {pin}")
    return {bank: found[0] for bank, found in registers.items() if bank < banks}


def check_top(top, banks, show_paths=False):
    macros = find_banks(top, banks)
    registers = find_bist_registers(top, banks)
    rows = []
    failures = []
    diodes = []
    paths = []
    for bank in range(banks):
        macro = macros[bank]
        reached = collections.Counter()
        passed = set()
        for bit in FLAG_BITS:
            where = f"bank {bank} bit {bit}"
            pin = f"{BANK_DATA_PIN}[{bit}]"
            if pin not in top.cell(macro).pins:
                fail(f"{where}: {BANK_CELL} has no pin {pin}")
            net = top.pin_nets.get((macro, pin), "")
            if net == "":
                failures.append(f"{where}: {pin} is not connected")
                continue
            if net is None:
                failures.append(f"{where}: {pin} is tied to a constant")
                continue
            others = [driver for driver in top.drivers[net] if driver != (macro, pin)]
            if others:
                failures.append(f"{where}: net {net} is also driven by {', '.join(top.describe(*driver) for driver in others)}")
            if not top.loads.get(net):
                failures.append(f"{where}: net {net} has no load")
                continue

            endpoints, logic = top.fan_out(net, through_logic=True)
            passed |= logic
            bist_reached = False
            for kind, index, end_pin, path in endpoints:
                if show_paths:
                    paths.append(f"{where}: {top.endpoint(kind, index, end_pin)}, path {path}")
                if kind == "register" and index == registers[bank] and end_pin in BIST_DATA_PINS:
                    bist_reached = True
                    reached["bist_fail", index, end_pin] += 1
                # The read mux keeps every bit in its place, so a flag at any
                # other tile pin is a wiring fault.
                elif kind == "tile" and end_pin in [f"{port}[{bit}]" for port in TILE_READ_PORTS]:
                    reached["tile", index, end_pin] += 1
                elif kind == "diode":
                    reached["diode", index, end_pin] += 1
                    diodes.append(f"{where}: antenna diode {top.describe(index, end_pin)}")
                else:
                    reached["other", index, end_pin] += 1
                    failures.append(f"{where}: reaches {top.endpoint(kind, index, end_pin)}, path {path}")
            if not bist_reached:
                failures.append(f"{where}: never reaches the data input of {top.instance(registers[bank])}")
        kinds = collections.Counter(key[0] for key in reached)
        rows.append((bank, len(passed), kinds["bist_fail"], kinds["tile"], kinds["diode"], kinds["other"]))
    return rows, failures, diodes + paths


# The tile: the flag bits of both read ports go nowhere

def check_tile(tile):
    lines = []
    failures = []
    for port in TILE_READ_PORTS:
        if tile.module.directions.get(port) != "input":
            fail(f"tile has no input port {port}")
        for bit in FLAG_BITS:
            net = f"{port}[{bit}]"
            if bit not in tile.module.ranges.get(port, []):
                fail(f"tile port {port} has no bit {bit}")
            others = [driver for driver in tile.drivers[net] if driver != (PORT, net)]
            if others:
                failures.append(f"tile {net}: also driven by {', '.join(tile.describe(*driver) for driver in others)}")
            endpoints, _ = tile.fan_out(net, through_logic=False)
            loads = []
            for kind, index, pin, path in endpoints:
                if kind == "diode":
                    loads.append(f"antenna diode {tile.describe(index, pin)}")
                else:
                    failures.append(f"tile {net}: drives {tile.endpoint(kind, index, pin)}, path {path}")
                    loads.append(tile.endpoint(kind, index, pin))
            lines.append(f"{net:18} {'; '.join(loads) if loads else 'no load'}")
    return lines, failures


# Inputs

def default_libraries():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return [], []
    lib_dir = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    cells = []
    for vt in ("LVT", "RVT"):
        cells += [os.path.join(lib_dir, name) for name in (
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")]
    macros = [os.path.join(lib_dir, f"{name}.lib") for name in ("fakeregfile_32x46", "fakeregfile_64x64")]
    return cells, macros


def arguments():
    cell_libs, macro_libs = default_libraries()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/flow/pichincha_fec/6_final.v", help="final netlist of the top")
    parser.add_argument("--top-module", default="pichincha_fec")
    parser.add_argument("--tile", default="build/flow/fec_tile/6_final.v", help="final netlist of the tile")
    parser.add_argument("--tile-module", default=TILE_CELL)
    parser.add_argument("--lib", nargs="+", default=cell_libs, help="Liberty of the standard cells")
    parser.add_argument("--macro-lib", nargs="+", default=macro_libs, help="Liberty of the SRAM macros")
    parser.add_argument("--tile-lib", default="build/flow/fec_tile/fec_tile_slow.lib", help="Liberty of the tile")
    parser.add_argument("--banks", type=int, default=32)
    parser.add_argument("--paths", action="store_true", help="print the path to every endpoint of the top")
    return parser.parse_args()


def run(options, failures):
    started = time.time()
    if not options.lib:
        fail("no standard-cell Liberty: give --lib or set FLOW_HOME")
    if not options.macro_lib:
        fail("no macro Liberty: give --macro-lib or set FLOW_HOME")
    cells = {}
    for path in options.lib:
        read_liberty(path, "cell", cells)
    for path in options.macro_lib:
        read_liberty(path, "sram", cells)
    read_liberty(options.tile_lib, "tile", cells)
    if TILE_CELL not in cells or cells[TILE_CELL].origin != "tile":
        fail(f"{options.tile_lib} has no cell {TILE_CELL}")
    if BANK_CELL not in cells:
        fail(f"no Liberty has the cell {BANK_CELL}")
    print(f"Liberty: {len(cells)} cells from {len(options.lib) + len(options.macro_lib) + 1} files "
          f"({time.time() - started:.1f} s)")

    netlists = []
    for path, name in ((options.top, options.top_module), (options.tile, options.tile_module)):
        step = time.time()
        netlist = Netlist(read_module(path, name), cells)
        print(f"{path}: module {name}, {len(netlist.module.instances)} instances ({time.time() - step:.1f} s)")
        for cell_name, count in sorted(netlist.unconnected.items()):
            print(f"  {cell_name}: {count} without Liberty or connections")
        failures += [f"{name}: {problem}" for problem in netlist.problems]
        netlists.append(netlist)
    top, tile = netlists

    rows, top_failures, notes = check_top(top, options.banks, options.paths)
    failures += top_failures
    print()
    print(f"{'bank':>4}  {'logic cells':>11}  {'bist_fail D':>11}  {'tile pins':>9}  {'diodes':>6}  {'other':>5}")
    for row in rows:
        print(f"{row[0]:>4}  {row[1]:>11}  {row[2]:>11}  {row[3]:>9}  {row[4]:>6}  {row[5]:>5}")
    for line in notes:
        print(line)

    tile_lines, tile_failures = check_tile(tile)
    print()
    print(f"{options.tile_module} ports")
    for line in tile_lines:
        print(f"  {line}")
    print()
    failures += tile_failures
    print(f"time {time.time() - started:.1f} s")


def main():
    options = arguments()
    failures = []
    try:
        run(options, failures)
    except (Failure, OSError, UnicodeDecodeError, EOFError) as error:
        failures.append(str(error))
    for line in failures[:40]:
        print(f"FAIL {line}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"anchor_flag_fanout: FAIL ({len(failures)} {'problem' if len(failures) == 1 else 'problems'})")
        return 1
    print(f"anchor_flag_fanout: PASS ({options.banks} banks, flags {' and '.join(map(str, FLAG_BITS))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
