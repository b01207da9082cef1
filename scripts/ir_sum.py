#!/usr/bin/env python3
"""Static IR drop of both levels summed on each rail, at the margin over the peak workload."""

import argparse
import json
import pathlib
import re
import sys

# top rail and the tile net that feeds the tiles on it
RAILS = {"VDD": "VDD", "VDD_SW": "VDD"}

PERCENT = re.compile(r"^\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")
WORKLOAD = re.compile(r"\bon the run (\S+), mode (\S+),")


class Unusable(Exception):
    pass


def read_run(path, workload, mode):
    if not path.is_file():
        raise Unusable(f"no report at {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unusable(f"{path} is not JSON ({error})")
    name = report.get("name", path.parent.name)
    verdict = report.get("verdict")
    if not verdict:
        raise Unusable(f"{path} has no verdict")
    checks = report.get("checks") or {}

    if "ir" in report.get("not_run", []):
        raise Unusable(f"{name}: the run left out ir")
    ir = checks.get("ir")
    if ir is None:
        raise Unusable(f"{name}: the report has no ir check")
    if ir.get("status") not in ("pass", "fail"):
        raise Unusable(f"{name}: ir has no result (status {ir.get('status')})")
    drops = {}
    lines = []
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        text = item.get("text", "")
        found = PERCENT.match(text)
        if not found:
            raise Unusable(f"{name}: can't read the drop of {net} from '{text}'")
        drops[net] = float(found.group(1))
        lines.append(f"  {item.get('status', '?'):4}  {item['name']}: {text}")

    # The margin is over the peak workload, so both levels' power must come from it.
    power = checks.get("power") or {}
    total = next((item for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        raise Unusable(f"{name}: the report has no power total, so its workload is unknown")
    found = WORKLOAD.search(total.get("text", ""))
    if not found:
        raise Unusable(f"{name}: can't read the workload from '{total.get('text', '')}'")
    if found.groups() != (workload, mode):
        raise Unusable(f"{name}: power is from the run {found.group(1)} in mode {found.group(2)}, "
                       f"not the peak workload {workload} in mode {mode}")

    return {"name": name, "verdict": verdict, "drops": drops, "lines": lines, "power": total["text"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=pathlib.Path, default=pathlib.Path("build/signoff/pichincha_fec/report.json"))
    parser.add_argument("--tile", type=pathlib.Path, default=pathlib.Path("build/signoff/fec_tile/report.json"))
    parser.add_argument("--scale", type=float, default=1.25, help="load over the peak workload")
    parser.add_argument("--limit", type=float, default=3.0, help="summed drop at that load, %% of the supply")
    parser.add_argument("--workload", default="test=workload", help="the bench run of the peak workload")
    parser.add_argument("--mode", default="full")
    args = parser.parse_args()

    try:
        top = read_run(args.top, args.workload, args.mode)
        tile = read_run(args.tile, args.workload, args.mode)
        for rail, tile_net in RAILS.items():
            if rail not in top["drops"]:
                raise Unusable(f"{top['name']}: ir has no drop for {rail}")
            if tile_net not in tile["drops"]:
                raise Unusable(f"{tile['name']}: ir has no drop for {tile_net}")
    except Unusable as error:
        sys.exit(f"ir_sum: FAIL: {error}")

    for run in (top, tile):
        print(f"{run['name']}: SIGNOFF {run['verdict']}, {run['power']}")
        print("\n".join(run["lines"]))
    print()

    print(f"{'rail':8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x' + format(args.scale, 'g') + ' %':>8} "
          f"{'limit %':>8}  result")
    failures = []
    for rail, tile_net in RAILS.items():
        top_drop = top["drops"][rail]
        tile_drop = tile["drops"][tile_net]
        total = top_drop + tile_drop
        scaled = total * args.scale
        result = "pass" if scaled <= args.limit + 1e-9 else "FAIL"
        if result == "FAIL":
            failures.append(f"{rail} {scaled:.3f}% over {args.limit:g}%")
        print(f"{rail:8} {top_drop:7.3f} {tile_drop:7.3f} {total:7.3f} {scaled:8.3f} {args.limit:8.2f}  {result}")

    if failures:
        sys.exit(f"ir_sum: FAIL: {', '.join(failures)} at {args.scale:g} times the peak workload")
    print(f"ir_sum: PASS: both rails within {args.limit:g}% at {args.scale:g} times the peak workload")


if __name__ == "__main__":
    main()
