# Register map of an elaborated design for the unknown-value checks: yosys -q -y design_registers.py -- OPTIONS

import argparse
import fnmatch
import json
import sys

from pyosys import libyosys as ys

STORAGE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                 "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}


def hierarchy(item, name):
    text = item.get_string_attribute(ys.IdString("\\hdlname"))
    if text:
        return text.split(" ")
    return name.lstrip("\\").split(".")


def read(design, arguments, blackboxes):
    for library in arguments.liberty:
        ys.run_pass(f"read_liberty -lib {library}", design)
    options = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    ys.run_pass(f"read_slang -f {arguments.files} --top {arguments.top} --ignore-assertions {options}", design)


def port_directions(module):
    directions = {}
    for name in module.ports:
        wire = module.wire(name)
        if wire.port_output:
            directions[name.str().lstrip("\\")] = ("output", wire.width)
        elif wire.port_input:
            directions[name.str().lstrip("\\")] = ("input", wire.width)
    return directions


def bit_ranges(offsets):
    ranges = []
    for offset in sorted(offsets):
        if ranges and ranges[-1][1] == offset - 1:
            ranges[-1][1] = offset
        else:
            ranges.append([offset, offset])
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="file list, one source a line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="cell library read as black boxes")
    parser.add_argument("--macro", action="append", default=[], help="macro model kept as a black box")
    parser.add_argument("--sequential-cells", default="DFF*,DHL*,DLL*,ICG*,SDF*,ASYNC_DFF*",
                        help="cell names whose outputs count as registers")
    parser.add_argument("--switched", action="append", default=[], help="instance of a switched domain")
    parser.add_argument("--switched-module", help="module of the switched instances")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.switched and not arguments.switched_module:
        parser.error("--switched needs --switched-module")

    # Whole design, flattened by the front end
    design = ys.Design()
    read(design, arguments, arguments.macro)
    ys.run_pass("proc", design)
    top = design.top_module()

    registers = {}
    hidden_bits = 0
    for cell in top.cells_.values():
        if cell.type.str() not in STORAGE_CELLS:
            continue
        for bit in cell.getPort(ys.IdString("\\Q")).bits():
            if bit.wire is None:
                continue
            name = bit.wire.name.str()
            if name.startswith("$"):
                hidden_bits += 1
                continue
            entry = registers.setdefault(name, {"path": hierarchy(bit.wire, name), "width": bit.wire.width,
                                                "offsets": set()})
            entry["offsets"].add(bit.offset)

    written = set()
    for cell in top.cells_.values():
        if cell.type.str().startswith("$memwr"):
            written.add(cell.getParam(ys.IdString("\\MEMID")).decode_string())
    memories = []
    for name, memory in top.memories.items():
        if name.str() in written and not name.str().startswith("$"):
            memories.append({"path": hierarchy(memory, name.str()), "width": memory.width,
                             "size": memory.size, "start": memory.start_offset})

    patterns = arguments.sequential_cells.split(",")
    cells = []
    for cell in top.cells_.values():
        kind = cell.type.str().lstrip("\\")
        if cell.type.str().startswith("$"):
            continue
        macro = any(fnmatch.fnmatchcase(kind, pattern) for pattern in arguments.macro)
        sequential = any(fnmatch.fnmatchcase(kind, pattern) for pattern in patterns)
        if not (macro or sequential):
            continue
        module = design.module(cell.type)
        cells.append({"path": hierarchy(cell, cell.name.str()), "type": kind, "macro": macro,
                      "ports": port_directions(module) if module else {}})

    ports = [{"name": name, "direction": direction, "width": width}
             for name, (direction, width) in port_directions(top).items()]

    # Outputs of the switched instances, from a second read with their module closed
    switched = {}
    if arguments.switched:
        outline = ys.Design()
        read(outline, arguments, arguments.macro + [arguments.switched_module])
        outline_top = outline.top_module()
        for instance in arguments.switched:
            cell = outline_top.cell(ys.IdString("\\" + instance))
            if cell is None:
                sys.exit(f"design_registers: no instance {instance} in {arguments.top}")
            module = outline.module(cell.type)
            outputs = {name: width for name, (direction, width) in port_directions(module).items()
                       if direction == "output"}
            if not outputs:
                sys.exit(f"design_registers: instance {instance} shows no outputs")
            switched[instance] = {"module": cell.type.str().lstrip("\\"), "outputs": outputs}

    result = {
        "top": arguments.top,
        "registers": [{"path": entry["path"], "width": entry["width"], "bits": bit_ranges(entry["offsets"])}
                      for entry in registers.values()],
        "memories": memories,
        "cells": cells,
        "ports": ports,
        "hidden_register_bits": hidden_bits,
        "switched": switched,
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"design_registers: {len(registers)} registers, {sum(m['size'] for m in memories)} memory words, "
          f"{len(cells)} cells, {len(ports)} ports, {hidden_bits} unnamed register bits")


main()
