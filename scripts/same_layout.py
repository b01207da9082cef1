#!/usr/bin/env python3
"""A kept layout against the one it keeps: the same bytes in each pair of files."""

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The first line that differs, for the report
def first_difference(start, final):
    with open(start, "rb") as left, open(final, "rb") as right:
        for number, (one, other) in enumerate(zip(left, right), 1):
            if one != other:
                return number, one.decode(errors="replace").rstrip(), other.decode(errors="replace").rstrip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("START", "FINAL"),
                        help="a file of the start layout and the same file of the final one")
    args = parser.parse_args()

    failed = False
    for start, final in args.pair:
        start, final = pathlib.Path(start), pathlib.Path(final)
        missing = [str(path) for path in (start, final) if not path.is_file() or path.stat().st_size == 0]
        if missing:
            print(f"same layout: missing or empty {', '.join(missing)}")
            failed = True
            continue
        if start.resolve() == final.resolve():
            print(f"same layout: {start} is compared with itself")
            failed = True
            continue
        start_digest, final_digest = digest(start), digest(final)
        if start_digest == final_digest:
            print(f"same: {final} equals {start} (sha256 {final_digest})")
            continue
        failed = True
        print(f"DIFFERS: {final} (sha256 {final_digest}) from {start} (sha256 {start_digest})")
        difference = first_difference(start, final)
        if difference:
            number, one, other = difference
            print(f"    line {number}: {one[:120]!r} became {other[:120]!r}")
        else:
            print("    one file is a prefix of the other")

    print(f"same layout: {'FAIL' if failed else 'pass'}, {len(args.pair)} pairs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
