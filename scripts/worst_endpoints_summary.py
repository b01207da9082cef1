#!/usr/bin/env python3
"""Worst setup slack at the slow corner and worst hold slack at the fast one, every mode, against the margins."""

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(\S+) .*\s(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def sections(text):
    found = {}
    for check in ("setup", "hold"):
        part = re.search(rf"^ten worst {check} endpoints$(.*?)(?=^ten worst |^end of report)", text, re.M | re.S)
        if not part:
            raise ValueError(f"no section of {check} endpoints")
        rows = [ROW.match(line.strip()) for line in part.group(1).splitlines()]
        found[check] = [(row.group(1), float(row.group(2))) for row in rows if row]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-margin", type=float, required=True, help="least setup slack at the slow corner, ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="least hold slack at the fast corner, ps")
    args = parser.parse_args()

    failures = []
    print(f"{'mode':10} {'setup, slow':>12} {'hold, fast':>12}  worst endpoints")
    for mode in args.modes:
        worst = {}
        for corner, check, margin in (("slow", "setup", args.setup_margin), ("fast", "hold", args.hold_margin)):
            path = args.folder / f"{mode}_{corner}.rpt"
            try:
                text = path.read_text()
                if not text.rstrip().endswith("end of report"):
                    raise ValueError("the report is cut short")
                rows = sections(text)[check]
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: {path}: {error}")
                continue
            if not rows:
                failures.append(f"{mode} {corner}: no {check} endpoint in {path}")
                continue
            endpoint, slack = min(rows, key=lambda row: row[1])
            worst[check] = (slack, endpoint)
            if slack < margin:
                failures.append(f"{mode}: {check} slack {slack:.2f} ps at {endpoint}, under {margin:+.0f} ps")
        setup = f"{worst['setup'][0]:.2f}" if "setup" in worst else "-"
        hold = f"{worst['hold'][0]:.2f}" if "hold" in worst else "-"
        names = ", ".join(worst[check][1] for check in ("setup", "hold") if check in worst)
        print(f"{mode:10} {setup:>12} {hold:>12}  {names}")

    if failures:
        print("\n".join(["WORST ENDPOINTS FAIL"] + failures))
        return 1
    print(f"WORST ENDPOINTS PASS (setup at least {args.setup_margin:+.0f} ps, hold at least {args.hold_margin:+.0f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
