#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports made inner wires, such as the scan outputs that the RTL lacks."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port not in names)
for name in names:
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(name)}\s*;", rf"\1wire\2 {name};", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_ports: no output {name}")
sys.stdout.write(head + ");" + body)
