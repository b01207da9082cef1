#!/usr/bin/env python3
"""Bench runs of the top with the invariant checkers bound in: run_invariants.py --work DIR --simulate CMD ..."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKERS = ["mirror_fresh_check.sv", "bist_flag_check.sv", "binds.sv"]
BANKS = 32

MIRROR_SUMMARY = re.compile(r"^mirror_fresh_check: checked (\d+) broadcast loads, (\d+) failure checks, (\d+) RMW flag reads$")
BIST_SUMMARY = re.compile(r"^bist_flag_check: \S*\.u_bank_(\d+)\.u_bist_flag_check checked (\d+) BIST reads$")
CHECKER_ERROR = re.compile(r"(mirror_fresh_check|bist_flag_check): .*(before|outside)")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--work", required=True, help="folder for the file list and logs")
    parser.add_argument("--simulate", required=True, help="simulator command line; files, --top and plusargs are appended")
    parser.add_argument("--cells", action="append", default=[], help="kit cell models that the RTL instantiates")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file of that name")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--message", default="", help="with --expect fail, a checker error must match this")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    return parser.parse_args()


def design_files(options):
    with open(os.path.join(options.root, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = [os.path.join(options.root, path) for path in design["files"]]
    models = os.path.join(options.root, "tb", "macros")
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    files += [os.path.join(options.root, path) for path in bench["files"]]
    files += options.cells + [os.path.join(HERE, name) for name in CHECKERS]

    replaced = {}
    for item in options.replace:
        original, _, copy = item.partition("=")
        if not copy or not os.path.isfile(copy):
            raise CannotRun(f"--replace {item}: no copy to simulate")
        replaced[os.path.basename(original)] = os.path.abspath(copy)
    names = {os.path.basename(path) for path in files}
    unknown = set(replaced) - names
    if unknown:
        raise CannotRun(f"--replace names files that the design does not hold: {', '.join(sorted(unknown))}")
    files = [replaced.get(os.path.basename(path), path) for path in files]

    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"file {missing[0]} not found")
    period = design["clocks"][0]["period_ns"]
    return files, bench["top"], bench["plusargs"], period


def simulate(options, files, top, plusargs, period):
    listing = os.path.join(options.work, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    name = ",".join(word.lstrip("+") for word in shlex.split(plusargs))
    log_path = os.path.join(options.work, f"{name}.log")
    command = shlex.split(options.simulate) + ["-f", listing, "--top", top, *shlex.split(plusargs),
                                               f"+cases={os.path.join(options.root, 'tests', 'cases')}",
                                               f"+period_ns={period}"]
    started = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=options.timeout)
        except FileNotFoundError:
            raise CannotRun(f"simulator {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{name}: the run passed {options.timeout} s, see {log_path}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    return name, process.returncode, lines, time.time() - started


def judge_run(name, status, lines):
    """Counts of the run, and its faults"""
    faults = [line for line in lines if CHECKER_ERROR.search(line)]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    mirror = [MIRROR_SUMMARY.match(line) for line in lines if MIRROR_SUMMARY.match(line)]
    banks = {int(found.group(1)): int(found.group(2)) for found in map(BIST_SUMMARY.match, lines) if found}
    if len(mirror) != 1:
        faults.append(f"{name}: the mirror checker printed {len(mirror)} summaries, not one")
        counts = (0, 0, 0)
    else:
        counts = tuple(int(value) for value in mirror[0].groups())
    if verdicts != ["BENCH PASS"]:
        faults.append(f"{name}: the bench ended {verdicts[-1] if verdicts else 'without a verdict'}")
    if status != 0:
        faults.append(f"{name}: the simulator exited with {status}")
    return counts, banks, faults


def main():
    options = arguments()
    os.makedirs(options.work, exist_ok=True)
    try:
        files, top, runs, period = design_files(options)
        totals, bist_runs, faults = [0, 0, 0], 0, []
        for plusargs in runs:
            name, status, lines, seconds = simulate(options, files, top, plusargs, period)
            counts, banks, run_faults = judge_run(name, status, lines)
            totals = [total + count for total, count in zip(totals, counts)]
            if banks:
                bist_runs += 1
                idle = [bank for bank in range(BANKS) if banks.get(bank, 0) == 0]
                if idle:
                    run_faults.append(f"{name}: BIST read nothing in banks {idle}")
            print(f"{name}: {seconds:.1f} s, {counts[0]} broadcast loads, {counts[1]} failure checks, "
                  f"{counts[2]} RMW flag reads, BIST reads in {len(banks)} banks, {len(run_faults)} faults")
            faults += run_faults
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"CANNOT RUN: {error}")
        return 2

    if not all(totals):
        faults.append(f"over all runs the checkers saw {totals[0]} broadcast loads, {totals[1]} failure checks "
                      f"and {totals[2]} RMW flag reads; every kind must occur")
    if bist_runs == 0:
        faults.append("no run went through BIST")
    for line in faults[:20]:
        print(line)
    if len(faults) > 20:
        print(f"... and {len(faults) - 20} more")

    if options.expect == "pass":
        print("PASS" if not faults else "FAIL")
        return 0 if not faults else 1
    matched = [line for line in faults if CHECKER_ERROR.search(line) and re.search(options.message, line)]
    if matched:
        print(f"PASS: the broken copy was caught ({matched[0].strip()})")
        return 0
    print(f"FAIL: no checker error matching '{options.message}' on the broken copy")
    return 1


if __name__ == "__main__":
    sys.exit(main())
