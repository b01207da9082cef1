#!/usr/bin/env python3
"""Damaged copies of a level's views, which the abstract check must refuse."""

import argparse
import re
import sys


def move_pin(lines, pin, east, north):
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
            lines[index] = re.sub(r"RECT.*;", f"RECT  {x_low + east:g} {y_low + north:g} {x_high + east:g} {y_high + north:g} ;", line)
            moved += 1
    if not moved:
        sys.exit(f"damage: no shape of pin {pin}")
    return lines


def shift_arc(lines, pin, arc, amount):
    state = "pin"
    for index, line in enumerate(lines):
        if state == "pin" and re.match(rf'\s*pin\("{re.escape(pin)}"\)', line):
            state = "arc"
        elif state == "arc" and re.match(r'\s*pin\("', line):
            break
        elif state == "arc" and f"timing_type : {arc};" in line:
            state = "table"
        elif state == "table" and "values(" in line:
            state = "values"
        if state == "values":
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + amount:g}", line)
            if line.rstrip().endswith(");"):
                return lines
    sys.exit(f"damage: no {arc} arc on pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "lib"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--move", type=float, nargs=2, default=[0.0, 0.5], metavar=("EAST", "NORTH"),
                        help="um, for a LEF pin")
    parser.add_argument("--arc", default="setup_rising", help="timing type, for a Liberty arc")
    parser.add_argument("--add", type=float, default=40.0, help="ps added to the arc's first table")
    arguments = parser.parse_args()
    lines = open(arguments.source).read().split("\n")
    if arguments.kind == "lef":
        lines = move_pin(lines, arguments.pin, *arguments.move)
    else:
        lines = shift_arc(lines, arguments.pin, arguments.arc, arguments.add)
    open(arguments.copy, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
