#!/usr/bin/env python3
"""Worst setup slack at the slow corner and worst hold slack at the fast one, by mode and path group, against the margins."""

import argparse
import pathlib
import re
import sys

HEADING = re.compile(r"^path group (.+)$")
COLUMNS = re.compile(r"^\s*slack\s+required\s+arrival\s+endpoint, from startpoint$")
ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+) \(([^)]*)\), from (\S+) \(([^)]*)\)$")
LIST_LENGTH = 10


def read_lists(path, mode, corner, check):
    """The report's lists as {heading: [(slack, endpoint), ...]}, or ValueError on anything unexpected."""
    lines = path.read_text().splitlines()
    if not lines or not re.match(rf"\S+, mode {re.escape(mode)}, {check} at the {corner} corner, wires ", lines[0]):
        raise ValueError(f"the first line does not name mode {mode}, {check} at the {corner} corner")
    if not lines[-1:] == ["end of report"]:
        raise ValueError("the report is cut short")

    lists = {}
    rows = None
    for number, line in enumerate(lines[1:-1], start=2):
        if not line.strip() or COLUMNS.match(line):
            continue
        heading = HEADING.match(line)
        if heading:
            if heading.group(1) in lists:
                raise ValueError(f"line {number}: path group {heading.group(1)} comes twice")
            rows = lists[heading.group(1)] = []
            continue
        row = ROW.match(line)
        if not row or rows is None:
            raise ValueError(f"line {number}: cannot read {line.strip()!r}")
        rows.append((float(row.group(1)), row.group(4)))

    if not lists:
        raise ValueError(f"no {check} path group")
    for heading, rows in lists.items():
        slacks = [slack for slack, _ in rows]
        if not 1 <= len(rows) <= LIST_LENGTH:
            raise ValueError(f"path group {heading} lists {len(rows)} endpoints")
        if slacks != sorted(slacks):
            raise ValueError(f"path group {heading} is not sorted by slack")
    return lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="least setup slack at the slow corner, ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="least hold slack at the fast corner, ps")
    args = parser.parse_args()

    failures = []
    print(f"{'mode':10} {'check':6} {'slack':>9}  {'path group':36} endpoint")
    for mode in args.modes:
        for corner, check, margin in (("slow", "setup", args.setup_margin), ("fast", "hold", args.hold_margin)):
            path = args.folder / f"{mode}_{corner}.rpt"
            try:
                lists = read_lists(path, mode, corner, check)
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {check}: {path}: {error}")
                continue
            for heading, rows in sorted(lists.items(), key=lambda item: item[1][0][0]):
                slack, endpoint = rows[0]
                print(f"{mode:10} {check:6} {slack:9.2f}  {heading:36} {endpoint}")
                if slack < margin:
                    failures.append(f"{mode}: {check} slack {slack:.2f} ps at {endpoint} ({heading}), under {margin:+.0f} ps")

    if failures:
        print("\n".join(["WORST ENDPOINTS FAIL"] + failures))
        return 1
    print(f"WORST ENDPOINTS PASS (setup at least {args.setup_margin:+.0f} ps, hold at least {args.hold_margin:+.0f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
