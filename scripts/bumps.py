#!/usr/bin/env python3
"""Bump sites of the top's supply rails and their pads' source points for the IR analysis."""

import argparse
import math
import pathlib
import re
import sys
from collections import defaultdict

# The supplies share one lattice; ground takes its own, half a pitch away
# in both directions, so that every rail's bumps stand one pitch apart.
RAILS = ["VDD", "VDD_SW"]
GROUND = "VSS"
ROW_LAYER = "M8"
COLUMN_LAYER = "M9"


def fail(message):
    sys.exit(f"bumps: {message}")


# DEF: units, die and the special nets' wires on M8 and M9

def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    current = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] == "SPECIALNETS":
                    inside = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            current.extend(words)
            if words[-1] == ";":
                statements.append(current)
                current = []
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not inside:
        fail(f"{path} has no SPECIALNETS")
    if current:
        fail(f"{path}: the last special net is not closed")

    boxes = defaultdict(list)
    for words in statements:
        if words[0] != "-":
            fail(f"unexpected statement in SPECIALNETS: {' '.join(words[:6])}")
        net = words[1]
        for layer, box in wires(words):
            if layer in (ROW_LAYER, COLUMN_LAYER):
                boxes[net].append((layer, box))
    return units, die, boxes


# macros' centres from the DEF's components, with their sizes from the LEFs
def read_macros(def_path, lef_paths, units):
    sizes = {}
    for lef_path in lef_paths:
        text = pathlib.Path(lef_path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    if lef_paths and not sizes:
        fail(f"no macro size in {' '.join(map(str, lef_paths))}")
    text = pathlib.Path(def_path).read_text()
    centres = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres.append((name, int(x) + width // 2, int(y) + height // 2))
    if lef_paths and not centres:
        fail(f"{def_path} places none of the macros of {' '.join(map(str, lef_paths))}")
    return centres


# The lattice's origin: of the first rail's crossings in the first cell of
# the lattice, the one that brings every macro nearest to a bump of the rail
# under it (the largest such distance is the least). Without macros the
# first crossing is taken.
def lattice_origin(sites, crossings, macros, lattice):
    first = sites[RAILS[0]]
    x0 = min(site[0] for site in first)
    y0 = min(site[1] for site in first)
    candidates = sorted((site[0], site[1]) for site in first if site[0] < x0 + lattice and site[1] < y0 + lattice)
    owners = []
    for name, x, y in macros:
        rail = min(crossings, key=lambda rail: min(math.hypot(cx - x, cy - y) for cx, cy in crossings[rail]))
        owners.append((name, x, y, rail))
    best = None
    for origin in candidates:
        placed = {rail: [(x, y) for x, y, *_ in sites[rail]
                         if (x - origin[0]) % lattice == 0 and (y - origin[1]) % lattice == 0] for rail in RAILS}
        if not all(placed.values()):
            continue
        worst = max((min(math.hypot(bx - x, by - y) for bx, by in placed[rail]) for _, x, y, rail in owners), default=0)
        if best is None or worst < best[0]:
            best = (worst, origin)
    if best is None:
        fail("a supply rail has no crossing of its straps on the bump lattice from any origin")
    return best


# Ground's own lattice origin: without macros, the ground crossing nearest
# to the middle of the supplies' first cell. With macros, of the ground
# crossings in one cell of the lattice whose pads keep clear of every supply
# pad, the one that brings every macro nearest to a ground bump.
def ground_origin(sites, origin, supply_bumps, macros, lattice, clearance):
    middle = (origin[0] + lattice // 2, origin[1] + lattice // 2)
    nearest = min(sites, key=lambda site: math.hypot(site[0] - middle[0], site[1] - middle[1]))
    if not macros:
        return nearest[:2]
    x0 = min(site[0] for site in sites)
    y0 = min(site[1] for site in sites)
    best = None
    for candidate in sorted((site[0], site[1]) for site in sites if site[0] < x0 + lattice and site[1] < y0 + lattice):
        placed = [(x, y) for x, y, *_ in sites
                  if (x - candidate[0]) % lattice == 0 and (y - candidate[1]) % lattice == 0]
        if not placed or any(math.hypot(x - sx, y - sy) < clearance for x, y in placed for sx, sy in supply_bumps):
            continue
        worst = max(min(math.hypot(bx - x, by - y) for bx, by in placed) for _, x, y in macros)
        if best is None or worst < best[0]:
            best = (worst, candidate)
    if best is None:
        fail("no ground lattice keeps its pads clear of the supply pads")
    return best[1]


# A path's ends are flush with its points, as the power grid writes them.
def wires(words):
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer = words[index + 1]
            width = int(words[index + 2])
            index += 3
            points, via, index = path(words, index)
            if via or width == 0:
                continue
            half = width // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    yield layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                elif x1 == x2:
                    yield layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    fail(f"diagonal wire on {layer} at ({x1}, {y1})")
        elif word == "RECT" and index + 9 < len(words):
            layer = words[index + 1]
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 10] if value not in ("(", ")"))
            yield layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            index += 10
        else:
            index += 1


def path(words, index):
    points = []
    via = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif word in ("NEW", "+", ";"):
            break
        else:
            via = word
            index += 1
    return points, via, index


# Straps: long boxes, merged by their centre line

def straps(boxes, layer):
    lines = defaultdict(list)
    for box_layer, (x1, y1, x2, y2) in boxes:
        if box_layer != layer:
            continue
        if x2 - x1 > y2 - y1:
            lines[("horizontal", (y1 + y2) // 2)].append((x1, x2))
        else:
            lines[("vertical", (x1 + x2) // 2)].append((y1, y2))
    return {key: merge(spans) for key, spans in lines.items()}


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def covers(spans, value):
    return any(low <= value <= high for low, high in spans)


# bumps: each crossing of a rail's own row and column straps

def bump_sites(boxes, inside=None):
    rows = straps(boxes, ROW_LAYER)
    columns = straps(boxes, COLUMN_LAYER)
    sites = []
    for (column_direction, column_centre), column_spans in columns.items():
        for (row_direction, row_centre), row_spans in rows.items():
            if row_direction == column_direction:
                continue
            if covers(column_spans, row_centre) and covers(row_spans, column_centre):
                if column_direction == "vertical":
                    sites.append((column_centre, row_centre, column_direction, column_spans))
                else:
                    sites.append((row_centre, column_centre, column_direction, column_spans))
    if inside is not None:
        sites = [site for site in sites if inside[0] <= site[0] <= inside[2] and inside[1] <= site[1] <= inside[3]]
    return sorted(sites, key=lambda site: (site[0], site[1]))


# centres whose whole pad lies on the die
def pad_area(die, pad):
    half = pad // 2
    return (die[0] + half, die[1] + half, die[2] - half, die[3] - half)


# pad: points along each of the rail's column straps under the pad, within
# half a pad of the crossing, on their metal
def pad_points(site, pad, step, columns):
    x, y, direction, _ = site
    count = int(round(pad / step)) // 2
    points = []
    for (column_direction, centre), spans in sorted(columns.items()):
        if column_direction != direction:
            continue
        across = centre - (x if direction == "vertical" else y)
        if abs(across) > pad // 2:
            continue
        for index in range(-count, count + 1):
            offset = index * step
            if direction == "vertical" and covers(spans, y + offset):
                points.append((centre, y + offset))
            elif direction == "horizontal" and covers(spans, x + offset):
                points.append((x + offset, centre))
    return points


def closest_pair(sites):
    closest = math.inf
    for index, (x1, y1, *_) in enumerate(sites):
        for x2, y2, *_ in sites[index + 1:]:
            closest = min(closest, math.hypot(x2 - x1, y2 - y1))
    return closest


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path, nargs="?",
                        default=pathlib.Path("build/flow/pichincha_fec/2_pdn.def"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("signoff/pichincha_fec.power.toml"))
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the source points, um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros that the lattice is placed for")
    args = parser.parse_args()

    if not args.def_file.is_file():
        fail(f"no DEF at {args.def_file}")
    units, die, boxes = read_def(args.def_file)
    pad = round(args.pad * units)
    step = round(args.step * units)

    # The straps are denser than the bumps. Bumps take the crossings on one
    # lattice of the bump pitch for every rail, from the first rail's first
    # crossing, so the rails' bumps interleave as the straps do.
    lines = []
    summary = []
    lattice = round(args.pitch * units)
    supply_sites = {}
    crossings = {}
    for rail in RAILS:
        supply_sites[rail] = bump_sites(boxes.get(rail, []), pad_area(die, pad))
        crossings[rail] = [site[:2] for site in bump_sites(boxes.get(rail, []))]
        if not supply_sites[rail]:
            fail(f"{rail} has no crossing of its {ROW_LAYER} and {COLUMN_LAYER} straps")
    macros = read_macros(args.def_file, args.lef, units)
    worst, origin = lattice_origin(supply_sites, crossings, macros, lattice)
    if macros:
        print(f"bumps: lattice from ({um(origin[0], units)}, {um(origin[1], units)}), "
              f"every one of {len(macros)} macros within {um(worst, units)} um of a bump of its rail")
    placed = []
    for rail in RAILS + [GROUND]:
        rail_boxes = boxes.get(rail, [])
        sites = bump_sites(rail_boxes, pad_area(die, pad))
        if not sites:
            fail(f"{rail} has no crossing of its {ROW_LAYER} and {COLUMN_LAYER} straps")
        rail_origin = origin
        if rail == GROUND:
            supply_bumps = [(x, y) for _, other in placed for x, y, *_ in other]
            rail_origin = ground_origin(sites, origin, supply_bumps, macros, lattice, pad + 4 * units)
        sites = [site for site in sites
                 if (site[0] - rail_origin[0]) % lattice == 0 and (site[1] - rail_origin[1]) % lattice == 0]
        if not sites:
            fail(f"{rail} has no crossing of its {ROW_LAYER} and {COLUMN_LAYER} straps on the bump lattice")
        closest = closest_pair(sites)
        if closest < args.pitch * units - 1:
            fail(f"two {rail} bumps are {closest / units:.2f} um apart, less than {args.pitch:g} um")
        for other_rail, other in placed:
            for x1, y1, *_ in sites:
                for x2, y2, *_ in other:
                    if math.hypot(x2 - x1, y2 - y1) < pad + 4 * units:
                        fail(f"{rail} bump at ({um(x1, units)}, {um(y1, units)}) overlaps the pad of "
                             f"{other_rail} at ({um(x2, units)}, {um(y2, units)})")
        placed.append((rail, sites))
        columns = straps(rail_boxes, COLUMN_LAYER)
        points = []
        for site in sites:
            site_points = pad_points(site, pad, step, columns)
            if not site_points:
                fail(f"{rail} bump at ({um(site[0], units)}, {um(site[1], units)}) has no metal under its pad")
            points.extend(site_points)
        n_columns = len({site[0] for site in sites})
        rows = len({site[1] for site in sites})
        summary.append(f"{rail} {len(sites)} bumps ({n_columns} x {rows}), {len(points)} points")
        lines.append(f"sources.{rail} = [")
        lines.extend(f'    ["{COLUMN_LAYER}", {um(x, units)}, {um(y, units)}],' for x, y in points)
        lines.append("]")

    width = um(die[2] - die[0], units)
    height = um(die[3] - die[1], units)
    header = [
        f"# generated by scripts/bumps.py from the power grid's {args.def_file.name} (die {width} x {height} um)",
        f"# bumps at the crossings of each rail's {ROW_LAYER} and {COLUMN_LAYER} straps, "
        f"{args.pad:g} um pads fed every {args.step:g} um along each {COLUMN_LAYER} strap of their rail under them",
        "# " + "; ".join(summary),
        "",
        "[power]",
    ]
    args.out.write_text("\n".join(header + lines) + "\n")
    print(f"bumps: {args.out}: " + "; ".join(summary))


if __name__ == "__main__":
    main()
