#!/usr/bin/env python3
"""Damaged copies of a final netlist, which the anchor-flag check must refuse."""

import argparse
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
STATEMENT_HEAD = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def stop(message):
    sys.exit(f"damage: {message}")


def written(name):
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"^ *\S+ +" + re.escape(written(name)) + r" *\(", text, re.M)
    if not match:
        stop(f"no instance {name}")
    end = re.compile(r"\)\s*;").search(text, match.end())
    return match.start(), end.end()


def pin_span(text, start, end, pin):
    match = re.compile(r"\.(\\?)" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        stop(f"no pin {pin} on the instance at offset {start}")
    close = text.index(")", match.end())
    return match.end(), close


def bus_elements(expression):
    body = expression.strip()
    if not (body.startswith("{") and body.endswith("}")):
        stop(f"not a concatenation: {body[:40]}")
    return [element.strip() for element in body[1:-1].split(",")]


def connection(text, instance, pin, bit=None):
    start, end = instance_span(text, instance)
    low, high = pin_span(text, start, end, pin)
    if bit is None:
        return low, high, text[low:high].strip()
    elements = bus_elements(text[low:high])
    if bit >= len(elements):
        stop(f"{instance}/{pin} has {len(elements)} bits, no bit {bit}")
    position = len(elements) - 1 - bit
    for element in re.finditer(r"[^{},\s][^{},]*", text[low:high]):
        if position == 0:
            return low + element.start(), low + element.start() + len(element.group().rstrip()), elements[len(elements) - 1 - bit]
        position -= 1
    stop(f"bit {bit} of {instance}/{pin} not found")


def flag_net(text, flag):
    bank, bit = (int(part) for part in flag.split(":"))
    return connection(text, f"u_bank_{bank}.u_macro", "rdata_out", bit)[2]


def connected_instance(text, net):
    token = re.escape(net.rstrip()) + (r"(?=\s)" if net.startswith("\\") else r"(?![\w$\[])")
    for match in re.finditer(r"(?<![\w$\\.\[])" + token, text):
        start = text.rfind(";", 0, match.start()) + 1
        head = STATEMENT_HEAD.match(text, start)
        if not head or head.group(1) in ("wire", "input", "output", "inout"):
            continue
        name = head.group(2).lstrip("\\")
        if re.fullmatch(r"u_bank_\d+\.u_macro", name):
            continue
        return name
    stop(f"no instance connected to {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["connect", "recell", "remove"])
    parser.add_argument("source")
    parser.add_argument("copy")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--instance")
    target.add_argument("--connected-to", metavar="NET")
    target.add_argument("--connected-to-flag", metavar="BANK:BIT")
    parser.add_argument("--pin")
    parser.add_argument("--bit", type=int)
    net = parser.add_mutually_exclusive_group()
    net.add_argument("--net")
    net.add_argument("--flag", metavar="BANK:BIT", help="the anchor-flag net of a bank")
    parser.add_argument("--vt", help="threshold tag that recell puts on the cell")
    options = parser.parse_args()

    with open(options.source) as stream:
        text = stream.read()

    if options.instance:
        instance = options.instance
    elif options.connected_to:
        instance = connected_instance(text, options.connected_to)
    else:
        instance = connected_instance(text, flag_net(text, options.connected_to_flag))

    if options.action == "connect":
        if not options.pin or not (options.net or options.flag):
            stop("connect needs --pin and --net or --flag")
        new = options.net if options.net else flag_net(text, options.flag)
        low, high, old = connection(text, instance, options.pin, options.bit)
        if old == new:
            stop(f"{instance}/{options.pin} is already on {new}")
        text = text[:low] + new + text[high:]
        print(f"damage: {instance}/{options.pin}{'' if options.bit is None else f'[{options.bit}]'} moved from {old} to {new}")
    elif options.action == "recell":
        start, _ = instance_span(text, instance)
        head = STATEMENT_HEAD.match(text, start)
        cell = head.group(1)
        renamed = re.sub(r"_ASAP7_75t_[A-Z]+$", f"_ASAP7_75t_{options.vt}", cell)
        if not options.vt or renamed == cell:
            stop(f"cell {cell} of {instance} not renamed")
        text = text[:head.start(1)] + renamed + text[head.end(1):]
        print(f"damage: {instance} is now a {renamed}, was a {cell}")
    else:
        start, end = instance_span(text, instance)
        text = text[:start] + text[end:]
        print(f"damage: {instance} removed")

    with open(options.copy, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
