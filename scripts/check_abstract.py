#!/usr/bin/env python3
"""Hold a level's abstract views to its final layout and to flat timing."""

import argparse
import bisect
import re
import sys


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# LEF of one macro: size, pins with their shapes, obstructions, in database units

def lef_units(value, unit):
    return round(float(value) * unit)


def read_lef(path, unit):
    macro = {"name": None, "size": None, "foreign": None, "class": None, "origin": (0, 0),
             "pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro["name"]:
                    fail(f"{path}:{number}: a second macro, {words[1]}")
                macro["name"] = words[1]
                section = "macro"
            elif section is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                section = None
            elif keyword == "PIN" and section == "macro":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                if words[1] in macro["pins"]:
                    fail(f"{path}:{number}: pin {words[1]} twice")
                macro["pins"][words[1]] = pin
                section = "pin"
                layer = None
            elif keyword == "END" and section == "pin" and len(words) > 1:
                section = "macro"
            elif keyword == "OBS" and section == "macro":
                section = "obs"
                layer = None
            elif keyword == "END" and section == "obs":
                section = "macro"
            elif section == "macro":
                if keyword == "SIZE":
                    macro["size"] = (lef_units(words[1], unit), lef_units(words[3], unit))
                elif keyword == "FOREIGN":
                    macro["foreign"] = words[1]
                elif keyword == "CLASS":
                    macro["class"] = words[1]
                elif keyword == "ORIGIN":
                    macro["origin"] = (lef_units(words[1], unit), lef_units(words[2], unit))
            elif section in ("pin", "obs"):
                if keyword == "DIRECTION" and section == "pin":
                    pin["direction"] = words[1]
                elif keyword == "USE" and section == "pin":
                    pin["use"] = words[1]
                elif keyword in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                 "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                    continue
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    if layer is None or len(values) != 4:
                        fail(f"{path}:{number}: unreadable rectangle: {line.strip()}")
                    x_low, y_low, x_high, y_high = (lef_units(value, unit) for value in values)
                    rect = (min(x_low, x_high), min(y_low, y_high), max(x_low, x_high), max(y_low, y_high))
                    if section == "pin":
                        pin["shapes"].add((layer, rect))
                    else:
                        macro["obs"].setdefault(layer, set()).add(rect)
                else:
                    fail(f"{path}:{number}: geometry that this check does not read: {line.strip()}")
    if not macro["name"] or macro["size"] is None:
        fail(f"{path}: no macro with a size")
    return macro


# DEF: outline, pins, special wires of the supply layers and the layers in use

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def special_rect(width, start, end):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    fail(f"a special wire that is neither across nor along: {start} {end}")


def read_def(path, supply_layers):
    design = {"name": None, "unit": None, "die": None, "pins": {}, "special": {},
              "routing_layers": set(), "signal_layers": set(), "special_layers": set()}
    section = None
    entry = []

    def pin_entry(text):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not head:
            fail(f"{path}: unreadable pin: {text[:80]}")
        name = head.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        pin = {"net": head.group(2), "direction": direction.group(1) if direction else None,
               "use": use.group(1) if use else "SIGNAL", "shapes": set()}
        ports = re.split(r"\+\s+PORT\b", text)
        for port in ports[1:] if len(ports) > 1 else ports:
            if re.search(r"\+\s+(?:POLYGON|VIA)\b", port):
                fail(f"{path}: pin {name} has a polygon or via, which this check does not read")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s+"
                                + POINT + r"\s+" + POINT, port)
            if not layers:
                continue
            if not place:
                fail(f"{path}: pin {name} has shapes but no place")
            at = (int(place.group(1)), int(place.group(2)))
            turn = ORIENTATIONS.get(place.group(3))
            if turn is None:
                fail(f"{path}: pin {name} has orientation {place.group(3)}")
            for layer, x1, y1, x2, y2 in layers:
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [at[0] + x for x, _ in corners]
                ys = [at[1] + y for _, y in corners]
                pin["shapes"].add((layer, (min(xs), min(ys), max(xs), max(ys))))
        design["pins"][name] = pin

    def special_entry(text):
        net = text.split()[1]
        for statement in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", text)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            layer = tokens[0]
            design["special_layers"].add(layer)
            if layer not in supply_layers:
                continue
            width = int(tokens[1])
            position = 2
            while position < len(tokens) and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            points, via = [], None
            while position < len(tokens) and tokens[position] == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                position += 4 if tokens[position + 3] == ")" else 5
                if position < len(tokens) and tokens[position] not in ("(", "+", ";"):
                    via = tokens[position]
                    position += 1
            rest = tokens[position:]
            if rest and rest[0] != "+" and rest != [";"]:
                fail(f"{path}: special wire of {net} not read: {statement.strip()[:100]}")
            if "RECT" in rest or "POLYGON" in rest:
                fail(f"{path}: special net {net} has a rectangle or polygon on {layer}")
            if len(points) == 1 and via:
                continue
            if len(points) < 2 or via:
                fail(f"{path}: special wire of {net} not read: {statement.strip()[:100]}")
            for start, end in zip(points, points[1:]):
                design["special"].setdefault(net, set()).add((layer, special_rect(width, start, end)))

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["unit"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(POINT, line)
                    if len(points) != 2:
                        fail(f"{path}: the outline is not a rectangle")
                    design["die"] = tuple(int(value) for point in points for value in point)
                elif words[0] == "TRACKS":
                    design["routing_layers"].add(words[-1])
                elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    entry = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                if "ROUTED" not in line and "NEW" not in line:
                    continue
                for layer in re.findall(r"(?:\+\s+ROUTED|\bNEW)\s+(\S+)", line):
                    design["signal_layers"].add(layer)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                joined = " ".join(entry)
                entry = []
                if section == "PINS":
                    pin_entry(joined)
                else:
                    special_entry(joined)
    if not design["name"] or design["die"] is None or design["unit"] is None:
        fail(f"{path}: no design name, outline or units")
    return design


def layer_range(text):
    layers = []
    for part in text:
        found = re.fullmatch(r"([A-Za-z]+)(\d+)-(?:[A-Za-z]+)?(\d+)", part)
        if found:
            layers += [f"{found.group(1)}{index}" for index in range(int(found.group(2)), int(found.group(3)) + 1)]
        else:
            layers.append(part)
    return layers


def microns(value, unit):
    return f"{value / unit:g}"


def check_pins(arguments):
    supply_layers = layer_range(arguments.supply_layers)
    closed = layer_range(arguments.closed)
    design = read_def(arguments.def_file, set(supply_layers))
    unit = design["unit"]
    macro = read_lef(arguments.lef, unit)
    problems = []

    def problem(text):
        problems.append(text)

    # outline
    x_low, y_low, x_high, y_high = design["die"]
    width, height = x_high - x_low, y_high - y_low
    if macro["name"] != design["name"]:
        problem(f"macro {macro['name']} against design {design['name']}")
    if macro["foreign"] not in (None, design["name"]):
        problem(f"FOREIGN {macro['foreign']}")
    if macro["class"] != "BLOCK":
        problem(f"CLASS {macro['class']}, not BLOCK")
    if macro["size"] != (width, height):
        problem(f"size {microns(macro['size'][0], unit)} by {microns(macro['size'][1], unit)} against "
                f"the outline's {microns(width, unit)} by {microns(height, unit)}")
    shift_x, shift_y = macro["origin"][0] + x_low, macro["origin"][1] + y_low

    def local(rect):
        return (rect[0] - shift_x, rect[1] - shift_y, rect[2] - shift_x, rect[3] - shift_y)

    # pins by name, and every shape inside the outline
    lef_names, def_names = set(macro["pins"]), set(design["pins"])
    for name in sorted(def_names - lef_names)[:10]:
        problem(f"pin {name} of the layout is missing from the LEF")
    for name in sorted(lef_names - def_names)[:10]:
        problem(f"pin {name} of the LEF is not in the layout")
    if len(def_names ^ lef_names) > 20:
        problem(f"{len(def_names - lef_names)} pins missing and {len(lef_names - def_names)} extra in all")
    for name, pin in sorted(macro["pins"].items()):
        for layer, rect in sorted(pin["shapes"]):
            if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
                problem(f"pin {name} has a shape on {layer} outside the outline: "
                        + " ".join(microns(value, unit) for value in rect))
        if not pin["shapes"]:
            problem(f"pin {name} has no shape")

    # directions and shapes against the layout
    moved = 0
    compared = {"signal": 0, "supply": 0}
    for name in sorted(def_names & lef_names):
        pin, view = design["pins"][name], macro["pins"][name]
        supply = pin["use"] in ("POWER", "GROUND")
        compared["supply" if supply else "signal"] += 1
        if view["direction"] != pin["direction"]:
            problem(f"pin {name} is {view['direction']} in the LEF and {pin['direction']} in the layout")
        if supply and view["use"] != pin["use"]:
            problem(f"supply pin {name} has USE {view['use']}, the layout {pin['use']}")
        expected = {(layer, local(rect)) for layer, rect in pin["shapes"] if layer not in supply_layers}
        if supply:
            expected |= {(layer, local(rect)) for layer, rect in design["special"].get(pin["net"], ())}
            missing_pins = {(layer, local(rect)) for layer, rect in pin["shapes"]} - view["shapes"]
            if missing_pins:
                problem(f"supply pin {name}: {len(missing_pins)} of the layout's pin shapes are not in the LEF")
        if view["shapes"] != expected:
            moved += 1
            if moved <= 10:
                only_view = sorted(view["shapes"] - expected)[:2]
                only_layout = sorted(expected - view["shapes"])[:2]
                problem(f"pin {name}: {len(view['shapes'] - expected)} shapes only in the LEF "
                        f"{[(layer, [microns(value, unit) for value in rect]) for layer, rect in only_view]}, "
                        f"{len(expected - view['shapes'])} only in the layout "
                        f"{[(layer, [microns(value, unit) for value in rect]) for layer, rect in only_layout]}")
    if moved > 10:
        problem(f"{moved} pins differ in all")
    for layer in supply_layers:
        if not any(shape_layer == layer for shapes in design["special"].values() for shape_layer, _ in shapes):
            problem(f"no supply wires on {layer} in the layout")

    # obstructions: exactly the closed layers, each over the whole outline
    whole = (0, 0, width, height)
    routing = design["routing_layers"]
    for layer in closed:
        if whole not in macro["obs"].get(layer, set()):
            problem(f"{layer} is not obstructed over the whole outline")
    for layer in sorted(set(macro["obs"]) & (routing - set(closed))):
        problem(f"{layer} is obstructed, and only {', '.join(closed)} should be")

    # the layers that the layout uses are closed, or carry only supply pins
    for layer in sorted(design["signal_layers"] - set(closed)):
        problem(f"signal wires on {layer}, which the LEF leaves open")
    for layer in sorted(design["special_layers"] - set(closed) - set(supply_layers)):
        problem(f"supply wires on {layer}, which is neither closed nor a supply pin layer")
    for name, pin in design["pins"].items():
        for layer in {layer for layer, _ in pin["shapes"]} - set(closed) - set(supply_layers):
            problem(f"pin {name} on {layer}, which is neither closed nor a supply pin layer")
            break

    print(f"check abstract: {arguments.lef} against {arguments.def_file}")
    print(f"  size {microns(width, unit)} by {microns(height, unit)} um, "
          f"{compared['signal']} signal and {compared['supply']} supply pins compared, "
          f"closed {' '.join(closed)}, supply pins on {' '.join(supply_layers) or 'the layout pins alone'}")
    for name in sorted(design["special"]):
        counts = {}
        for layer, _ in design["special"][name]:
            counts[layer] = counts.get(layer, 0) + 1
        print(f"  {name}: " + ", ".join(f"{counts[layer]} shapes on {layer}" for layer in sorted(counts)))
    return problems


# Liberty: a small reader of groups, attributes and tables

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            fail(f"Liberty: unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment or (symbol is None and string is None and word is None):
            continue
        yield string[1:-1] if string is not None else (symbol or word)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.groups = {}, []


def read_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def parse_group(kind, names):
        nonlocal position
        group = Group(kind, names)
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            following = tokens[position + 1]
            if following == ":":
                value = tokens[position + 2]
                position += 3
                if tokens[position] == ";":
                    position += 1
                group.attributes[word] = value
            elif following == "(":
                close = tokens.index(")", position)
                arguments = [token for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(word, arguments))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(word, arguments)
            else:
                fail(f"{path}: unexpected {word!r} {following!r}")
        if kind != "file":
            fail(f"{path}: group {kind} is not closed")
        return group

    root = parse_group("file", [])
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        variables, axes = [], []
        for index in (1, 2, 3):
            variable = template.attributes.get(f"variable_{index}") if template else None
            axis = group.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
            if variable is None and axis is None:
                break
            variables.append(variable)
            axes.append(numbers(axis))
        flat = numbers(group.attributes["values"])
        self.variables, self.axes = variables, axes
        if len(axes) == 2:
            self.rows = [flat[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
        elif len(axes) <= 1:
            self.rows = [flat]
        else:
            fail(f"a table of {len(axes)} dimensions")

    def at(self, conditions):
        points = []
        for variable in self.variables:
            if variable not in conditions:
                fail(f"no value for table variable {variable}")
            points.append(conditions[variable])
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], points[0])
        column = [interpolate(self.axes[1], row, points[1]) for row in self.rows]
        return interpolate(self.axes[0], column, points[0])


# The views' early clock-to-output arcs are the timing groups with an
# sdf_cond, and their load axis starts at the pin's own capacitance, which
# is added to the load.
CHECKS = {"setup_rising": ("setup", "rise", "max"), "hold_rising": ("hold", "rise", "min")}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def view_arcs(path, load):
    library = read_liberty(path)
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [pin for pin in group.groups if pin.kind == "pin"]
    arcs, skipped = {}, 0
    for pin in pins:
        name = pin.names[0]
        capacitance = float(pin.attributes.get("capacitance", 0.0))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in CLOCK_ONLY:
                skipped += 1
                continue
            if kind in CHECKS:
                check, edge, side = CHECKS[kind]
                tables = (("rise_constraint", "rise"), ("fall_constraint", "fall"))
                conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif kind in DELAYS:
                check, edge = "delay", DELAYS[kind]
                side = "min" if "sdf_cond" in timing.attributes else "max"
                tables = (("cell_rise", "rise"), ("cell_fall", "fall"))
                conditions = {"input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
            else:
                fail(f"{path}: pin {name} has an arc of type {kind}, which this check does not compare")
            for table_name, transition in tables:
                for table in (group for group in timing.groups if group.kind == table_name):
                    key = (check, name, related, edge, transition, side)
                    if key in arcs:
                        fail(f"{path}: two {side} arcs {kind} from {related} to {name}")
                    arcs[key] = Table(table, templates).at(conditions)
    return arcs, skipped


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def chosen(arcs, ports):
    if not ports:
        return dict(arcs)
    missing = set(ports) - {key[1] for key in arcs}
    if missing:
        fail(f"the view has no arcs on {', '.join(sorted(missing))}")
    return {key: value for key, value in arcs.items() if key[1] in ports}


def list_arcs(arguments):
    arcs, _ = view_arcs(arguments.lib, 0.0)
    listed = chosen(arcs, arguments.ports)
    with open(arguments.output, "w") as out:
        out.write(f"# kind port clock edge transition side, from {arguments.lib}\n")
        out.write("".join(" ".join(key) + "\n" for key in sorted(listed)))
    print(f"check abstract: {len(listed)} of {len(arcs)} port arcs of {arguments.lib} into {arguments.output}")
    return []


def read_measurements(path):
    text = open(path).read()
    if not text.rstrip().endswith("end of measurements"):
        fail(f"{path} is cut short")
    load = re.search(r"^load: (\S+)$", text, re.M)
    if not load:
        fail(f"{path} gives no load")
    values = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 7 and words[0] in ("setup", "hold", "delay"):
            values[tuple(words[:6])] = None if words[6] == "none" else float(words[6])
    return float(load.group(1)), values


def check_arcs(arguments):
    load, measured = read_measurements(arguments.flat)
    arcs, skipped = view_arcs(arguments.lib, load)
    expected = chosen(arcs, arguments.ports)
    problems = []
    for key in sorted(set(expected) - set(measured))[:10]:
        problems.append(f"{' '.join(key)}: not measured")
    for key in sorted(set(measured) - set(arcs))[:10]:
        problems.append(f"{' '.join(key)}: measured, but the view has no such arc")
    if len(set(expected) ^ set(measured)) > 20:
        problems.append(f"{len(set(expected) - set(measured))} arcs not measured and "
                        f"{len(set(measured) - set(arcs))} not in the view in all")
    held, unheld = [], []
    for key in sorted(set(expected) & set(measured)):
        flat = measured[key]
        difference = None if flat is None else arcs[key] - flat
        allowed = None if flat is None else max(arguments.tolerance_ps, arguments.tolerance_share * abs(flat))
        (unheld if bus_base(key[1]) in arguments.unheld else held).append((key, flat, difference, allowed))
    if not held:
        problems.append("no arc compared")

    print(f"check abstract: {arguments.lib} against {arguments.flat}")
    print(f"  {len(held)} arcs held at a load of {load:g} fF and zero slews, tolerance {arguments.tolerance_ps:g} ps "
          f"or {100 * arguments.tolerance_share:g}% of the flat value; {skipped} clock arcs (period, pulse width, "
          f"tree delay) not compared")
    for label, items in (("held", held), ("not held", unheld)):
        timed = [item for item in items if item[1] is not None]
        if not items:
            continue
        line = f"  {label}: {len(items)} arcs"
        if timed:
            worst = max(timed, key=lambda item: abs(item[2]))
            line += (f", view less flat {sum(item[2] for item in timed) / len(timed):+.2f} ps on average, "
                     f"at most {worst[2]:+.2f} ps ({' '.join(worst[0])})")
        if len(timed) < len(items):
            line += f", {len(items) - len(timed)} without a flat path"
        print(line)
    if unheld:
        print(f"  not held, by port: {' '.join(sorted({bus_base(item[0][1]) for item in unheld}))}")
    for key, flat, difference, allowed in held:
        if flat is None:
            problems.append(f"{' '.join(key)}: the view gives {arcs[key]:.2f} ps, flat timing finds no path")
        elif abs(difference) > allowed:
            problems.append(f"{' '.join(key)}: view {arcs[key]:.2f} ps, flat {flat:.2f} ps ({difference:+.2f})")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="LEF against the final DEF")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--closed", nargs="+", required=True, help="layers obstructed whole, such as M1-M7")
    pins.add_argument("--supply-layers", nargs="*", default=[],
                      help="layers on which the supply pins are the special wires of each rail")

    listing = commands.add_parser("list", help="the port arcs for the flat timing run")
    listing.add_argument("--lib", required=True)
    listing.add_argument("--ports", nargs="*", default=[], help="these ports alone")
    listing.add_argument("-o", "--output", required=True)

    compare = commands.add_parser("arcs", help="Liberty arcs against the flat timing run")
    compare.add_argument("--lib", required=True)
    compare.add_argument("--flat", required=True)
    compare.add_argument("--ports", nargs="*", default=[], help="these ports alone")
    compare.add_argument("--tolerance-ps", type=float, required=True)
    compare.add_argument("--tolerance-share", type=float, required=True)
    compare.add_argument("--unheld", nargs="*", default=[],
                         help="ports or buses whose arcs are shown but may differ")

    arguments = parser.parse_args()
    try:
        problems = {"pins": check_pins, "list": list_arcs, "arcs": check_arcs}[arguments.command](arguments)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check abstract: FAIL, {type(error).__name__}: {error}")
        return 1
    if problems:
        for text in problems[:40]:
            print(f"  {text}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        print(f"check abstract: FAIL, {len(problems)} problems")
        return 1
    if arguments.command != "list":
        print("check abstract: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
