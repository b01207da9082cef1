#!/usr/bin/env python3
"""A level's power at the workload by group, and by unit, from its sign-off run."""

import argparse
import collections
import json
import pathlib
import re
import sys

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]


def unit_of(instance, depth):
    parts = re.split(r"[./]", instance)
    if len(parts) == 1 or not parts[0].startswith(("u_", "g_")):
        return "cells named by synthesis or layout, no unit in the name"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="the level's sign-off folder")
    parser.add_argument("--units", action="store_true", help="also the power of each unit, from power/instances.tsv")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [group for group in GROUPS + [""] if f"{group + '_' if group else ''}power_mw" not in figures]
    if missing:
        sys.exit(f"power groups: {args.run}/report.json has no power figure for {', '.join(missing)}")
    total = figures["power_mw"]
    print(f"{report['name']}, verdict {report['verdict']}, workload {figures.get('workload_ns', 0):.1f} ns")
    print(f"{'group':16} {'mW':>9} {'share':>7}")
    for group in GROUPS:
        value = figures[f"{group}_power_mw"]
        print(f"{group:16} {value:9.3f} {100 * value / total:6.1f}%")
    print(f"{'total':16} {total:9.3f}")

    if args.units:
        path = args.run / "power" / "instances.tsv"
        rows = path.read_text().splitlines()
        header = rows[0].split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power groups: {path} has an unknown header: {rows[0]}")
        column = header.index("total_w")
        units = collections.Counter()
        for line in rows[1:]:
            fields = line.split("\t")
            units[unit_of(fields[0], args.depth)] += float(fields[column]) * 1000
        summed = sum(units.values())
        if summed > total * 1.001 or summed <= 0:
            sys.exit(f"power groups: the instances sum to {summed:.3f} mW against {total:.3f} mW")
        # Sign-off adds each hardened block's own run and the configured
        # macro power on top of what the instances' Liberty gives.
        units["added by sign-off: blocks' own runs and power.macro_mw"] = total - summed
        print(f"\n{'unit':56} {'mW':>9} {'share':>7}")
        for unit, value in units.most_common():
            print(f"{unit:56} {value:9.3f} {100 * value / total:6.1f}%")
        print(f"{'sum':56} {sum(units.values()):9.3f}")


if __name__ == "__main__":
    main()
