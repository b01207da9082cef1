#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict


# The level's flow settings come from make, which exports them.
def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: the flow setting {name} is not in the environment (run it through make check)")
    return os.environ[name]


# LEF: sizes and classes of the masters, directions of the layers

def read_lef(paths):
    masters, layers = {}, {}
    for path in paths:
        macro = layer = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0), "pin_layers": set()}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif macro and words[0] in ("OBS", "END") and (words[0] == "OBS" or words[1:2] == [pin]):
                    pin = None
                elif pin and words[0] == "LAYER" and len(words) >= 2:
                    masters[macro]["pin_layers"].add(words[1].rstrip(";"))
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer and macro is None:
                    layers[layer] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters, layers


# DEF: the parts that the rules read

def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {},
              "special": defaultdict(set), "tracks": {}}
    text = open(path).read()
    design["unit"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = map(int, match.groups())
        design["rows"].append((x, y, x + count * step))
    for match in re.finditer(r"^TRACKS ([XY]) (\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        patterns = design["tracks"].setdefault((match.group(1), match.group(4)), set())
        patterns.add((int(match.group(2)), int(match.group(3))))

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found.group(1).split(";\n") if found else []

    for entry in section("COMPONENTS"):
        found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name] = {"master": master, "at": (int(x), int(y)), "orient": orient}
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name] = {"master": master, "at": None, "orient": None}
    for entry in section("PINS"):
        name = re.search(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name:
            design["pins"][name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
                "use": use.group(1) if use else "SIGNAL"}
    for entry in section("NETS"):
        name = re.search(r"- (\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for entry in section("SPECIALNETS"):
        name = re.search(r"- (\S+)", entry)
        if name:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
                design["special"][name.group(1)].add((inst, pin))
    for entry in section("REGIONS"):
        found = re.search(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if found:
            design["regions"][found.group(1)] = tuple(int(value) for value in found.groups()[1:])
    for entry in section("GROUPS"):
        words = entry.split()
        if words and words[0] == "-":
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(word)
            design["groups"][words[1]] = members
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            shown = "; ".join(str(fault) for fault in faults[:5])
            more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
            print(f"FAIL  {name}: {shown}{more}")
        else:
            print(f"PASS  {name}" + (f": {detail}" if detail else ""))


def um(value, design):
    return value / design["unit"]


def footprint(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    unit = design["unit"]
    return (x, y, x + round(width * unit), y + round(height * unit))


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def edge_of(design, pin):
    x, y = design["pins"][pin]["at"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def layer_number(layer):
    return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 0


def bits(design, base):
    """Port names of a bus (or a scalar), lowest index first."""
    found = []
    for name in design["pins"]:
        match = re.fullmatch(rf"{re.escape(base)}\[(\d+)\]", name)
        if match:
            found.append((int(match.group(1)), name))
        elif name == base:
            found.append((0, name))
    return [name for _, name in sorted(found)]


def repeater(design, inst):
    """A buffer or an inverter, which repair puts on any net (CKINVDC is an inverter too)."""
    return re.match(r"(BUF|INV|CKINVDC)x", design["components"][inst]["master"]) is not None


def connections(design):
    """Net of each instance pin, and the loads of each net."""
    nets_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            nets_of[inst][pin] = net
            if inst != "PIN" and pin not in ("Y", "QN", "Q", "GCLK", "H", "L"):
                loads[net].append((inst, pin))
    return nets_of, loads


def reached_through(design, nets_of, loads, net, crossed):
    """Pins that a net reaches through repeaters and the cells that crossed(inst) lets pass, and those cells."""
    ends, cells, pending, seen = set(), set(), [net], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        ends |= {end for end in design["nets"].get(net, []) if end[0] == "PIN"}
        for inst, pin in loads[net]:
            if inst in design["components"] and (repeater(design, inst) or crossed(inst)) and "Y" in nets_of[inst]:
                cells.add(inst)
                pending.append(nets_of[inst]["Y"])
            else:
                ends.add((inst, pin))
    return ends, cells


# rules for every level

def check_layers(report, design, level):
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    top = limits["routing"]["top_layer"]
    highest = setting("MAX_ROUTING_LAYER")
    report.rule("routing layers: flow's top signal layer within the specification's",
                [] if layer_number(highest) <= layer_number(top) else [f"MAX_ROUTING_LAYER {highest} above {top}"],
                f"{setting('MIN_ROUTING_LAYER')} to {highest}, limit {top}")
    high_pins = [f"{name} on {pin['layer']}" for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"]) > layer_number(highest)]
    report.rule("routing layers: signal pins at or below the top signal layer", high_pins)


def check_utilization(report, design, masters, target, tolerance):
    core = sum(um(end - start, design) * 0.27 for start, _, end in design["rows"])
    cells = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK"):
            cells += master["size"][0] * master["size"][1]
    percent = 100 * cells / core
    faults = [] if abs(percent - target) <= tolerance else [f"{percent:.1f}% against {target}% +- {tolerance}"]
    report.rule("utilization: cells and taps over the rows at the floorplan", faults, f"{percent:.1f}%")


def check_placed(report, design, masters):
    """Every instance is placed, and every cell lies over rows (global placement is not yet on them)."""
    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    height = round(0.27 * design["unit"])
    spans = {}
    for x0, y, x1 in design["rows"]:
        spans.setdefault(y, []).append((x0, x1))
    bottom = min(spans)
    stray = []
    for name, component in design["components"].items():
        if component["at"] is None or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = footprint(design, masters, name)
        row = bottom + (y0 - bottom) // height * height
        covered = [row, row + height] if (y0 - bottom) % height else [row]
        if not all(any(start <= x0 and x1 <= end for start, end in spans.get(y, [])) for y in covered if y < y1):
            stray.append(name)
    report.rule("placement: every instance placed", unplaced)
    report.rule("keep-outs: every cell over the rows", stray)


def check_chains(report, design, masters, chains, first_sinks, start=None):
    """Follow each chain from scan_in[k], or from start(k), through SI and QN to its end."""
    loads = defaultdict(list)
    driver = {}
    nets_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            nets_of[inst][pin] = net
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    seen = set()
    faults = []
    lengths = []

    # Repair may buffer a chain net, with buffers or inverter pairs, so the
    # next scan input is searched through the whole tree of single-input cells.
    def passes(inst):
        return repeater(design, inst)

    def tree(net):
        nets, pending = set(), [net]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            pending += [nets_of[inst]["Y"] for inst, pin in loads[net] if pin == "A" and passes(inst)]
        return nets

    def next_scan_input(net):
        return [(inst, pin) for branch in tree(net) for inst, pin in loads[branch] if pin == "SI"]

    def reached(net):
        return {end for branch in tree(net) for end in design["nets"].get(branch, [])}

    for k in range(chains):
        net = start(nets_of, k) if start else nets_of["PIN"].get(f"scan_in[{k}]")
        length = 0
        while net is not None:
            step = next_scan_input(net)
            if len(step) > 1:
                faults.append(f"chain {k} forks at {net}")
                break
            if not step:
                break
            inst = step[0][0]
            if inst in seen:
                faults.append(f"chain {k} loops at {inst}")
                break
            seen.add(inst)
            length += 1
            if re.search(r"_sync", inst):
                faults.append(f"chain {k} passes synchronizer flop {inst}")
            net = nets_of[inst].get("QN")
        lengths.append(length)
        wanted = first_sinks(k)
        if not (wanted & (reached(net) if net else set())):
            faults.append(f"chain {k} ends at {net}, not at {sorted(wanted)[0]}")
    report.rule(f"chains: {chains} chains from scan_in to their ends", faults,
                f"{sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    report.rule("chains: every scan flop on a chain", sorted(scan_flops - seen))
    unbalanced = [] if max(lengths) - min(lengths) <= max(2, max(lengths) // 50) else [f"lengths {min(lengths)} to {max(lengths)}"]
    report.rule("chains: lengths within 2%", unbalanced)
    enable = set()
    pending = [nets_of["PIN"].get("scan_en")]
    while pending:
        net = pending.pop()
        enable.add(net)
        for inst, pin in loads.get(net, []):
            if pin == "A" and passes(inst):
                pending.append(nets_of[inst]["Y"])
    loose = [name for name in scan_flops if nets_of[name].get("SE") not in enable]
    report.rule("chains: every scan enable on scan_en or its buffers", loose)


# fec_tile

def check_tile(report, design, masters, layers, floorplan):
    x0, y0, x1, y1 = design["die"]
    report.rule("floorplan: tile is square", [] if x1 - x0 == y1 - y0 else [f"{um(x1 - x0, design)} x {um(y1 - y0, design)} um"],
                f"{um(x1 - x0, design):.2f} um")
    check_utilization(report, floorplan, masters, float(setting("CORE_UTILIZATION")), 1.0)
    check_placed(report, design, masters)

    for edge, names, allowed in (("north", setting("PIN_NORTH"), setting("PIN_VER_LAYERS")),
                                 ("east", setting("PIN_EAST"), setting("PIN_HOR_LAYERS"))):
        ports = [port for base in names.split() for port in bits(design, base)]
        faults = [f"{port} on the {edge_of(design, port)} edge" for port in ports if edge_of(design, port) != edge]
        faults += [f"{port} on {design['pins'][port]['layer']}" for port in ports if design["pins"][port]["layer"] not in allowed.split()]
        report.rule(f"pin sides: {len(ports)} ports on the {edge} edge on {allowed}", faults)
    listed = {port for base in (setting("PIN_NORTH") + " " + setting("PIN_EAST")).split() for port in bits(design, base)}
    signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.rule("pin sides: every signal port has a side", sorted(signals - listed))

    check_chains(report, design, masters, int(setting("SCAN_CHAINS")), lambda k: {("PIN", f"scan_out[{k}]")})


# pichincha_fec

def check_top(report, design, masters, layers, floorplan):
    unit = design["unit"]
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    target = float(setting("ASPECT_RATIO"))
    report.rule("floorplan: height over width", [] if abs(ratio - target) <= 0.05 else [f"{ratio:.3f} against {target}"],
                f"{um(x1 - x0, design):.2f} x {um(y1 - y0, design):.2f} um, {ratio:.3f}")
    check_placed(report, design, masters)

    tiles = {int(re.search(r"u_tile(\d+)", name).group(1)): name
             for name, component in design["components"].items() if component["master"] == "fec_tile"}
    width, height = masters["fec_tile"]["size"]
    report.rule("floorplan: tile abstract is square", [] if abs(width - height) < 0.01 else [f"{width} x {height} um"])
    boxes = {tile: footprint(design, masters, name) for tile, name in tiles.items()}
    faults = []
    for tile, name in sorted(tiles.items()):
        orient = design["components"][name]["orient"]
        wanted = "N" if tile < 4 else "FN"
        if orient != wanted:
            faults.append(f"{name} is {orient}, not {wanted}")
        west = boxes[tile][0] - x0 < (x1 - x0) / 2
        if west != (tile < 4):
            faults.append(f"{name} is in the wrong column")
    order = [sorted(range(column, column + 4), key=lambda tile: boxes[tile][1]) for column in (0, 4)]
    if order != [[0, 1, 2, 3], [4, 5, 6, 7]]:
        faults.append(f"tiles run {order} from south to north")
    report.rule("macro orientation: tiles 0 to 3 west, 4 to 7 east and mirrored, south to north", faults)

    channel = float(setting("TILE_CHANNEL"))
    gaps = [um(boxes[tile + 1][1] - boxes[tile][3], design) for column in (0, 4) for tile in range(column, column + 3)]
    report.rule("floorplan: channels between tiles", [f"{gap:.2f} um" for gap in gaps if gap > channel or gap < 0],
                f"{min(gaps):.2f} to {max(gaps):.2f} um, at most {channel}")

    # A tile's track at offset + k pitch lands at x0 + that, or at x1 less that
    # when mirrored, and at y0 + that in either orientation.
    pin_layers = sorted(layer for layer in masters["fec_tile"]["pin_layers"] if layer in layers)
    offtrack = [] if pin_layers else ["no signal pin in the tile's abstract"]
    for layer in pin_layers:
        vertical = layers[layer] == "VERTICAL"
        for offset, pitch in sorted(design["tracks"][("X" if vertical else "Y", layer)]):
            for tile, name in sorted(tiles.items()):
                if vertical:
                    miss = (boxes[tile][0] if tile < 4 else boxes[tile][2] - 2 * offset) % pitch
                else:
                    miss = boxes[tile][1] % pitch
                if miss:
                    offtrack.append(f"{name}'s {layer} pins {miss} nm off the top's tracks")
    report.rule(f"macro orientation: tiles keep their {' and '.join(pin_layers)} pins on the top's tracks", sorted(set(offtrack)))

    centre_left = boxes[0][2] + round(float(setting("WEST_GAP")) * unit)
    centre_right = boxes[4][0] - round(float(setting("EAST_GAP")) * unit)
    faults = []
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("fakeregfile"):
            continue
        box = footprint(design, masters, name)
        if master == "fakeregfile_32x46":
            bank = int(re.search(r"u_bank_(\d+)", name).group(1))
            row, wanted, west = (bank // 4) % 4, "N" if bank < 16 else "FN", bank < 16
        else:
            word = int(re.search(r"u_codeword_\d+_(\d+)", name).group(1))
            row, wanted, west = word // 2, "FN" if word % 2 == 0 else "N", word % 2 == 0
        if component["orient"] != wanted:
            faults.append(f"{name} is {component['orient']}, not {wanted}")
        if not (boxes[row][1] <= box[1] and box[3] <= boxes[row][3]):
            faults.append(f"{name} is outside row {row}")
        if not (centre_left <= box[0] and box[2] <= centre_right):
            faults.append(f"{name} is outside the centre column")
        if (box[0] + box[2] < centre_left + centre_right) != west:
            faults.append(f"{name} is on the wrong side of the centre column")
    report.rule("macro orientation: SRAMs by row, banks facing their tiles, codeword macros facing each other", faults)

    halo = (round(float(setting("MACRO_ROWS_HALO_X")) * unit), round(float(setting("MACRO_ROWS_HALO_Y")) * unit))
    macros = [footprint(design, masters, name) for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    keepouts = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for box in macros]
    intruders = [name for name, component in design["components"].items()
                 if not masters[component["master"]]["class"].startswith("BLOCK") and component["at"]
                 and any(overlaps(footprint(design, masters, name), keepout) for keepout in keepouts)]
    report.rule("keep-outs: no cell within a macro's halo", intruders)
    outside = [name for name, component in design["components"].items()
               if not masters[component["master"]]["class"].startswith("BLOCK") and component["at"]
               and not (centre_left <= component["at"][0] < centre_right)]
    report.rule("keep-outs: cells only in the centre column, channels plain", outside)

    switched = design["regions"].get("SWITCHED")
    faults = [] if switched else ["no region SWITCHED"]
    if switched:
        faults += [f"u_tile{tile} outside the switched region" for tile in range(4, 8) if not inside(boxes[tile], switched)]
        faults += [f"u_tile{tile} inside the switched region" for tile in range(4) if overlaps(boxes[tile], switched)]
        faults += [name for name, component in design["components"].items()
                   if not masters[component["master"]]["class"].startswith("BLOCK") and component["at"]
                   and overlaps(footprint(design, masters, name), switched)][:5]
    supplies = {tile: [net for net, pins in design["special"].items() if (tiles[tile], "VDD") in pins] for tile in tiles}
    faults += [f"u_tile{tile} VDD on {supplies[tile]}" for tile in tiles if supplies[tile] != (["VDD_SW"] if tile >= 4 else ["VDD"])]
    report.rule("power domains: tiles 4 to 7 alone in the switched region, on VDD_SW", faults)

    faults = []
    width = round(float(setting("CLAMP_WIDTH")) * unit)
    for tile in range(4, 8):
        region = design["regions"].get(f"clamp_tile{tile}")
        members = [name for name in design["groups"].get(f"clamp_tile{tile}", []) if name.startswith(f"u_clamp_tile{tile}")]
        if not region or not members:
            faults.append(f"no clamp region or clamp cells for tile {tile}")
            continue
        if switched and not (region[2] <= switched[0] and switched[0] - region[2] <= width):
            faults.append(f"clamp_tile{tile} is not beside the switched region")
        if not (boxes[tile][1] <= region[1] and region[3] <= boxes[tile][3]):
            faults.append(f"clamp_tile{tile} is not beside tile {tile}")
        faults += [f"{name} outside clamp_tile{tile}" for name in members if not inside(footprint(design, masters, name), region)]
    report.rule("keep-outs: clamps in always-on rows beside the switched region", faults)

    faults = []
    for row in range(4):
        for port in bits(design, "in_data")[128 * row:128 * row + 128] + bits(design, "out_data")[128 * row:128 * row + 128]:
            side = "west" if port.startswith("in_") else "east"
            y = design["pins"][port]["at"][1]
            if edge_of(design, port) != side or not boxes[row][1] <= y <= boxes[row][3]:
                faults.append(f"{port} not on the {side} edge at row {row}")
    for port in ("in_valid", "in_sow", "in_cfg", "out_valid", "out_sow", "out_status"):
        side = "west" if port.startswith("in_") else "east"
        if edge_of(design, port) != side:
            faults.append(f"{port} on the {edge_of(design, port)} edge")
    south = [port for base in ("tck", "tms", "tdi", "tdo", "trst_n", "pwr_sw_req", "pwr_sw_good", "scan_en", "test_mode",
                               "scan_in", "scan_out", "core_clk", "rst_n") for port in bits(design, base)]
    faults += [f"{port} on the {edge_of(design, port)} edge" for port in south if edge_of(design, port) != "south"]
    middle = (centre_left + centre_right) / 2
    if abs(design["pins"]["core_clk"]["at"][0] - middle) > 5 * unit:
        faults.append("core_clk is not at the middle of the centre column")
    faults += [f"{port} on {pin['layer']}" for port, pin in design["pins"].items()
               if pin["use"] not in ("POWER", "GROUND") and layers.get(pin["layer"]) != ("HORIZONTAL" if edge_of(design, port) in ("west", "east") else "VERTICAL")]
    report.rule("pin sides: data west and east by row, test, clock and power south", faults)

    def sinks(k):
        return {("PIN", f"scan_out[{k}]")}

    def start(nets_of, k):
        return nets_of["u_tile0"].get(f"scan_out[{k}]")
    check_chains(report, design, masters, int(setting("SCAN_CHAINS")), sinks, start)
    check_tile_chains(report, design)


def check_tile_chains(report, design):
    """Chains 0 to 7 run from their ports through tiles 3, 2, 1 and 0 into the top's flops, chains 8 to 15 through tiles 7 to 4 alone."""
    nets_of, loads = connections(design)
    always_on, switched = [], []
    for first, last, faults in ((3, 0, always_on), (7, 4, switched)):
        for bit in range(8):
            chain = bit if first == 3 else 8 + bit
            ends, cells = reached_through(design, nets_of, loads, nets_of["PIN"].get(f"scan_in[{chain}]"), lambda inst: False)
            ends.discard(("PIN", f"scan_in[{chain}]"))
            wanted = (f"u_tile{first}", f"scan_in[{bit}]")
            if wanted not in ends:
                faults.append(f"scan_in[{chain}] does not reach u_tile{first}")
            faults += [f"scan_in[{chain}] also reaches {end[0]} {end[1]}" for end in sorted(ends - {wanted})]
            for tile in range(first, last - 1, -1):
                if tile != last:
                    wanted = (f"u_tile{tile - 1}", f"scan_in[{bit}]")
                elif first == 7:
                    wanted = ("PIN", f"scan_out[{chain}]")
                else:
                    source = nets_of[f"u_tile{tile}"].get(f"scan_out[{bit}]")
                    heads = [end for end in reached_through(design, nets_of, loads, source, lambda inst: False)[0]
                             if end[1] == "SI" and design["components"].get(end[0], {}).get("master", "").startswith("SDFH")]
                    wanted = heads[0] if len(heads) == 1 else ("a top scan flop", "SI")
                clamp = f"u_clamp_tile{tile}." if tile >= 4 else None
                source = (f"u_tile{tile}", f"scan_out[{bit}]")
                ends, cells = reached_through(design, nets_of, loads, nets_of[source[0]].get(source[1]),
                                              lambda inst: clamp is not None and inst.startswith(clamp))
                ends.discard(source)
                if wanted not in ends:
                    faults.append(f"chain {chain} leaves u_tile{tile} without reaching {wanted[0]} {wanted[1]}")
                if clamp and not any(cell.startswith(clamp) for cell in cells):
                    faults.append(f"chain {chain} leaves u_tile{tile} without passing its clamp")
                faults += [f"chain {chain} after u_tile{tile} also reaches {end[0]} {end[1]}" for end in sorted(ends - {wanted})]
    report.rule("chains: 0 to 7 go through tiles 3, 2, 1 and 0 and then the top's flops", always_on)
    report.rule("chains: 8 to 15 stay in tiles 7, 6, 5 and 4, each leaving through its clamp", switched)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=("fec_tile", "pichincha_fec"))
    parser.add_argument("--def", dest="placed", required=True, help="the placed level")
    parser.add_argument("--floorplan", required=True, help="the level after its floorplan stage")
    arguments = parser.parse_args()

    lefs = [setting("TECH_LEF"), *setting("SC_LEF").split(), *os.environ.get("ADDITIONAL_LEFS", "").split()]
    masters, layers = read_lef(lefs)
    design = read_def(arguments.placed)
    floorplan = read_def(arguments.floorplan)
    report = Report()
    check_layers(report, design, arguments.level)
    if arguments.level == "fec_tile":
        check_tile(report, design, masters, layers, floorplan)
    else:
        check_top(report, design, masters, layers, floorplan)
    print(f"{arguments.level}: {report.failed} rules failed" if report.failed else f"{arguments.level}: every rule passed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
