"""Faults put into a copy of a placed netlist, for the scan shift check to fail on"""

import re

from chains import plain
from netlist import matches


class FaultError(Exception):
    pass


def statement(text, name):
    written = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    start = text.find(" " + written)
    if start < 0:
        raise FaultError(f"no instance {name}")
    return start, text.index(";", start) + 1


def pin_span(text, name, pin):
    start, end = statement(text, name)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if match is None:
        raise FaultError(f"no pin {pin} on {name}")
    return match.start(1), match.end(1)


def replace(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def swap_scan_inputs(text, first, second):
    first_pin = pin_span(text, first, "SI")
    second_pin = pin_span(text, second, "SI")
    first_net, second_net = text[slice(*first_pin)], text[slice(*second_pin)]
    note = f"SI of {first} and {second} swapped"
    return replace(text, [(*first_pin, second_net), (*second_pin, first_net)]), note


def stop_clock(text, flop):
    start, end = pin_span(text, flop, "CLK")
    return replace(text, [(start, end, "1'b0")]), f"CLK of {flop} tied low"


def without_test_mode(text, level, register):
    """Each gate that combines test_mode with the register gets the value it has out of test mode"""
    edits = []
    names = []
    for instance in level.module.instances:
        directions = level.library.pins(instance.master)
        sources = {pin: level.source_of(nets[0]) for pin, nets in instance.pins.items()
                   if directions.get(pin) == "input" and len(nets) == 1}
        if not any(source and matches(source, [register]) for source, _ in sources.values()):
            continue
        for pin, (source, parity) in sources.items():
            if source == "test_mode":
                edits.append((*pin_span(text, plain(instance.name), pin), f"1'b{parity}"))
                names.append(f"{plain(instance.name)}.{pin}")
    if not edits:
        raise FaultError(f"no gate combines test_mode with {register}")
    return replace(text, edits), f"test_mode at {', '.join(names)} tied to its value out of test mode"


def cross_domains(text, level):
    """The first scan input of an always-on block and of a switched block trade their nets"""
    blocks = [instance for instance in level.module.instances if instance.master in level.blocks]
    always_on = [instance for instance in blocks if level.domain(plain(instance.name)) == "always-on"]
    switched = [instance for instance in blocks if level.domain(plain(instance.name)) == "switched"]
    if not always_on or not switched:
        raise FaultError("no always-on and switched blocks to cross")
    edits = []
    firsts = []
    for instance in (always_on[-1], switched[0]):
        start, end = pin_span(text, plain(instance.name), level.scan_in)
        match = re.compile(r"\{?\s*([^,{}\s]+)").match(text, start, end)
        edits.append([match.start(1), match.end(1)])
        firsts.append(match.group(1))
    edits[0].append(firsts[1])
    edits[1].append(firsts[0])
    names = f"{plain(always_on[-1].name)} and {plain(switched[0].name)}"
    return replace(text, [tuple(edit) for edit in edits]), f"first scan inputs of {names} swapped"


def end_on_synchronizer(text, level, flop, following, synchronizers):
    """The chain leaves the flop for the first stage of a synchronizer instead of the following flop"""
    stages = [plain(instance.name) for instance in level.module.instances
              if matches(plain(instance.name), synchronizers) and "first" in instance.name
              and "D" in instance.pins]
    if not stages:
        raise FaultError("no synchronizer first stage")
    start, end = pin_span(text, following, "SI")
    net = text[start:end]
    data = pin_span(text, stages[0], "D")
    note = f"{stages[0]} takes the scan path after {flop} instead of {following}"
    return replace(text, [(start, end, "1'b0"), (*data, net)]), note
