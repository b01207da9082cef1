#!/usr/bin/env python3
"""Bump map and pin list of the top for the chip team, from its final DEF."""

import argparse
import math
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bumps  # noqa: E402

PAD_LAYER = "Pad"
EDGES = ["north", "east", "south", "west"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


# DEF: design, units, die, the PINS section and bump shapes in the special nets

def read_def(path):
    design = units = die = None
    pins = []
    pad_shapes = []
    section = None
    current = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise TableError(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if current:
                    raise TableError(f"{path}: the last statement of {section} is not closed")
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            current.extend(words)
            if words[-1] != ";":
                continue
            if section == "PINS":
                pins.append(current)
            elif PAD_LAYER in current:
                net = current[1]
                pad_shapes.extend((net, box) for layer, box in bumps.wires(current) if layer == PAD_LAYER)
            current = []
    if design is None or units is None or die is None:
        raise TableError(f"{path} has no DESIGN, UNITS or DIEAREA")
    if not pins:
        raise TableError(f"{path} has no PINS section")
    return design, units, die, pins, pad_shapes


# A pin is one statement: its properties, then one or more ports, each with
# shapes and a placement. Shapes are relative to the placement point.
def parse_pin(words):
    if words[0] != "-" or len(words) < 3:
        raise TableError(f"unexpected statement in PINS: {' '.join(words[:6])}")
    pin = {"name": words[1].replace("\\", ""), "net": None, "direction": None, "use": "SIGNAL",
           "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
            continue
        if word == "NET":
            pin["net"] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            pin["special"] = True
            index += 1
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 1
        elif word == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                else:
                    raise TableError(f"pin {pin['name']}: can't read '{words[index]}' after LAYER {layer}")
            x1, y1, x2, y2 = (int(value) for value in words[index:index + 8] if value not in ("(", ")"))
            port["shapes"].append((layer, (x1, y1, x2, y2)))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y = int(words[index + 2]), int(words[index + 3])
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                raise TableError(f"pin {pin['name']}: unknown orientation {orientation}")
            port["place"] = (x, y, orientation)
            index += 6
        else:
            raise TableError(f"pin {pin['name']}: can't read '{word}'")
    return pin


def placed_shapes(pin):
    for port in pin["ports"]:
        if port["place"] is None:
            raise TableError(f"pin {pin['name']} is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            yield layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def edge_of(box, die):
    touched = [edge for edge, touching in zip(EDGES, (box[3] >= die[3], box[2] >= die[2],
                                                      box[1] <= die[1], box[0] <= die[0])) if touching]
    return touched


def um(value, units):
    return f"{value / units:.3f}"


# pin list: every signal pin, at the die edge that its shape touches

def pin_rows(pins, units, die):
    rows = []
    supplies = set()
    pad_shapes = []
    errors = []
    for words in pins:
        pin = parse_pin(words)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.add(pin["name"])
            pad_shapes += [(pin["net"] or pin["name"], box) for layer, box in placed_shapes(pin) if layer == PAD_LAYER]
            continue
        if pin["direction"] is None:
            errors.append(f"pin {pin['name']} has no direction")
        shapes = list(placed_shapes(pin))
        if not shapes:
            errors.append(f"pin {pin['name']} has no shape")
        for layer, box in shapes:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            where = f"({um(centre[0], units)}, {um(centre[1], units)})"
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                errors.append(f"pin {pin['name']} on {layer} at {where} reaches outside the die")
                continue
            touched = edge_of(box, die)
            if not touched:
                errors.append(f"pin {pin['name']} on {layer} at {where} is off the die edge")
                continue
            if len(touched) > 1:
                errors.append(f"pin {pin['name']} on {layer} at {where} sits in a corner ({' and '.join(touched)})")
                continue
            edge = touched[0]
            along = centre[0] if edge in ("north", "south") else centre[1]
            rows.append((EDGES.index(edge), along, pin["name"], pin["direction"], edge, layer,
                         um(centre[0], units), um(centre[1], units)))
    if errors:
        raise TableError("\n".join(errors))
    return [row[2:] for row in sorted(rows)], supplies, pad_shapes


# Bumps where scripts/bumps.py puts them: the crossings of each rail's own
# straps on one lattice of the bump pitch, and ground on its own lattice
# nearest the middle of the supplies' first cell.
def lattice_bumps(boxes, units, pitch, die, pad, macros):
    lattice = round(pitch * units)
    area = bumps.pad_area(die, pad)
    supply_sites = {}
    crossings = {}
    for rail in bumps.RAILS:
        supply_sites[rail] = bumps.bump_sites(boxes.get(rail, []), area)
        crossings[rail] = [site[:2] for site in bumps.bump_sites(boxes.get(rail, []))]
        if not supply_sites[rail]:
            raise TableError(f"{rail} has no crossing of its {bumps.ROW_LAYER} and {bumps.COLUMN_LAYER} straps")
    _, origin = bumps.lattice_origin(supply_sites, crossings, macros, lattice)
    found = {}
    for rail in bumps.RAILS + [bumps.GROUND]:
        sites = bumps.bump_sites(boxes.get(rail, []), area)
        if not sites:
            raise TableError(f"{rail} has no crossing of its {bumps.ROW_LAYER} and {bumps.COLUMN_LAYER} straps")
        rail_origin = origin
        if rail == bumps.GROUND:
            supply_bumps = [site for supply in bumps.RAILS for site in found[supply]]
            rail_origin = bumps.ground_origin(sites, origin, supply_bumps, macros, lattice, pad + 4 * units)
        found[rail] = [site[:2] for site in sites
                       if (site[0] - rail_origin[0]) % lattice == 0 and (site[1] - rail_origin[1]) % lattice == 0]
        if not found[rail]:
            raise TableError(f"{rail} has no crossing of its straps on the {pitch:g} um bump lattice")
    return found


# bumps drawn in the DEF, as square pads on the pad layer
def shape_bumps(pad_shapes, units):
    found = {}
    errors = []
    for net, (x1, y1, x2, y2) in pad_shapes:
        if x2 - x1 != y2 - y1:
            errors.append(f"{net} pad at ({um(x1, units)}, {um(y1, units)}) is not square")
            continue
        found.setdefault(net, []).append(((x1 + x2) // 2, (y1 + y2) // 2, x2 - x1))
    if errors:
        raise TableError("\n".join(errors))
    return found


def strap_under(rail_boxes, layer, x, y, pad):
    across = x if layer == bumps.COLUMN_LAYER else y
    along = y if layer == bumps.COLUMN_LAYER else x
    for (_, centre), spans in bumps.straps(rail_boxes, layer).items():
        if abs(centre - across) <= pad // 2 and bumps.covers(spans, along):
            return True
    return False


# every bump against the DEF's straps, the lattice and the other rails' pads
def check_bumps(found, boxes, units, die, pitch, pad):
    errors = []
    lattice = round(pitch * units)
    for rail in bumps.RAILS + [bumps.GROUND]:
        if not found.get(rail):
            errors.append(f"the rail {rail} has no bump")
    for rail in sorted(set(found) - set(bumps.RAILS + [bumps.GROUND])):
        errors.append(f"the bumps of {rail} are on no supply rail")
    supplies = [site for rail in bumps.RAILS for site in found.get(rail, [])]
    for rail, sites in sorted(found.items()):
        anchor = min(supplies) if rail in bumps.RAILS and supplies else min(sites)
        for x, y in sites:
            where = f"{rail} bump at ({um(x, units)}, {um(y, units)})"
            if (x - anchor[0]) % lattice or (y - anchor[1]) % lattice:
                errors.append(f"{where} is off the {pitch:g} um lattice of its rail")
            for layer in (bumps.ROW_LAYER, bumps.COLUMN_LAYER):
                if not strap_under(boxes.get(rail, []), layer, x, y, pad):
                    errors.append(f"{where} has no {layer} strap of {rail} under its pad")
    placed = [(rail, x, y) for rail, sites in sorted(found.items()) for x, y in sites]
    for index, (rail, x1, y1) in enumerate(placed):
        for other, x2, y2 in placed[index + 1:]:
            closest = lattice - 1 if other == rail else pad + 4 * units
            if math.hypot(x2 - x1, y2 - y1) < closest:
                errors.append(f"{rail} bump at ({um(x1, units)}, {um(y1, units)}) is too close to "
                              f"{other} at ({um(x2, units)}, {um(y2, units)})")
    return errors


# The IR analysis fed each pad as scripts/bumps.py saw it, so the pads' source
# points of this map must be exactly those of the power file.
def check_sources(found, boxes, units, pad, step, power_file):
    sources = tomllib.loads(power_file.read_text()).get("power", {}).get("sources", {})
    errors = []
    for rail, sites in sorted(found.items()):
        columns = bumps.straps(boxes.get(rail, []), bumps.COLUMN_LAYER)
        ours = set()
        for x, y in sites:
            ours.update(bumps.pad_points((x, y, "vertical", None), pad, step, columns))
        theirs = {(round(x * units), round(y * units)) for _, x, y in sources.get(rail, [])}
        if ours != theirs:
            errors.append(f"{rail}: {len(ours - theirs)} source points of this map are not in {power_file}, and "
                          f"{len(theirs - ours)} of it are not under this map's pads: run scripts/bumps.py again")
    return errors


def power_settings(power_file):
    header = power_file.read_text().split("\n[power]", 1)[0]
    found = re.search(r"(\d+(?:\.\d+)?) um pads fed every (\d+(?:\.\d+)?) um", header)
    if not found:
        raise TableError(f"{power_file}: can't read the pad size and step from its header")
    return float(found.group(1)), float(found.group(2))


def bump_rows(def_file, units, die, supplies, pad_shapes, power_file, pitch, lefs=()):
    expected = set(bumps.RAILS + [bumps.GROUND])
    errors = [f"the rail {rail} has no supply pin" for rail in sorted(expected - supplies)]
    errors += [f"the supply pin {name} is no bump rail" for name in sorted(supplies - expected)]
    if errors:
        raise TableError("\n".join(errors))

    pad_um, step_um = power_settings(power_file)
    pad = round(pad_um * units)
    step = round(step_um * units)
    _, _, boxes = bumps.read_def(def_file)
    sites = lattice_bumps(boxes, units, pitch, die, pad, bumps.read_macros(def_file, list(lefs), units))

    if pad_shapes:
        drawn = shape_bumps(pad_shapes, units)
        errors = [f"{rail} pad of {size / units:g} um, where the power file has {pad_um:g} um"
                  for rail, shapes in drawn.items() for _, _, size in shapes if size != pad]
        found = {rail: sorted((x, y) for x, y, _ in shapes) for rail, shapes in drawn.items()}
        for rail in bumps.RAILS + [bumps.GROUND]:
            lattice = set(sites[rail])
            for x, y in found.get(rail, []):
                if (x, y) not in lattice:
                    errors.append(f"{rail} pad at ({um(x, units)}, {um(y, units)}) is off its rail's bump lattice")
            missing = lattice - set(found.get(rail, []))
            if missing:
                x, y = min(missing)
                errors.append(f"{rail} has {len(missing)} lattice sites without a pad, the first at "
                              f"({um(x, units)}, {um(y, units)})")
    else:
        errors = []
        found = {rail: sorted(rail_sites) for rail, rail_sites in sites.items()}

    # every pad on the die
    for rail, rail_sites in found.items():
        for x, y in rail_sites:
            beyond = max(die[0] - (x - pad // 2), die[1] - (y - pad // 2), x + pad // 2 - die[2], y + pad // 2 - die[3])
            if beyond > 0:
                errors.append(f"{rail} pad at ({um(x, units)}, {um(y, units)}) reaches {beyond / units:.3f} um past the die edge")

    errors += check_bumps(found, boxes, units, die, pitch, pad)
    if not errors:
        errors += check_sources(found, boxes, units, pad, step, power_file)
    if errors:
        raise TableError("\n".join(errors))

    notes = []

    rows = [(rail, um(x, units), um(y, units), f"{pad_um:g}")
            for rail in bumps.RAILS + [bumps.GROUND]
            for x, y in sorted(found[rail], key=lambda site: (site[1], site[0]))]
    counts = ", ".join(f"{rail} {len(found[rail])}" for rail in bumps.RAILS + [bumps.GROUND])
    return rows, counts, "drawn pads" if pad_shapes else "the strap lattice", notes


def write_table(path, header, columns, rows):
    lines = header + [",".join(columns)] + [",".join(str(value) for value in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--power", type=pathlib.Path, default=pathlib.Path("signoff/pichincha_fec.power.toml"),
                        help="the IR sources that scripts/bumps.py wrote")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros that the lattice is placed for")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff-tables"))
    parser.add_argument("--only", choices=["bumps", "pins"], help="write one of the two tables")
    args = parser.parse_args()

    needed = [args.def_file] + ([args.power] if args.only != "pins" else [])
    for path in needed:
        if not path.is_file():
            sys.exit(f"handoff_tables: FAIL: no file {path}")
    try:
        design, units, die, pins, pad_shapes = read_def(args.def_file)
        pins_out, supplies, pin_pads = pin_rows(pins, units, die)
        if args.only != "pins":
            bumps_out, counts, origin, notes = bump_rows(args.def_file, units, die, supplies, pad_shapes + pin_pads,
                                                         args.power, args.pitch, args.lef)
    except TableError as error:
        sys.exit(f"handoff_tables: FAIL: {args.def_file}:\n{error}")

    size = f"die {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um"
    source = f"# generated by scripts/handoff_tables.py from {design} {args.def_file.name} ({size}), do not edit"
    args.out.mkdir(parents=True, exist_ok=True)
    if args.only != "pins":
        write_table(args.out / "bump_map.csv",
                    [source, f"# bumps from {origin}, {args.pitch:g} um apart on each rail: {counts}"] + notes,
                    ["rail", "x_um", "y_um", "pad_um"], bumps_out)
        print(f"handoff_tables: {args.out}/bump_map.csv: {counts}")
        for note in notes:
            print(f"handoff_tables: {note[2:]}")
    if args.only != "bumps":
        edges = ", ".join(f"{edge} {sum(row[2] == edge for row in pins_out)}" for edge in EDGES)
        write_table(args.out / "pin_list.csv",
                    [source, f"# signal pins, pin centres, in order along each edge: {edges}"],
                    ["port", "direction", "edge", "layer", "x_um", "y_um"], pins_out)
        print(f"handoff_tables: {args.out}/pin_list.csv: {len(pins_out)} pins ({edges})")


if __name__ == "__main__":
    main()
