#!/usr/bin/env python3
"""Proves hand-written mutants of RTL modules equal to the originals, or shows them different."""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

EXPECTATIONS = ("equivalent", "different")

# Exit status of one check, as the proof recipe leaves it
STATUS_WORDS = {0: "equivalent", 1: "different", 2: "undecided"}


class CannotRun(Exception):
    pass


def read_cases(path):
    if not path.is_file():
        raise CannotRun(f"no case list at {path}")
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 5)
        if len(fields) < 6:
            raise CannotRun(f"{path}:{number}: expected name, module, expectation, patch, assumptions and text")
        name, module, expect, patch, assumptions, note = fields
        if expect not in EXPECTATIONS:
            raise CannotRun(f"{path}:{number}: expectation '{expect}' is neither of {', '.join(EXPECTATIONS)}")
        constants = [] if assumptions == "-" else assumptions.split(",")
        for constant in constants:
            if "=" not in constant or constant.split("=", 1)[1] not in ("0", "1"):
                raise CannotRun(f"{path}:{number}: assumption '{constant}' is not NAME=0 or NAME=1")
        cases.append({"name": name, "module": module, "expect": expect, "patch": path.parent / patch,
                      "constants": constants, "note": note})
    if not cases:
        raise CannotRun(f"{path} holds no case")
    return cases


def design_files(root):
    design = json.loads((root / "design.json").read_text())
    return design["files"]


# A copy of every RTL file, with the case's patch applied and seen to change a file
def make_mutant(case, root, files, work):
    mutant = work / "mutant"
    shutil.rmtree(mutant, ignore_errors=True)
    for name in files:
        target = mutant / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / name, target)
    if not case["patch"].is_file():
        raise CannotRun(f"{case['name']}: no patch at {case['patch']}")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(mutant), "-i",
                             str(case["patch"].resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{case['name']}: the patch does not apply\n{result.stdout}{result.stderr}")
    changed = [name for name in files if (mutant / name).read_bytes() != (root / name).read_bytes()]
    if not changed:
        raise CannotRun(f"{case['name']}: the patch changes no RTL file")
    return [str(mutant / name) for name in files], changed


def read_status(work, side):
    path = work / f"{side}.status"
    try:
        status = int(path.read_text().strip())
    except (OSError, ValueError):
        raise CannotRun(f"{work.name}: the {side} check left no status in {path}")
    if status not in STATUS_WORDS:
        raise CannotRun(f"{work.name}: the {side} check could not run (status {status}): "
                        f"{last_line(work / f'{side}.log')}")
    return status


def last_line(path):
    try:
        lines = path.read_text(errors="replace").strip().splitlines()
    except OSError:
        return "(no log)"
    return lines[-1] if lines else "(empty log)"


def judge(case, golden, mutant):
    if mutant != 0:
        return False, f"the mutant RTL and its netlist were not proved equal ({STATUS_WORDS[mutant]})"
    if case["expect"] == "equivalent":
        if golden == 0:
            return True, "proved equivalent"
        return False, f"golden against mutant: {STATUS_WORDS[golden]}"
    if golden == 1:
        return True, "found different, as expected"
    return False, f"golden against mutant: {STATUS_WORDS[golden]}, where a difference was expected"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--expect", choices=EXPECTATIONS, required=True)
    parser.add_argument("--prove", required=True, help="command that runs one proof, given PROOF_* variables")
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    root = Path.cwd()
    try:
        cases = [case for case in read_cases(args.cases) if case["expect"] == args.expect]
        if args.only:
            cases = [case for case in cases if case["name"] in args.only]
        if not cases:
            raise CannotRun(f"no {args.expect} case to run")
        files = design_files(root)
    except CannotRun as error:
        print(f"mutant proofs: {error}")
        return 2

    # The equivalence checker refuses paths through links
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    status = 0
    for case in cases:
        work = out / case["name"]
        work.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        try:
            mutant_files, changed = make_mutant(case, root, files, work)
            command = shlex.split(args.prove) + [
                f"PROOF_DIR={work}",
                f"PROOF_TOP={case['module']}",
                f"PROOF_GOLDEN={' '.join(str(root / name) for name in files)}",
                f"PROOF_MUTANT={' '.join(mutant_files)}",
                f"PROOF_CONSTANTS={' '.join(case['constants'])}",
            ]
            result = subprocess.run(command)
            if result.returncode != 0:
                raise CannotRun(f"{case['name']}: the proof recipe stopped with status {result.returncode}")
            golden = read_status(work, "golden")
            mutant = read_status(work, "mutant")
            passed, verdict = judge(case, golden, mutant)
        except CannotRun as error:
            print(f"mutant proofs: {error}")
            passed, verdict, changed = None, "could not run", []
        seconds = time.monotonic() - start
        if passed is None:
            status = 2
        elif not passed and status == 0:
            status = 1
        assumptions = ", ".join(case["constants"]) or "none"
        rows.append(f"{case['name']:24} {case['module']:19} {assumptions:14} {seconds:6.0f} s  "
                     f"{'PASS' if passed else 'FAIL'}  {verdict}")
        print(rows[-1], flush=True)
        if passed is not None:
            print(f"    {', '.join(changed)}: {case['note']}")
            print(f"    golden: {last_line(work / 'golden.log')}")

    title = "MUTANT PROOFS" if args.expect == "equivalent" else "MUTANT PROOFS SELFTEST"
    summary = f"{title} PASS" if status == 0 else f"{title} FAIL"
    (out / f"{args.expect}.txt").write_text("\n".join(rows + [summary]) + "\n")
    print(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
