#!/usr/bin/env python3
"""Hold the top's final netlist and DEF to the power intent in its UPF.

A scan chain crosses between the domains when

* the scan input of an always-on scan cell (a scan flop of the top, or the
  scan_in pin of a tile outside the switched domain) is driven from an element
  of the switched domain, through a clamp or not,
* a chain that holds an element of the switched domain also holds an
  always-on scan cell, or
* a step of a chain out of a switched element does not pass exactly one gate
  of that element's own clamp.

The chains through the switched tiles must also run as Pichincha-FEC floorplan
gives them in section Scan: chain 8 + c from scan_in[8 + c] through bit c of
tiles 7, 6, 5 and 4, in that order, to scan_out[8 + c]. Buffers and inverters
pass a chain on, and a tile's own chain is taken to join its scan_in[b] to its
scan_out[b], which the tile's floorplan check holds.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path


class CheckError(Exception):
    pass


class UpfError(CheckError):
    pass


# UPF

@dataclass
class Domain:
    name: str
    elements: list
    primary: str


@dataclass
class Isolation:
    name: str
    domain: str
    applies_to: str = "both"
    supply: str = None
    clamp_value: str = None
    signal: str = None
    sense: str = "high"
    location: str = "self"
    no_isolation: bool = False
    diff_supply_only: bool = False


@dataclass
class PowerIntent:
    version: str = None
    supply_ports: dict = field(default_factory=dict)
    supply_nets: dict = field(default_factory=dict)
    supply_sets: dict = field(default_factory=dict)
    domains: dict = field(default_factory=dict)
    states: dict = field(default_factory=dict)
    level_shifters: dict = field(default_factory=dict)
    isolations: dict = field(default_factory=dict)

    def top_domain(self):
        return next(domain for domain in self.domains.values() if "." in domain.elements)

    def power_net(self, supply_set):
        return self.supply_sets[supply_set]["power"]

    def ground_net(self, supply_set):
        return self.supply_sets[supply_set]["ground"]

    def can_be_off(self, supply_set):
        return any(terms.get("power", ("",))[0] == "OFF" for terms in self.states.get(supply_set, {}).values())

    def domain_of(self, instance):
        for domain in self.domains.values():
            if instance in domain.elements:
                return domain
        return self.top_domain()


# option kinds: a value, a flag, a value that may repeat, and a name with a body
COMMANDS = {
    "upf_version": {},
    "create_supply_port": {"-direction": "value"},
    "create_supply_net": {},
    "connect_supply_net": {"-ports": "value"},
    "create_supply_set": {"-function": "repeat"},
    "create_power_domain": {"-elements": "value", "-supply": "repeat"},
    "add_power_state": {"-state": "pair"},
    "set_level_shifter": {"-domain": "value", "-applies_to": "value", "-no_shift": "flag"},
    "set_isolation": {"-domain": "value", "-applies_to": "value", "-isolation_supply": "value",
                      "-clamp_value": "value", "-isolation_signal": "value", "-isolation_sense": "value",
                      "-location": "value", "-no_isolation": "flag", "-diff_supply_only": "value"},
}

CHOICES = {
    "-direction": ("in", "out", "inout"),
    "-applies_to": ("inputs", "outputs", "both"),
    "-clamp_value": ("0", "1"),
    "-isolation_sense": ("high", "low"),
    "-location": ("self", "parent"),
    "-diff_supply_only": ("true", "false"),
}


def tcl_words(text, where):
    words, position = [], 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "{":
            depth, end = 1, position + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise UpfError(f"{where}: unbalanced braces")
            words.append(text[position + 1:end - 1])
            position = end
            if position < len(text) and not text[position].isspace():
                raise UpfError(f"{where}: text right after a closing brace")
        elif char in "\"[];$":
            raise UpfError(f"{where}: {char!r} is outside the subset of UPF that this check reads")
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in "{}\"[];$":
                    raise UpfError(f"{where}: {text[end]!r} inside a word")
                end += 1
            words.append(text[position:end])
            position = end
    return words


def upf_commands(text, path):
    command, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = number
        continued = line.endswith("\\")
        command += (line[:-1] if continued else line) + " "
        if continued or command.count("{") > command.count("}"):
            continue
        yield f"{path}:{start}", tcl_words(command, f"{path}:{start}")
        command = ""
    if command:
        raise UpfError(f"{path}:{start}: command not closed at the end of the file")


def parse_options(words, where):
    name, options, positional = words[0], defaultdict(list), []
    kinds = COMMANDS.get(name)
    if kinds is None:
        raise UpfError(f"{where}: command {name} is outside the subset of UPF that this check reads")
    rest = words[1:]
    while rest:
        word = rest.pop(0)
        if not word.startswith("-"):
            positional.append(word)
            continue
        kind = kinds.get(word)
        if kind is None:
            raise UpfError(f"{where}: {name} has no option {word} in this check")
        if kind == "flag":
            options[word].append(True)
            continue
        needed = 2 if kind == "pair" else 1
        if len(rest) < needed:
            raise UpfError(f"{where}: {word} lacks its value")
        value = tuple(rest[:needed]) if needed == 2 else rest[0]
        del rest[:needed]
        if word in CHOICES and value.lower() not in CHOICES[word]:
            raise UpfError(f"{where}: {word} {value} is not one of {', '.join(CHOICES[word])}")
        if kind in ("value", "flag") and options[word]:
            raise UpfError(f"{where}: {word} given twice")
        options[word].append(value)
    if len(positional) != 1:
        raise UpfError(f"{where}: {name} takes one name, got {positional}")
    return positional[0], {key: (values if kinds[key] in ("repeat", "pair") else values[0])
                           for key, values in options.items()}


SUPPLY_TERM = re.compile(r"^(power|ground)\s*==\s*`\{\s*(\w+)\s*(?:,\s*(-?[\d.]+)\s*)?\}$")
LOGIC_TERM = re.compile(r"^(\w+)\s*==\s*(\w+)$")


def parse_state(body, where):
    words = tcl_words(body, where)
    if len(words) != 2 or words[0] not in ("-supply_expr", "-logic_expr"):
        raise UpfError(f"{where}: a state is -supply_expr or -logic_expr with one expression")
    terms = [term.strip() for term in words[1].split("&&")]
    parsed = {}
    for term in terms:
        found = (SUPPLY_TERM if words[0] == "-supply_expr" else LOGIC_TERM).match(term)
        if not found:
            raise UpfError(f"{where}: cannot read the term {term!r}")
        if words[0] == "-supply_expr":
            parsed[found.group(1)] = (found.group(2), float(found.group(3)) if found.group(3) else None)
        else:
            parsed[found.group(1)] = found.group(2)
    return words[0], parsed


def read_upf(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise UpfError(f"cannot read the UPF: {error}")
    intent = PowerIntent()
    for where, words in upf_commands(text, path):
        command = words[0]
        name, options = parse_options(words, where)
        if command == "upf_version":
            intent.version = name
        elif command == "create_supply_port":
            intent.supply_ports[name] = options.get("-direction", "in")
        elif command == "create_supply_net":
            intent.supply_nets[name] = []
        elif command == "connect_supply_net":
            if name not in intent.supply_nets:
                raise UpfError(f"{where}: supply net {name} is not created")
            for port in tcl_words(options.get("-ports", ""), where):
                if port not in intent.supply_ports:
                    raise UpfError(f"{where}: supply port {port} is not created")
                intent.supply_nets[name].append(port)
        elif command == "create_supply_set":
            functions = {}
            for function in options.get("-function", []):
                pair = tcl_words(function, where)
                if len(pair) != 2 or pair[0] not in ("power", "ground") or pair[1] not in intent.supply_nets:
                    raise UpfError(f"{where}: -function {{{function}}} is not a power or ground function on a created net")
                functions[pair[0]] = pair[1]
            if set(functions) != {"power", "ground"}:
                raise UpfError(f"{where}: supply set {name} needs a power and a ground function")
            intent.supply_sets[name] = functions
        elif command == "create_power_domain":
            supplies = dict(tcl_words(supply, where)[:2] for supply in options.get("-supply", []))
            if set(supplies) != {"primary"} or supplies["primary"] not in intent.supply_sets:
                raise UpfError(f"{where}: domain {name} needs -supply {{primary SET}} on a created supply set")
            elements = tcl_words(options.get("-elements", ""), where)
            if not elements:
                raise UpfError(f"{where}: domain {name} has no elements")
            for domain in intent.domains.values():
                shared = set(domain.elements) & set(elements)
                if shared:
                    raise UpfError(f"{where}: {sorted(shared)} already belong to {domain.name}")
            intent.domains[name] = Domain(name, elements, supplies["primary"])
        elif command == "add_power_state":
            if name not in intent.supply_sets and name not in intent.domains:
                raise UpfError(f"{where}: {name} is neither a supply set nor a domain")
            for state, body in options.get("-state", []):
                kind, terms = parse_state(body, where)
                if (kind == "-supply_expr") != (name in intent.supply_sets):
                    raise UpfError(f"{where}: {kind} does not suit {name}")
                if kind == "-logic_expr":
                    for supply_set, value in terms.items():
                        if value not in intent.states.get(supply_set, {}):
                            raise UpfError(f"{where}: {supply_set} has no state {value}")
                intent.states.setdefault(name, {})[state] = terms
        elif command == "set_level_shifter":
            if options.get("-domain") not in intent.domains:
                raise UpfError(f"{where}: level shifter {name} names no created domain")
            intent.level_shifters[name] = options
        elif command == "set_isolation":
            if options.get("-domain") not in intent.domains:
                raise UpfError(f"{where}: isolation {name} names no created domain")
            strategy = Isolation(
                name, options["-domain"], options.get("-applies_to", "both"), options.get("-isolation_supply"),
                options.get("-clamp_value"), options.get("-isolation_signal"), options.get("-isolation_sense", "high"),
                options.get("-location", "self"), bool(options.get("-no_isolation")),
                options.get("-diff_supply_only", "false").lower() == "true")
            if not strategy.no_isolation:
                missing = [option for option, value in (("-isolation_supply", strategy.supply),
                                                        ("-clamp_value", strategy.clamp_value),
                                                        ("-isolation_signal", strategy.signal)) if value is None]
                if missing:
                    raise UpfError(f"{where}: isolation {name} lacks {', '.join(missing)}")
                if strategy.supply not in intent.supply_sets:
                    raise UpfError(f"{where}: isolation supply {strategy.supply} is not created")
            intent.isolations[name] = strategy
    if intent.version is None:
        raise UpfError(f"{path}: no upf_version")
    tops = [domain.name for domain in intent.domains.values() if "." in domain.elements]
    if len(tops) != 1:
        raise UpfError(f"{path}: {len(tops)} domains hold the top (.), one must")
    return intent


# LEF: sizes, classes and pins of the masters

@dataclass
class Master:
    name: str
    kind: str = ""
    size: tuple = (0.0, 0.0)
    pins: dict = field(default_factory=dict)

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def supply_pins(self, use):
        return [pin for pin, (way, kind) in self.pins.items() if kind == use]


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path)
        except OSError as error:
            raise CheckError(f"cannot read a LEF: {error}")
        master = pin = None
        with lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INOUT", "SIGNAL"]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin and words[0] == "USE":
                    master.pins[pin][1] = words[1]
                elif words[0] == "CLASS" and not master.kind:
                    master.kind = words[1]
                elif words[0] == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


# Verilog: the flat top, one module of cell instances and assigns

TOKEN = re.compile(r"\\\S+|\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[.(){},\[\]:=]|(\S)")


def tokens_of(text, where):
    found = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            raise CheckError(f"{where}: cannot read {text.strip()[:80]!r}")
        token = match.group(0)
        found.append(token[1:] if token.startswith("\\") else token)
    return found


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def net(self, inst, pin):
        return self.instances[inst][1].get(pin)


def expand(tokens, widths, where):
    """Bits of one connection, most significant first; a constant bit is None."""
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            raise CheckError(f"{where}: unclosed concatenation")
        bits, item = [], []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                bits += expand(item, widths, where)
                item = []
            else:
                item.append(token)
        return bits
    if not tokens:
        return []
    if "'" in tokens[0]:
        width = int(tokens[0].split("'")[0] or 1)
        return [None] * width
    name = tokens[0]
    if len(tokens) == 1:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise CheckError(f"{where}: cannot read the connection {' '.join(tokens)}")


def read_netlist(path, masters, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the netlist: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    netlist = Netlist()
    statements = module.group(1).split(";")[1:]
    pending = []

    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        where = f"{path}: {words[0]} {words[1][:40] if len(words) > 1 else ''}"
        if words[0] in ("input", "output", "inout", "wire"):
            tokens = tokens_of(words[1] if len(words) > 1 else "", where)
            span = None
            if tokens and tokens[0] == "[":
                span = (int(tokens[1]), int(tokens[3]))
                tokens = tokens[5:]
            for name in (token for token in tokens if token != ","):
                if span:
                    netlist.widths[name] = span
                if words[0] != "wire":
                    for bit in expand([name], netlist.widths, where):
                        netlist.ports[bit] = words[0]
        elif words[0] == "assign":
            tokens = tokens_of(words[1], where)
            if "=" not in tokens:
                raise CheckError(f"{where}: cannot read the assign")
            split = tokens.index("=")
            pending.append((expand(tokens[:split], netlist.widths, where),
                            expand(tokens[split + 1:], netlist.widths, where), where))
        else:
            tokens = tokens_of(statement, where)
            if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
                raise CheckError(f"{where}: cannot read the statement")
            master_name, name = tokens[0], tokens[1]
            master = masters.get(master_name)
            if master is None:
                raise CheckError(f"{where}: no LEF for {master_name}")
            pins = {}
            body = tokens[3:-1]
            while body:
                if body[0] == ",":
                    body.pop(0)
                    continue
                if len(body) < 4 or body[0] != "." or body[2] != "(":
                    raise CheckError(f"{where}: cannot read the pins of {name}")
                pin, depth, end = body[1], 0, 2
                for end in range(2, len(body)):
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                bits = expand(body[3:end], netlist.widths, where)
                body = body[end + 1:]
                if len(bits) == 1 and pin in master.pins:
                    pins[pin] = bits[0]
                    continue
                if (bits and all(f"{pin}[{bit}]" in master.pins for bit in range(len(bits)))
                        and f"{pin}[{len(bits)}]" not in master.pins):
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
                    continue
                if bits:
                    raise CheckError(f"{where}: {master_name} has no pin {pin} of {len(bits)} bits")
            netlist.instances[name] = (master_name, {pin: net for pin, net in pins.items() if net is not None})

    for left, right, where in pending:
        if len(left) != len(right):
            raise CheckError(f"{where}: the assign joins {len(left)} bits to {len(right)}")
        for target, source in zip(left, right):
            if target is None:
                raise CheckError(f"{where}: assign to a constant")
            if source is not None and netlist.canonical(target) != netlist.canonical(source):
                netlist.aliases[netlist.canonical(target)] = netlist.canonical(source)
    for name, (master_name, pins) in netlist.instances.items():
        master = masters[master_name]
        for pin, net in list(pins.items()):
            net = pins[pin] = netlist.canonical(net)
            direction, use = master.pins[pin]
            if use in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT":
                netlist.drivers[net].append((name, pin))
            else:
                netlist.loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        net = netlist.canonical(port)
        (netlist.drivers if direction == "input" else netlist.loads)[net].append(("PIN", port))
    return netlist


# DEF: components, regions, groups and the supplies' instance pins

@dataclass
class Layout:
    unit: int = 0
    components: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    supplies: dict = field(default_factory=lambda: defaultdict(set))


def read_def(path):
    layout = Layout()
    section, entry, net, collecting = None, [], None, False
    closed = set()
    try:
        lines = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the DEF: {error}")
    with lines:
        for line in lines:
            if section is None:
                if line.startswith((" ", "\t")):
                    continue
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.unit = int(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    closed.add("DESIGN")
                elif words and words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "SPECIALNETS"):
                    section, entry = words[0], []
                continue
            words = line.replace("\\", "").split()
            if words[:2] == ["END", section]:
                closed.add(section)
                section = None
                continue
            if section == "SPECIALNETS":
                if words and words[0] == "-":
                    net, collecting, words = words[1], True, words[2:]
                if not collecting:
                    continue
                if "+" in words or ";" in words:
                    words = words[:min(words.index(mark) for mark in ("+", ";") if mark in words)]
                    collecting = False
                for position in range(0, len(words) - 3, 4):
                    if words[position] != "(" or words[position + 3] != ")":
                        raise CheckError(f"{path}: cannot read the connections of {net}: {' '.join(words)[:80]}")
                    layout.supplies[net].add((words[position + 1], words[position + 2]))
                continue
            entry += words
            if not entry or entry[-1] != ";":
                continue
            parts, entry = entry, []
            if parts[0] != "-":
                raise CheckError(f"{path}: cannot read {' '.join(parts)[:80]} in {section}")
            if section == "COMPONENTS":
                placed = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in parts:
                        at = parts.index(status)
                        placed = (int(parts[at + 2]), int(parts[at + 3]), parts[at + 5])
                layout.components[parts[1]] = (parts[2], placed)
            elif section == "REGIONS":
                numbers = [int(word) for word in parts[2:] if re.fullmatch(r"-?\d+", word)]
                layout.regions[parts[1]] = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers) - 3, 4)]
            elif section == "GROUPS":
                members = parts[2:parts.index("+")] if "+" in parts else parts[2:-1]
                layout.groups[parts[1]] = members
    missing = {"COMPONENTS", "SPECIALNETS", "DESIGN"} - closed
    if not layout.unit or missing:
        raise CheckError(f"{path}: no units, or no end of {', '.join(sorted(missing))} (a DEF still being written?)")
    return layout


def footprint(layout, masters, name):
    master_name, placed = layout.components[name]
    if placed is None:
        return None
    x, y, orient = placed
    width, height = (round(size * layout.unit) for size in masters[master_name].size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def inside(box, areas):
    return any(area[0] <= box[0] and box[2] <= area[2] and area[1] <= box[1] and box[3] <= area[3] for area in areas)


def overlaps(box, areas):
    return any(box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3] for area in areas)


# Report

class Report:
    def __init__(self, quiet=False):
        self.failed = {}
        self.quiet = quiet

    def rule(self, name, faults, detail=""):
        if faults:
            shown = "; ".join(str(fault) for fault in faults[:6])
            more = f" and {len(faults) - 6} more" if len(faults) > 6 else ""
            line = self.failed[name] = f"FAIL  {name}: {shown}{more}"
        else:
            line = f"PASS  {name}" + (f": {detail}" if detail else "")
        if not self.quiet:
            print(line)


# Netlist helpers

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Design:
    def __init__(self, netlist, masters, intent, arguments):
        self.netlist = netlist
        self.masters = masters
        self.intent = intent
        self.scan_in = arguments.scan_in
        self.scan_out = arguments.scan_out
        self.clamps = {}
        self.regions = {}
        for spec in arguments.clamp:
            element, _, rest = spec.partition("=")
            instance, _, region = rest.partition(":")
            if not (element and instance and region):
                raise CheckError(f"--clamp {spec} is not ELEMENT=INSTANCE:REGION")
            self.clamps[element] = instance
            self.regions[instance] = region
        self.signals = {}
        for spec in arguments.signal:
            name, _, pattern = spec.partition("=")
            if not (name and pattern):
                raise CheckError(f"--signal {spec} is not UPF_SIGNAL=REGISTER_PATTERN")
            self.signals[name] = pattern

    def master(self, inst):
        return self.masters[self.netlist.instances[inst][0]]

    def is_repeater(self, inst):
        return inst != "PIN" and REPEATER.match(self.netlist.instances[inst][0]) is not None

    def inverts(self, inst):
        return self.netlist.instances[inst][0].startswith(("INV", "CKINV"))

    def is_sequential(self, inst):
        return "CLK" in self.master(inst).pins

    def is_block(self, inst):
        return self.master(inst).kind == "BLOCK"

    def is_scan_flop(self, inst):
        return "SI" in self.master(inst).pins and self.is_sequential(inst)

    def clamp_of(self, inst):
        for instance in self.clamps.values():
            if inst.startswith(instance + "."):
                return instance
        return None

    def output_pin(self, inst):
        outputs = self.master(inst).signal_pins("OUTPUT")
        if len(outputs) != 1:
            raise CheckError(f"{inst} has {len(outputs)} outputs where one was expected")
        return outputs[0]

    def output_net(self, inst):
        return self.netlist.net(inst, self.output_pin(inst))

    def input_pins(self, inst):
        return [pin for pin in self.master(inst).signal_pins("INPUT") if pin in self.netlist.instances[inst][1]]

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def domain_elements(self):
        return {element for domain in self.intent.domains.values() for element in domain.elements if element != "."}


# Rules

def check_domains(report, design, intent):
    faults = []
    summary = []
    for domain in intent.domains.values():
        for element in domain.elements:
            if element == ".":
                continue
            if element not in design.netlist.instances:
                hierarchy = [inst for inst in design.netlist.instances if inst.startswith(element.replace("/", ".") + ".")]
                kind = "a flattened hierarchy, which this check does not bound" if hierarchy else "not in the netlist"
                faults.append(f"{domain.name} element {element} is {kind}")
        state = "switchable" if intent.can_be_off(domain.primary) else "always on"
        summary.append(f"{domain.name} on {intent.power_net(domain.primary)} ({state})")
    for domain in intent.domains.values():
        if domain is intent.top_domain() or not intent.can_be_off(domain.primary):
            continue
        strategies = [strategy for strategy in intent.isolations.values() if strategy.domain == domain.name
                      and strategy.applies_to in ("outputs", "both") and not strategy.no_isolation]
        if len(strategies) != 1:
            faults.append(f"{domain.name} can be off and has {len(strategies)} isolation strategies on its outputs")
        for strategy in strategies:
            if intent.can_be_off(strategy.supply):
                faults.append(f"{strategy.name} takes its supply from {strategy.supply}, which can be off")
            if strategy.location != "parent":
                faults.append(f"{strategy.name} is at {strategy.location}, and the clamps are top cells outside the domain")
    faults += [f"{strategy.name} isolates inputs, which this check does not follow"
               for strategy in intent.isolations.values()
               if strategy.applies_to in ("inputs", "both") and not strategy.no_isolation]

    # Without level shifters every supply that is on must have one voltage.
    voltages = {terms["power"][1] for supply_set in intent.supply_sets
                for terms in intent.states.get(supply_set, {}).values() if terms["power"][0] != "OFF"}
    for name, options in intent.level_shifters.items():
        if options.get("-no_shift") and len(voltages) > 1:
            faults.append(f"{name} shifts no level, but the supplies are on at {sorted(voltages)} V")
    report.rule("power intent: domains and strategies of the UPF", faults, ", ".join(summary))


def isolated_domains(intent):
    return [(domain, strategy) for domain in intent.domains.values() for strategy in intent.isolations.values()
            if strategy.domain == domain.name and strategy.applies_to in ("outputs", "both") and not strategy.no_isolation]


def check_isolation(report, design, intent):
    """Every output of an isolated domain's element reaches only its own clamp's gates, and returns them."""
    netlist = design.netlist
    faults, clamp_cells, notes = [], {}, []
    outputs = unloaded = between = 0
    for domain, strategy in isolated_domains(intent):
        kind = "AND" if strategy.clamp_value == "0" else "OR"
        for element in domain.elements:
            if element not in netlist.instances:
                continue
            instance = design.clamps.get(element)
            if instance is None:
                faults.append(f"no clamp instance given for {element}")
            for pin in design.master(element).signal_pins("OUTPUT"):
                net = netlist.net(element, pin)
                if net is None:
                    continue
                outputs += 1
                if len(netlist.drivers[net]) > 1:
                    faults.append(f"{element} {pin} shares its net {net} with another driver")
                loads = netlist.loads.get(net, [])
                unloaded += not loads
                for inst, load_pin in loads:
                    if inst == "PIN":
                        faults.append(f"{element} {pin} drives port {load_pin} without isolation")
                    elif inst in domain.elements:
                        between += 1
                        if strategy.diff_supply_only:
                            notes.append(f"{element} {pin} to {inst} {load_pin}")
                        else:
                            faults.append(f"{element} {pin} drives {inst} {load_pin} directly, and {strategy.name} "
                                          "isolates every output of the domain")
                    elif instance and inst.startswith(instance + "."):
                        master_name = netlist.instances[inst][0]
                        if not master_name.startswith(kind + "2"):
                            faults.append(f"clamp cell {inst} is {master_name}, not a two-input {kind} for clamp value "
                                          f"{strategy.clamp_value}")
                        elif inst in clamp_cells:
                            faults.append(f"clamp cell {inst} takes two outputs of {element}")
                        else:
                            clamp_cells[inst] = (element, load_pin, strategy)
                    elif design.clamp_of(inst):
                        faults.append(f"{element} {pin} enters {inst}, a clamp of another element")
                    else:
                        faults.append(f"{element} {pin} reaches {inst} {load_pin} ({netlist.instances[inst][0]}) "
                                      "without isolation")
    for element, instance in design.clamps.items():
        if not any(cell.startswith(instance + ".") for cell in clamp_cells):
            faults.append(f"no clamp cell of {instance} takes an output of {element}")
    if not clamp_cells:
        faults.insert(0, "no clamp cell at all")
    detail = (f"{outputs} outputs, {len(clamp_cells)} clamp gates, {unloaded} outputs without loads, "
              f"{between} straight into another switched element")
    if notes:
        detail += " (left open by -diff_supply_only)"
    report.rule("isolation: outputs of the switched domain reach only their own clamp gates", faults, detail)
    return clamp_cells


def check_enable(report, design, intent, clamp_cells):
    """The clamp gates' other inputs trace through buffers and inverters to one net, the UPF's isolation signal."""
    netlist = design.netlist
    faults, roots, open_while_isolated = [], defaultdict(list), defaultdict(list)
    signals = {strategy.signal for _, _, strategy in clamp_cells.values()}
    if not clamp_cells:
        report.rule("isolation: clamp enable from the isolation signal", ["no clamp gate to trace"])
        return
    for cell, (element, data_pin, strategy) in sorted(clamp_cells.items()):
        others = [pin for pin in design.input_pins(cell) if pin != data_pin]
        if len(others) != 1:
            faults.append(f"{cell} has {len(others)} inputs besides the data")
            continue
        net, inversions = netlist.net(cell, others[0]), 0
        seen = set()
        while True:
            driver = design.driver(net)
            if driver is None or driver[0] == "PIN" or not design.is_repeater(driver[0]) or net in seen:
                break
            seen.add(net)
            inversions += design.inverts(driver[0])
            net = netlist.net(driver[0], design.input_pins(driver[0])[0])
        roots[net].append(cell)
        # An AND passes data while its enable input is 1, an OR while it is 0.
        active = 1 if strategy.sense == "high" else 0
        seen_value = active ^ (inversions % 2)
        blocked = seen_value == (0 if strategy.clamp_value == "0" else 1)
        if not blocked:
            open_while_isolated[inversions].append(cell)
    faults += [f"{len(cells)} gates ({cells[0]} first) see the isolation signal through {inversions} "
               f"inversion{'' if inversions == 1 else 's'}, "
               f"so they would pass data while it is asserted ({strategy.sense} active, clamp to {strategy.clamp_value})"
               for inversions, cells in sorted(open_while_isolated.items())]
    if len(roots) != 1:
        faults.append(f"the clamp gates' enables come from {len(roots)} nets: "
                      + ", ".join(f"{net} ({len(cells)} gates)" for net, cells in sorted(roots.items())[:4]))
    if len(signals) != 1:
        faults.append(f"clamp gates of several strategies with signals {sorted(signals)}")
    signal = min(signals)
    if faults:
        report.rule(f"isolation: clamp enable from {signal}", faults)
        return
    root = next(iter(roots))
    hierarchy, _, port = signal.rpartition("/")
    prefix = hierarchy.replace("/", ".") + "."

    # fan-in cone of the root, as far as registers, blocks and ports
    sources, cells, stack = set(), set(), [root]
    while stack:
        net = stack.pop()
        driver = design.driver(net)
        if driver is None:
            faults.append(f"net {net} in the enable's cone has no driver")
            continue
        inst = driver[0]
        if inst == "PIN" or design.is_sequential(inst) or design.is_block(inst):
            sources.add(driver)
            continue
        if inst in cells:
            continue
        cells.add(inst)
        stack += [netlist.net(inst, pin) for pin in design.input_pins(inst)]
    registers = sorted(inst for inst, _ in sources if inst != "PIN" and not design.is_block(inst))
    ports = sorted(pin for inst, pin in sources if inst == "PIN")
    faults += [f"{inst} {pin} feeds the clamp enable" for inst, pin in sorted(sources)
               if inst != "PIN" and design.is_block(inst)]
    faults += [f"register {inst} in the enable's cone lies outside {hierarchy}" for inst in registers
               if not inst.startswith(prefix)]
    faults += [f"port {pin} in the enable's cone is not an input" for pin in ports
               if netlist.ports.get(pin) != "input"]
    pattern = design.signals.get(signal)
    if pattern is None:
        faults.append(f"no netlist name given for {signal} (--signal)")
        mapped = []
    else:
        mapped = [inst for inst in netlist.instances if fnmatch.fnmatchcase(inst, pattern) and design.is_sequential(inst)]
        if len(mapped) != 1:
            faults.append(f"{pattern} names {len(mapped)} registers, so {signal} has no unique netlist name")
        elif mapped[0] not in registers:
            faults.append(f"{mapped[0]}, the register of {signal}, is not in the clamp enable's cone "
                          f"({', '.join(registers)})")
    driver = design.driver(root)
    gate = f"{driver[0]} ({netlist.instances[driver[0]][0]})" if driver and driver[0] != "PIN" else "a port"
    others = [register for register in registers if register not in mapped]
    detail = f"{len(clamp_cells)} gates on net {root}, driven by {gate} from register {', '.join(mapped)}"
    detail += f", with {', '.join(others)}" if others else ""
    detail += f" and port {', '.join(ports)}" if ports else ""
    report.rule(f"isolation: clamp enable from {signal}", faults, detail)


def check_supplies(report, design, intent, layout, clamp_cells, area_names):
    netlist, masters = design.netlist, design.masters
    faults = []
    missing = [name for name in netlist.instances if name not in layout.components]
    faults += [f"{name} is in the netlist but not in the DEF" for name in missing]
    faults += [f"{name} is {layout.components[name][0]} in the DEF and {master} in the netlist"
               for name, (master, _) in netlist.instances.items()
               if name in layout.components and layout.components[name][0] != master]
    report.rule("layout: the DEF holds the netlist's instances", faults, f"{len(netlist.instances)} instances, "
                f"{len(layout.components)} components")

    upf_nets = set(intent.supply_nets)
    def_nets = set(layout.supplies)
    faults = [f"supply net {net} of the UPF is not in the DEF" for net in sorted(upf_nets - def_nets)]
    faults += [f"special net {net} of the DEF is not in the UPF" for net in sorted(def_nets - upf_nets)]
    # ( * VDD ) joins the VDD pin of every component to the net
    connected = defaultdict(set)
    for net, pins in layout.supplies.items():
        wildcards = {pin for inst, pin in pins if inst == "*"}
        for inst, pin in pins:
            if inst not in ("PIN", "*"):
                connected[(inst, pin)].add(net)
        for name, (master_name, _) in layout.components.items() if wildcards else ():
            for pin in wildcards & set(masters[master_name].pins if master_name in masters else ()):
                connected[(name, pin)].add(net)
    top = intent.top_domain()
    counts = defaultdict(int)
    for name, (master_name, _) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            faults.append(f"{name}: no LEF for {master_name}")
            continue
        domain = intent.domain_of(name)
        for use, wanted in (("POWER", intent.power_net(domain.primary)), ("GROUND", intent.ground_net(domain.primary))):
            for pin in master.supply_pins(use):
                nets = connected.get((name, pin), set())
                if nets != {wanted}:
                    faults.append(f"{name} {pin} on {', '.join(sorted(nets)) or 'nothing'}, not {wanted} of {domain.name}")
                elif use == "POWER":
                    counts[wanted] += 1
    report.rule("supplies: every power and ground pin on its domain's supply", faults,
                "power pins: " + ", ".join(f"{count} on {net}" for net, count in sorted(counts.items())))

    faults = []
    areas = {}
    for spec in area_names:
        domain_name, _, region = spec.partition("=")
        if domain_name not in intent.domains:
            faults.append(f"--area names {domain_name}, which the UPF does not create")
        elif region not in layout.regions:
            faults.append(f"the DEF has no region {region} for {domain_name}")
        else:
            areas[domain_name] = layout.regions[region]
    for domain in intent.domains.values():
        if domain is not top and domain.name not in areas:
            faults.append(f"no area for {domain.name} (--area)")
    placed = {name: footprint(layout, masters, name) for name in layout.components if layout.components[name][0] in masters}
    faults += [f"{name} is not placed" for name, box in placed.items() if box is None]
    for domain_name, area in areas.items():
        elements = set(intent.domains[domain_name].elements)
        for name, box in placed.items():
            if box is None:
                continue
            if name in elements and not inside(box, area):
                faults.append(f"{name} lies outside the area of {domain_name}")
            elif name not in elements and overlaps(box, area):
                faults.append(f"{name} ({layout.components[name][0]}) of {intent.domain_of(name).name} "
                              f"lies in the area of {domain_name}")
        faults += [f"{element} of {domain_name} is not in the DEF"
                   for element in elements if element not in layout.components]
    report.rule("domains: the switched domain's elements alone in its area", faults,
                ", ".join(f"{name} in {len(area)} box(es)" for name, area in areas.items()))

    faults = []
    switched_area = [box for area in areas.values() for box in area]
    for cell, (element, _, strategy) in sorted(clamp_cells.items()):
        wanted = intent.power_net(strategy.supply)
        for pin in masters[layout.components[cell][0]].supply_pins("POWER") if cell in layout.components else []:
            nets = connected.get((cell, pin), set())
            if nets != {wanted}:
                faults.append(f"{cell} {pin} on {', '.join(sorted(nets)) or 'nothing'}, not {wanted} of {strategy.supply}")
        box = placed.get(cell)
        if box is None:
            faults.append(f"{cell} is not placed")
            continue
        if overlaps(box, switched_area):
            faults.append(f"{cell} lies in the switched area")
        region = design.regions.get(design.clamps.get(element))
        if region not in layout.regions:
            faults.append(f"the DEF has no region {region}")
        elif not inside(box, layout.regions[region]):
            faults.append(f"{cell} lies outside region {region}")
    report.rule("isolation: clamp gates on the isolation supply, in their regions, outside the switched area", faults,
                f"{len(clamp_cells)} gates")


def check_scan(report, design, intent, clamp_cells, order):
    netlist = design.netlist
    switched = design.domain_elements()

    def is_scan_end(inst, pin):
        if inst == "PIN":
            return pin.startswith(design.scan_out + "[")
        if design.is_block(inst):
            return pin.startswith(design.scan_in + "[")
        return pin == "SI" and design.is_scan_flop(inst)

    def forward(net):
        """Scan inputs reached from a net, each with the clamp gates on its way."""
        ends, stack, seen = [], [(net, ())], set()
        while stack:
            net, passed = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.loads.get(net, []):
                if is_scan_end(inst, pin):
                    ends.append(((inst, pin), list(passed)))
                elif inst == "PIN":
                    continue
                elif design.is_repeater(inst):
                    stack.append((design.output_net(inst), passed))
                elif inst in clamp_cells and clamp_cells[inst][1] == pin:
                    stack.append((design.output_net(inst), passed + (inst,)))
        return ends

    def backward(net):
        passed, seen = [], set()
        while net not in seen:
            seen.add(net)
            driver = design.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, passed
            inst = driver[0]
            if design.is_repeater(inst):
                net = netlist.net(inst, design.input_pins(inst)[0])
            elif inst in clamp_cells:
                passed.append(inst)
                net = netlist.net(inst, clamp_cells[inst][1])
            else:
                return driver, passed
        return None, passed

    # always-on scan inputs
    faults = []
    checked = 0
    for inst, (master_name, pins) in netlist.instances.items():
        if inst in switched:
            continue
        if design.is_block(inst):
            scan_pins = [pin for pin in pins if pin.startswith(design.scan_in + "[")]
        elif design.is_scan_flop(inst):
            scan_pins = ["SI"] if "SI" in pins else []
        else:
            continue
        for pin in scan_pins:
            checked += 1
            source, passed = backward(pins[pin])
            if source and source[0] in switched:
                through = f" through {passed[0]}" if passed else " without a clamp"
                faults.append(f"{inst} {pin} is driven from {source[0]} {source[1]}{through}")
    report.rule("scan: no always-on scan input driven from the switched domain", faults,
                f"{checked} scan inputs of always-on flops and tiles")

    # chains from their ports
    faults, summary = [], defaultdict(list)
    reached, switched_bits, switched_chains = set(), {}, []
    starts = sorted((port for port, direction in netlist.ports.items()
                     if direction == "input" and port.startswith(design.scan_in + "[")),
                    key=lambda port: int(port[len(design.scan_in) + 1:-1]))
    if not starts:
        faults.append(f"no {design.scan_in} ports")
    for port in starts:
        chain = port[len(design.scan_in) + 1:-1]
        net, steps, end, seen = netlist.canonical(port), [], None, set()
        source = ("PIN", port)
        while True:
            ends = forward(net)
            if len(ends) != 1:
                faults.append(f"chain {chain} after {source[0]} {source[1]} reaches {len(ends)} scan inputs")
                break
            (inst, pin), passed = ends[0]
            steps.append((source, passed))
            if inst == "PIN":
                end = pin
                break
            if inst in seen:
                faults.append(f"chain {chain} comes back to {inst}")
                break
            seen.add(inst)
            if design.is_block(inst):
                bit = pin[len(design.scan_in):]
                source = (inst, design.scan_out + bit)
                net = netlist.net(inst, source[1])
            else:
                source = (inst, design.output_pin(inst))
                net = design.output_net(inst)
            if net is None:
                faults.append(f"chain {chain} stops at {source[0]} {source[1]}")
                break
        for (inst, pin), passed in steps:
            if inst in switched:
                reached.add((inst, pin))
                clamp = design.clamps.get(inst, "")
                own = [cell for cell in passed if cell.startswith(clamp + ".")]
                if len(passed) != 1 or len(own) != 1:
                    faults.append(f"chain {chain} leaves {inst} {pin} through {len(own)} gates of its own clamp "
                                  f"and {len(passed) - len(own)} others")
            elif passed:
                faults.append(f"chain {chain} passes clamp gate {passed[0]} after always-on {inst} {pin}")
        elements = [inst for (inst, _), _ in steps[1:]]
        tiles = [inst for inst in elements if design.is_block(inst)]
        flops = len(elements) - len(tiles)
        if any(inst in switched for inst in elements):
            always_on = [inst for inst in elements if inst not in switched]
            if always_on:
                faults.append(f"chain {chain} holds switched tiles and {len(always_on)} always-on scan cells "
                              f"({always_on[0]} first)")
            switched_chains.append(int(chain))
            bits = {pin for (inst, pin), _ in steps[1:] if inst in switched}
            if tiles != order:
                faults.append(f"chain {chain} runs through {', '.join(tiles)}, not {', '.join(order)}")
            if len(bits) != 1:
                faults.append(f"chain {chain} uses {', '.join(sorted(bits))} of the switched tiles")
            else:
                switched_bits[int(chain)] = int(bits.pop()[len(design.scan_out) + 1:-1])
            if end != f"{design.scan_out}[{chain}]":
                faults.append(f"chain {chain} ends at {end}")
            summary[", ".join(tiles)].append(chain)
        else:
            summary[f"{', '.join(tiles)} and {flops} flops"].append(chain)
    first = min(switched_chains, default=0)
    faults += [f"chain {chain} takes bit {bit} of the switched tiles, not {chain - first}"
               for chain, bit in sorted(switched_bits.items()) if bit != chain - first]
    for element in sorted(switched):
        if element not in netlist.instances:
            continue
        for pin, net in netlist.instances[element][1].items():
            if pin.startswith(design.scan_out + "[") and (element, pin) not in reached:
                faults.append(f"{element} {pin} is on no chain from the {design.scan_in} ports")
    routes = "; ".join(f"{' '.join(chains)} through {path}" for path, chains in summary.items())
    report.rule("scan: no chain crosses between the domains, switched chains as in the floorplan", faults,
                f"{len(starts)} {design.scan_in} ports, chains {routes}")


def run_checks(intent, netlist, masters, layout, arguments, quiet=False):
    report = Report(quiet)
    design = Design(netlist, masters, intent, arguments)
    check_domains(report, design, intent)
    clamp_cells = check_isolation(report, design, intent)
    check_enable(report, design, intent, clamp_cells)
    check_supplies(report, design, intent, layout, clamp_cells, arguments.area)
    order = [name for name in arguments.switched_chain.split(",") if name]
    check_scan(report, design, intent, clamp_cells, order)
    return report


# Self test: broken copies must fail the rules they name

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


def bypass_clamp(netlist_path, netlist, masters, arguments, copy_path):
    """Write a copy of the netlist in which one clamp gate's loads take the tile's net instead."""
    design = Design(netlist, masters, read_upf(arguments.upf), arguments)
    for element, instance in sorted(design.clamps.items()):
        for cell in sorted(inst for inst in netlist.instances if inst.startswith(instance + ".")):
            if not netlist.instances[cell][0].startswith(("AND2", "OR2")):
                continue
            pins = netlist.instances[cell][1]
            data = [pin for pin in design.input_pins(cell)
                    if any(inst == element for inst, _ in netlist.drivers.get(pins[pin], []))]
            output = design.output_net(cell)
            loads = [inst for inst, _ in netlist.loads.get(output, [])]
            if (len(data) != 1 or "PIN" in loads or any(design.is_block(inst) for inst in loads)
                    or all(design.is_repeater(inst) for inst in loads)):
                continue
            text = Path(netlist_path).read_text()
            source, target = pins[data[0]], output
            statement = re.search(rf"\n\s*\S+\s+{re.escape(escaped(cell))}\s*\(.*?\);", text, re.S)
            if not statement:
                raise CheckError(f"cannot find {cell} in {netlist_path}")
            pattern = re.compile(rf"\(\s*{re.escape(escaped(target))}\s*\)")
            head, body, tail = text[:statement.start()], statement.group(0), text[statement.end():]
            replace = f"({escaped(source)})"
            body, opened = pattern.subn("(power_intent_selftest_open)", body)
            head, before = pattern.subn(replace, head)
            tail, after = pattern.subn(replace, tail)
            if opened != 1 or before + after != len(loads):
                raise CheckError(f"the edit of {cell} in {netlist_path} went wrong")
            text = head + body + tail
            Path(copy_path).write_text(text)
            return f"{cell} bypassed, its output {target} now comes straight from {source} ({element})"
    raise CheckError("no clamp gate with always-on loads to bypass")


def selftest(arguments, netlist, masters, layout):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    baseline = run_checks(read_upf(arguments.upf), netlist, masters, layout, arguments, quiet=True).failed
    results = []
    for case in arguments.broken_upf:
        lines = Path(case).read_text().splitlines()
        expected = [line.split(":", 1)[1].strip() for line in lines if line.startswith("# expect:")]
        if not expected:
            raise CheckError(f"{case} names no expected failure (# expect: RULE)")
        report = run_checks(read_upf(case), netlist, masters, layout, arguments, quiet=True)
        results.append((Path(case).name, expected, report.failed))

    copy = work / "bypassed.v"
    note = bypass_clamp(arguments.netlist, netlist, masters, arguments, copy)
    print(f"selftest: {note}")
    broken = read_netlist(copy, masters, arguments.top)
    report = run_checks(read_upf(arguments.upf), broken, masters, layout, arguments, quiet=True)
    results.append(("netlist with one clamp bypassed", ["isolation: outputs of the switched domain"], report.failed))

    # A rule that fails on the real inputs proves nothing about a broken copy.
    passed = True
    for name, expected, failed in results:
        missed = [rule for rule in expected if not any(rule_name.startswith(rule) for rule_name in failed)]
        already = [rule for rule in expected if any(rule_name.startswith(rule) for rule_name in baseline)]
        if missed or already:
            passed = False
            print(f"FAIL  selftest {name}: " + "; ".join(
                [f"{rule} did not fail" for rule in missed] + [f"{rule} fails on the real inputs too" for rule in already]))
            continue
        print(f"PASS  selftest {name}: fails as it should")
        for rule_name, line in failed.items():
            if any(rule_name.startswith(rule) for rule in expected):
                print(f"      {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clamp", action="append", default=[], help="ELEMENT=INSTANCE:REGION")
    parser.add_argument("--area", action="append", default=[], help="DOMAIN=REGION of the DEF")
    parser.add_argument("--signal", action="append", default=[], help="UPF_SIGNAL=REGISTER_PATTERN")
    parser.add_argument("--switched-chain", required=True, help="switched tiles in chain order, comma separated")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--broken-upf", action="append", default=[])
    parser.add_argument("--work", default="build/power_intent")
    arguments = parser.parse_args()

    try:
        intent = read_upf(arguments.upf)
        masters = read_lef(arguments.lef)
        netlist = read_netlist(arguments.netlist, masters, arguments.top)
        layout = read_def(arguments.layout)
        if arguments.selftest:
            sys.exit(0 if selftest(arguments, netlist, masters, layout) else 1)
        report = run_checks(intent, netlist, masters, layout, arguments)
    except CheckError as error:
        print(f"ERROR check_power_intent: {error}")
        sys.exit(2)
    print(f"power intent: {len(report.failed)} rules failed" if report.failed else "power intent: every rule passed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
