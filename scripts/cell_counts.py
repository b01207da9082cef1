#!/usr/bin/env python3
"""Cells and flip-flops under each instance of the top, from a netlist that keeps its hierarchy."""

import argparse
import re
from collections import Counter

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

text = re.sub(r"//.*", "", open(arguments.netlist).read())
modules = {}
for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
    children = re.findall(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    modules[name.lstrip("\\")] = [(cell.lstrip("\\"), inst.lstrip("\\")) for cell, inst in children
                                  if cell not in ("module", "input", "output", "inout", "wire", "assign")]


def count(module):
    cells = flops = 0
    for cell, _ in modules.get(module, []):
        if cell in modules:
            inner = count(cell)
            cells += inner[0]
            flops += inner[1]
        else:
            cells += 1
            flops += bool(re.match(r"(SDF|DFF|ASYNC_DFF)", cell))
    return cells, flops


rows = Counter()
registers = Counter()
for cell, inst in modules[arguments.top]:
    unit = re.sub(r"\[\d+\]|\d+$", "", inst.split(".")[0])
    if cell in modules:
        cells, flops = count(cell)
    else:
        cells, flops = 1, int(bool(re.match(r"(SDF|DFF)", cell)))
        unit = "(top-level gates)"
    rows[unit] += cells
    registers[unit] += flops

width = max(len(unit) for unit in rows)
rule = f"{'=' * width} ======= ==========="
print(rule)
print(f"{'unit':<{width}} cells   flip-flops")
print(rule)
for unit, cells in rows.most_common():
    print(f"{unit:<{width}} {cells:>7} {registers[unit]:>11}")
print(f"{'total':<{width}} {sum(rows.values()):>7} {sum(registers.values()):>11}")
print(rule)
