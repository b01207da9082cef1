#!/usr/bin/env python3
"""Show that a level's stages time each mode from that mode's constraints alone.

For every ordered pair of modes (A, B) a session reads A and then B the way
the stages switch modes, and writes the constraints. They must equal those of
a session that reads B alone. With --expect-differ the check passes only if
some pair differs, which shows that a plain reread of the constraints is
caught.
"""

import argparse
import collections
import concurrent.futures
import os
import shlex
import subprocess
import sys
from pathlib import Path


def session(args, order, name):
    work = Path(args.work)
    sdc = work / f"{name}.sdc"
    log = work / f"{name}.log"
    env = dict(os.environ, IN_DB=args.db, MODE_ORDER=" ".join(order), READ_MODE=args.read_mode,
               MODE_PROCS=args.procs or "", SDC_OUT=str(sdc), NUM_CORES="1")
    env.pop("STAGE_CORNERS", None)
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(args.pnr) + ["scripts/mode_constraints.tcl"],
                                env=env, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not sdc.exists():
        raise RuntimeError(f"session {name} failed (exit {result.returncode}), see {log}")
    lines = [line.strip() for line in sdc.read_text().splitlines()]
    commands = sorted(line for line in lines if line and not line.startswith("#"))
    if not any(line.startswith("create_clock") for line in commands):
        raise RuntimeError(f"session {name} wrote no clock, see {sdc}")
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--read-mode", required=True)
    parser.add_argument("--procs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-differ", action="store_true")
    args = parser.parse_args()
    if len(args.modes) < 2:
        sys.exit("mode constraints: at least two modes are needed")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    jobs = {(mode,): (mode, mode) for mode in args.modes}
    for first in args.modes:
        for second in args.modes:
            if first != second:
                jobs[(first, second)] = (first, second)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {key: pool.submit(session, args, order, "_".join(order)) for key, order in jobs.items()}
        written = {key: future.result() for key, future in futures.items()}

    differing = 0
    for key, commands in written.items():
        if len(key) == 1:
            continue
        alone = written[(key[1],)]
        extra = sorted((collections.Counter(commands) - collections.Counter(alone)).elements())
        missing = sorted((collections.Counter(alone) - collections.Counter(commands)).elements())
        if extra or missing:
            differing += 1
            print(f"{key[1]} read after {key[0]}: {len(extra)} lines more, {len(missing)} fewer than {key[1]} alone")
            for line in extra[:5]:
                print(f"  + {line}")
            for line in missing[:5]:
                print(f"  - {line}")
        else:
            print(f"{key[1]} read after {key[0]}: equal to {key[1]} alone ({len(commands)} lines)")

    pairs = len(written) - len(args.modes)
    if args.expect_differ:
        if differing == 0:
            sys.exit(f"mode constraints: FAIL, no pair differs, although the reread is expected to leave constraints behind")
        print(f"mode constraints: {differing} of {pairs} pairs differ, as expected")
    elif differing:
        sys.exit(f"mode constraints: FAIL, {differing} of {pairs} pairs differ from the mode read alone")
    else:
        print(f"mode constraints: PASS, {pairs} pairs equal the mode read alone")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        sys.exit(f"mode constraints: FAIL, {error}")
