#!/usr/bin/env python3
"""Heat map of global route congestion over the floorplan of a level."""

import argparse
import csv
import math
import re

import numpy as np
import klayout.db as db

from layout_picture import Floorplan, Overlay, blend, draw_floorplan, hex_color, placed_box, read_lef_blocks

# dark purple through red and orange to pale yellow
HEAT = [(0.40, 0.10, 0.60), (0.85, 0.15, 0.35), (1.00, 0.55, 0.05), (1.00, 1.00, 0.65)]
DIE_GREY = 0.13
MACRO_GREY = 0.26
STEPS = 48


def heat_color(share):
    """Colour of a value scaled to 0..1."""
    position = min(max(share, 0.0), 1.0) * (len(HEAT) - 1)
    index = min(int(position), len(HEAT) - 2)
    part = position - index
    return tuple(low + (high - low) * part for low, high in zip(HEAT[index], HEAT[index + 1]))


def read_overflow(path):
    """Gcells of a congestion report: box in um and tracks over capacity, both directions added."""
    gcells = {}
    numbers = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            numbers = None
        elif line.startswith("comment:"):
            numbers = {key: int(value) for key, value in re.findall(r"(\w+):(-?\d+)", line)}
        elif line.startswith("bbox") and numbers:
            key = tuple(float(value) for value in re.findall(r"-?\d+\.?\d*", line)[:4])
            gcells[key] = gcells.get(key, 0) + numbers["usage"] - numbers["capacity"]
            numbers = None
    return gcells


def read_usage(path):
    """Gcells of a heat map dump (x0, y0, x1, y1, value in %)."""
    gcells = {}
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            x1, y1, x2, y2, value = (float(field) for field in row[:5])
            gcells[(x1, y1, x2, y2)] = value
    return gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route, or a per-gcell usage dump with --usage")
    parser.add_argument("--usage", action="store_true", help="the input is a per-gcell usage dump in CSV")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed stage: die, regions, macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros, for their outlines")
    parser.add_argument("--power-domain", action="append", default=[], metavar="REGION=SUPPLY",
                        help="a DEF region that is a power domain, with its supply")
    parser.add_argument("--sram", default="fakeregfile_*", help="pattern of the SRAM macros' names")
    parser.add_argument("--bin", type=float, default=6, help="side of a heat map bin in pixels, at least one gcell")
    parser.add_argument("--title", default="global route", help="start of the title line")
    parser.add_argument("--size", type=int, default=900, help="longer side of the die in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    block_sizes = read_lef_blocks(args.lef)
    floorplan = Floorplan(args.def_file, set(block_sizes))
    die = floorplan.die
    domains = dict(entry.split("=", 1) for entry in args.power_domain)
    gcells = read_usage(args.report) if args.usage else read_overflow(args.report)
    if not gcells:
        raise SystemExit(f"{args.report}: no gcells")

    pixel = max(die.width(), die.height()) / args.size
    columns = int(math.ceil(die.width() / pixel))
    rows = int(math.ceil(die.height() / pixel))
    picture = np.empty((3, rows, columns))
    for channel in range(3):
        picture[channel] = DIE_GREY

    def window(box):
        x0 = max(0, int(round((box.left - die.left) / pixel)))
        x1 = min(columns, max(x0 + 1, int(round((box.right - die.left) / pixel))))
        y0 = max(0, int(round((box.bottom - die.bottom) / pixel)))
        y1 = min(rows, max(y0 + 1, int(round((box.top - die.bottom) / pixel))))
        return np.s_[y0:y1, x0:x1]

    # macros as grey blocks under the heat
    for _, master, x, y, orientation in floorplan.macros:
        blend(picture, (MACRO_GREY,) * 3, 1.0, window(placed_box(block_sizes[master], x, y, orientation)))

    # Gcells are gathered into square bins of whole gcells, a few pixels a
    # side, and each bin shows the mean over its gcells, so that a bin of
    # one overflowing gcell among many is pale.
    gcell = float(np.median([x2 - x1 for x1, _, x2, _ in gcells]))
    per_bin = max(1, int(round(args.bin * pixel / gcell)))
    side = per_bin * gcell
    bins = {}
    for (x1, y1, _, _), value in gcells.items():
        key = (int((x1 - die.left + gcell / 2) // side), int((y1 - die.bottom + gcell / 2) // side))
        bins[key] = bins.get(key, 0.0) + value
    means = {key: total / per_bin ** 2 for key, total in bins.items()}
    top = max(means.values())
    if args.usage:
        top = max(top, 100.0)
    for (column, row), mean in means.items():
        if mean <= 0:
            continue
        box = db.DBox(die.left + column * side, die.bottom + row * side,
                      die.left + (column + 1) * side, die.bottom + (row + 1) * side)
        blend(picture, heat_color(mean / top), 0.92, window(box))

    overlay = Overlay(pixel)
    line = pixel
    draw_floorplan(overlay, floorplan, block_sizes, domains, args.sram)

    # colour scale in the legend
    unit = "usage, % of capacity" if args.usage else "overflow in tracks, mean per gcell"
    legend_left = die.right + 40 * line
    overlay.draw_legend(legend_left, die.top)
    scale_top = die.top - (len(overlay.legend_entries) * 28 + 70) * line
    overlay.text(unit, legend_left, scale_top, 16, valign=2)
    bar_height = 240 * line
    for step in range(STEPS):
        share = (step + 0.5) / STEPS
        bottom = scale_top - 10 * line - bar_height + step * bar_height / STEPS
        overlay.box((hex_color(heat_color(share)), 1, 0),
                    db.DBox(legend_left, bottom, legend_left + 28 * line, bottom + bar_height / STEPS), filled=True)
    for share in (0.0, 0.5, 1.0):
        y = scale_top - 10 * line - bar_height + share * bar_height
        overlay.text(f"{share * top:.2f}".rstrip("0").rstrip("."), legend_left + 38 * line, y, 16, valign=1)
    right = legend_left + 10 * line + overlay.text_width(unit, 16)

    # titles
    if args.usage:
        title = f"{args.title}: usage of every gcell"
        summary = f"{len(gcells)} gcells in bins of {per_bin} x {per_bin} gcells ({side:.2f} um)"
    else:
        title = f"{args.title}: overflowing gcells only"
        summary = (f"{len(gcells)} gcells, {sum(gcells.values())} tracks over capacity, "
                   f"in bins of {per_bin} x {per_bin} gcells ({side:.2f} um)")
    overlay.text(title, die.left, die.top + 60 * line, 24, valign=1)
    overlay.text(summary, die.left, die.top + 24 * line, 15, valign=1)
    text_right = die.left + 20 * line + max(overlay.text_width(summary, 15), overlay.text_width(title, 24))
    frame = db.DBox(die.left - 20 * line, die.bottom - 20 * line, max(right, text_right), die.top + 82 * line)
    width, height = overlay.render(args.output, picture, die.p1, pixel, frame)
    print(f"{args.output}: {width} x {height} px, {len(gcells)} gcells in {len(means)} bins, highest bin {top:.2f}")


if __name__ == "__main__":
    main()
