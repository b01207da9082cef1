#!/usr/bin/env python3
"""Copy of a DEF with its first placed component moved one database unit east, for the same-layout self test."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if not moved:
            found = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x = int(found.group(2)) + 1
                line = line[:found.start()] + f"+ {found.group(1)} ( {x} {found.group(3)} )" + line[found.end():]
                moved = True
        out.write(line)
if not moved:
    sys.exit(f"{source}: no placed component")
