#!/usr/bin/env python3
"""Content stamps for make: STAMP_DIR/FILE.sha256 holds FILE's hash."""

import hashlib
import os
import sys
import tempfile


def refresh(stamp_dir, source):
    with open(source, 'rb') as handle:
        digest = hashlib.sha256(handle.read()).hexdigest() + '\n'
    stamp = f'{stamp_dir}/{source}.sha256'
    try:
        with open(stamp) as handle:
            if handle.read() == digest:
                return
        first = False
    except FileNotFoundError:
        first = True

    folder = os.path.dirname(stamp)
    os.makedirs(folder, exist_ok=True)
    descriptor, temporary = tempfile.mkstemp(dir=folder, prefix='.new.')
    with os.fdopen(descriptor, 'w') as handle:
        handle.write(digest)
    os.chmod(temporary, 0o644)

    # A new stamp takes its file's date, so that results built from the file
    # before there were stamps are not redone.
    if first:
        info = os.stat(source)
        os.utime(temporary, ns=(info.st_atime_ns, info.st_mtime_ns))
    os.replace(temporary, stamp)


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: content_stamp.py STAMP_DIR FILE...')
    failed = False
    for source in sys.argv[2:]:
        try:
            refresh(sys.argv[1], source)
        except OSError as error:
            print(f'content_stamp.py: {source}: {error.strerror}', file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
