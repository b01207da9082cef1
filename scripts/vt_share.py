#!/usr/bin/env python3
"""SLVT share of the standard cells over all levels, against the requirements' 25%."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count_cells(path, blocks):
    """Cells of one netlist by threshold flavour, and instances of the named blocks."""
    flavours = Counter()
    instances = Counter()
    unknown = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if flavour:
                flavours[flavour.group(1)] += 1
            elif master in blocks:
                instances[master] += 1
            else:
                unknown[master] += 1
    return flavours, instances, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top level's netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block and its netlist, counted once per instance")
    parser.add_argument("--macro", action="append", default=[], help="a macro that holds no standard cells")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    blocks = dict(entry.split("=", 1) for entry in args.block)
    try:
        total, instances, unknown = count_cells(args.top, set(blocks) | set(args.macro))
        for name, path in blocks.items():
            flavours, _, block_unknown = count_cells(path, set(args.macro))
            copies = instances[name]
            if copies == 0:
                print(f"vt_share: {name} has no instance in {args.top}")
                return 2
            for flavour, count in flavours.items():
                total[flavour] += copies * count
            unknown.update(block_unknown)
    except OSError as error:
        print(f"vt_share: {error}")
        return 2

    if unknown:
        print(f"vt_share: cells of no known flavour: {', '.join(sorted(unknown)[:10])}")
        return 2
    cells = sum(total.values())
    if cells == 0:
        print("vt_share: no standard cells found")
        return 2

    share = 100.0 * total["SL"] / cells
    for flavour in ("SL", "L", "R", "SRAM"):
        print(f"{flavour:5} {total[flavour]:9,d}  {100.0 * total[flavour] / cells:5.1f}%")
    print(f"cells {cells:9,d}  SLVT share {share:.2f}% (limit {args.limit:g}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
