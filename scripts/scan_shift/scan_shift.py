#!/usr/bin/env python3
"""Scan shift simulation of a placed level through every chain"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

import faults
from chains import Level, plain
from netlist import Library, NetlistError, matches, parse

PASS, FAIL, CANNOT_RUN = 0, 1, 2

PREFIX = "0011" * 4
SUFFIX = "0011" * 4


class CannotRun(Exception):
    pass


def pattern(index):
    # The marker carries the chain number, so that two swapped chains of equal length still differ
    return PREFIX + "1110" + format(index, "05b") + "0111" + SUFFIX


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's own placed netlist")
    parser.add_argument("--cells", action="append", default=[], help="cell model files (globs)")
    parser.add_argument("--models", action="append", default=[], help="behavioural models of macros (globs)")
    parser.add_argument("--work", required=True, help="folder for the bench and its results")
    parser.add_argument("--simulate", help="simulator command line; the bench and --top are appended")
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--period", type=float, default=10.0, help="clock period in ns")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value (scan_en and test_mode are held at 1)")
    parser.add_argument("--toggle", action="append", default=[], metavar="PORT:CYCLES",
                        help="input inverted every CYCLES cycles while shifting")
    parser.add_argument("--switched", default="", help="instances of the switched domain (globs)")
    parser.add_argument("--through", default="", help="gate instances that a chain may pass (globs)")
    parser.add_argument("--synchronizers", default="*_sync.*", help="synchronizer stages (globs)")
    parser.add_argument("--watch", action="append", default=[], metavar="GLOB",
                        help="register that must toggle while shifting")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--selftest", action="store_true", help="also run broken copies, which must fail")
    return parser.parse_args()


def files_of(patterns):
    found = []
    for item in patterns:
        matched = sorted(glob.glob(item))
        if not matched:
            raise CannotRun(f"no file matches {item}")
        found += matched
    return found


def trace(options, library):
    started = time.time()
    blocks = {}
    block_netlists = []
    block_modules = []
    for entry in options.block:
        name, _, path = entry.partition("=")
        modules = parse(path)
        if name not in modules:
            raise CannotRun(f"{path} holds no module {name}")
        library.add_module(modules[name])
        level = Level(modules[name], library, synchronizers=options.synchronizers.split())
        level.chains = level.trace()
        blocks[name] = level
        block_netlists.append(path)
        block_modules.append(modules[name])

    modules = parse(options.netlist)
    if options.top not in modules:
        raise CannotRun(f"{options.netlist} holds no module {options.top}")
    top = modules[options.top]
    level = Level(top, library, blocks=blocks, through=options.through.split(),
                  synchronizers=options.synchronizers.split(), switched=options.switched.split())
    chains = level.trace()
    errors = level.errors + [f"{name}: {error}" for name, block in blocks.items() for error in block.errors]
    print(f"trace: {len(chains)} chains in {time.time() - started:.1f} s")
    return top, level, chains, errors, block_netlists, block_modules


def write_trace(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.index} {chain.length} flops {chain.inversions} inversions end {chain.end}\n")
            for flop in chain.flops:
                handle.write(f"  {flop}\n")


def chain_table(chains, results=None):
    lines = ["chain  flops   own  blocks             inverting cells  inversions  result"]
    for chain in chains:
        names = [name for name, _, _ in chain.blocks]
        blocks = " ".join(names) if len(names) < 3 else f"{names[0]} to {names[-1]}"
        own = chain.length - sum(length for _, _, length in chain.blocks)
        result = results[chain.index] if results else "-"
        lines.append(f"{chain.index:5}  {chain.length:5}  {own:4}  {blocks or '-':17}  {chain.inverting_cells:15}  "
                     f"{chain.inversions:6} {'odd ' if chain.parity else 'even'}  {result}")
    return "\n".join(lines)


def lvt_aliases(path, modules, library):
    """Modules for the threshold flavours that have no model, each around its modelled twin"""
    masters = sorted({instance.master for module in modules for instance in module.instances})
    with open(path, "w") as handle:
        for master in masters:
            if master in library.directions:
                continue
            model = library.model_of(master)
            if model is None:
                raise CannotRun(f"no model of cell {master}")
            pins = library.directions[model]
            if not pins:
                handle.write(f"module {master};\nendmodule\n\n")
                continue
            handle.write(f"module {master} ({', '.join(pins)});\n")
            for pin, direction in pins.items():
                handle.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {model} twin ({connections});\nendmodule\n\n")


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_bench(options, top, chains, watched, cycles):
    width = len(chains)
    holds = {"scan_en": "1'b1", "test_mode": "1'b1"}
    for entry in options.hold:
        port, _, value = entry.partition("=")
        holds[port] = f"1'b{value}" if value in ("0", "1") else value
    toggles = {}
    for entry in options.toggle:
        port, _, every = entry.partition(":")
        toggles[port] = int(every)
    for port in list(holds) + list(toggles) + [options.clock, "scan_in", "scan_out"]:
        if port not in top.ports:
            raise CannotRun(f"{top.name} has no port {port}")

    with open(os.path.join(options.work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            word = "".join(chain_bit(index, cycle) for index in reversed(range(width)))
            handle.write(word + "\n")

    half = options.period / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;",
             f"  localparam int CYCLES = {cycles};", "",
             "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] scan_in;",
             f"  wire [{width - 1}:0] scan_out;",
             f"  logic [{width - 1}:0] stimulus [CYCLES];"]
    for port in toggles:
        lines.append(f"  logic {port} = 1'b0;")
    lines += ["  int samples;", ""]
    for index, name in enumerate(watched):
        lines += [f"  int toggles_{index} = 0;",
                  f"  always @(dut.{escaped(name)}.QN) toggles_{index}++;"]
    lines.append("")

    connections = []
    for port in top.port_order:
        if top.ports[port][0] == "output":
            connections.append(f".{port}({port if port == 'scan_out' else ''})")
        elif port == options.clock:
            connections.append(f".{port}(clock)")
        elif port == "scan_in" or port in toggles:
            connections.append(f".{port}({port})")
        elif port in holds:
            connections.append(f".{port}({holds[port]})")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    lines += ["  initial begin",
              '    $readmemb("stimulus.mem", stimulus);',
              '    samples = $fopen("samples.txt", "w");',
              "    scan_in = stimulus[0];",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      #{half} clock = 1'b1;",
              f"      #{half} clock = 1'b0;",
              '      $fwrite(samples, "%0d %b\\n", cycle, scan_out);',
              "      if (cycle + 1 < CYCLES)",
              "        scan_in = stimulus[cycle + 1];"]
    for port, every in toggles.items():
        lines += [f"      if (cycle % {every} == {every - 1})", f"        {port} = ~{port};"]
    lines.append("    end")
    for index, name in enumerate(watched):
        lines.append(f'    $fwrite(samples, "watch {name} %0d\\n", toggles_{index});')
    lines += ['    $fwrite(samples, "end\\n");', "    $fclose(samples);", "    $finish;", "  end", "endmodule"]
    bench = os.path.join(options.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench


def chain_bit(index, cycle):
    bits = pattern(index)
    return bits[cycle] if cycle < len(bits) else SUFFIX[cycle % 4]


def simulate(options, files):
    listing = os.path.join(options.work, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(options.simulate) + ["--top", "scan_shift_tb", "-f", os.path.abspath(listing)]
    log_path = os.path.join(options.work, "simulation.log")
    samples = os.path.join(options.work, "samples.txt")
    if os.path.exists(samples):
        os.remove(samples)
    print(f"simulation: {' '.join(command)}")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except FileNotFoundError:
        raise CannotRun(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {options.timeout} s, see {log_path}")
    print(f"simulation: exit {status} after {time.time() - started:.0f} s, log {log_path}")
    if status != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-15:]), end="")
        raise CannotRun(f"the simulator exited with status {status}")
    return samples


def read_samples(path, width, cycles, watched):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CannotRun(f"the simulation wrote no {path}")
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} does not end with the bench's end line")
    values = []
    toggles = {}
    for number, line in enumerate(lines[:-1]):
        fields = line.split()
        if fields[0] == "watch" and len(fields) == 3 and fields[2].isdigit():
            toggles[fields[1]] = int(fields[2])
        elif len(fields) == 2 and fields[0] == str(len(values)) and re.fullmatch(f"[01xzXZ]{{{width}}}", fields[1]):
            values.append(fields[1].lower())
        else:
            raise CannotRun(f"{path} line {number + 1} is not understood: {line[:60]}")
    if len(values) != cycles:
        raise CannotRun(f"{path} holds {len(values)} cycles instead of {cycles}")
    if set(toggles) != set(watched):
        raise CannotRun(f"{path} lacks the toggle count of a watched register")
    return values, toggles


def check_chain(chain, values, width):
    """Mismatches between a chain's output and its input delayed by its length, with its inversions"""
    position = width - 1 - chain.index
    bits = pattern(chain.index)
    mismatches = []
    for offset, expected in enumerate(bits):
        cycle = chain.length - 1 + offset
        seen = values[cycle][position]
        want = str(int(expected) ^ chain.parity)
        if seen != want:
            mismatches.append((cycle, want, seen))
    return mismatches


def explain(chain, values, width, chains):
    """A delay, polarity and source chain that would explain what came out, if any"""
    position = width - 1 - chain.index
    seen = "".join(value[position] for value in values)
    for source in chains:
        bits = pattern(source.index)
        for parity in (0, 1):
            want = "".join(str(int(bit) ^ parity) for bit in bits)
            found = seen.find(want)
            if found >= 0:
                return f"it carries chain {source.index}'s pattern after {found + 1} flops, {'odd' if parity else 'even'}"
    unknown = seen.count("x") + seen.count("z")
    return f"no delay explains it ({unknown} of {len(seen)} samples unknown)"


def run(options):
    os.makedirs(options.work, exist_ok=True)

    # cell and macro pins
    library = Library()
    for path in files_of(options.cells):
        library.read_cell_models(path)
    models = files_of(options.models)
    for path in models:
        library.read_cell_models(path)

    # chains from the netlist
    top, level, chains, errors, block_netlists, block_modules = trace(options, library)
    write_trace(os.path.join(options.work, "chains.txt"), chains)
    for error in errors[:20]:
        print(f"FAIL {error}")
    if len(errors) > 20:
        print(f"FAIL and {len(errors) - 20} more")
    if errors or options.trace_only:
        print(chain_table(chains))
    if errors:
        print(f"scan shift: FAIL, {len(errors)} faults in the chains of {options.top}, no simulation")
        return FAIL, level, chains
    if options.trace_only:
        print(f"scan shift: {len(chains)} chains of {options.top} traced")
        return PASS, level, chains

    # registers that must toggle
    watched = []
    for pattern_name in options.watch:
        found = [plain(instance.name) for instance in top.instances
                 if instance.master.startswith("SDF") and matches(plain(instance.name), [pattern_name])]
        if len(found) != 1:
            raise CannotRun(f"--watch {pattern_name} matches {len(found)} scan flops instead of one")
        watched += found
    for name in watched:
        holder = [chain for chain in chains if name in chain.flops]
        print(f"watch: {name} is flop {holder[0].flops.index(name) + 1} of chain {holder[0].index}")

    # shift run
    if not options.simulate:
        raise CannotRun("no simulator given (--simulate)")
    width = len(chains)
    cycles = max(chain.length for chain in chains) + len(pattern(0)) + 4
    aliases = os.path.join(options.work, "cell_flavours.v")
    lvt_aliases(aliases, [top] + block_modules, library)
    bench = write_bench(options, top, chains, watched, cycles)
    files = files_of(options.cells) + [aliases] + models + block_netlists + [options.netlist, bench]
    samples = simulate(options, files)
    values, toggles = read_samples(samples, width, cycles, watched)

    # every scan output against its own input
    results = {}
    failed = 0
    for chain in chains:
        mismatches = check_chain(chain, values, width)
        if mismatches:
            failed += 1
            cycle, want, seen = mismatches[0]
            results[chain.index] = f"FAIL, {len(mismatches)} of {len(pattern(0))} bits"
            print(f"FAIL chain {chain.index}: {len(mismatches)} bits wrong, the first at cycle {cycle} "
                  f"({seen} instead of {want}); {explain(chain, values, width, chains)}")
        else:
            results[chain.index] = "pass"
    for name, count in toggles.items():
        print(f"watch: {name} toggled {count} times while shifting")
        if count < 2:
            failed += 1
            print(f"FAIL {name} did not toggle while shifting")
    table = chain_table(chains, results)
    print(table)
    with open(os.path.join(options.work, "result.txt"), "w") as handle:
        handle.write(table + "\n")
    if failed:
        print(f"scan shift: FAIL, {failed} of {len(chains)} chains or watched registers wrong in {options.top}")
        return FAIL, level, chains
    print(f"scan shift: pass, {len(chains)} chains of {options.top}, {sum(c.length for c in chains)} flops, "
          f"{cycles} cycles at {options.period:g} ns")
    return PASS, level, chains


def selftest(options):
    """The check must pass on the netlist and fail on each broken copy of it"""
    status, level, chains = run(options)
    if status != PASS:
        print("scan shift selftest: the netlist itself does not pass")
        return status
    with open(options.netlist) as handle:
        text = handle.read()

    # faults on flops of the level itself, since a block's flops are not in this netlist
    own = {plain(instance.name) for instance in level.module.instances if instance.master.startswith("SDF")}
    own_flops = [[flop for flop in chain.flops if flop in own] for chain in chains]
    usable = [index for index, flops in enumerate(own_flops) if len(flops) >= 3]
    if len(usable) < 2:
        raise CannotRun("fewer than two chains hold flops of their own to break")
    first, second = own_flops[usable[0]], own_flops[usable[-1]]
    stopped = own_flops[usable[len(usable) // 2]]
    copies = [
        ("swapped", lambda: faults.swap_scan_inputs(text, first[len(first) // 3], second[2 * len(second) // 3])),
        ("stopped", lambda: faults.stop_clock(text, stopped[len(stopped) // 2])),
    ]
    if any(matches(plain(instance.name), options.synchronizers.split()) for instance in level.module.instances):
        index = own_flops[usable[0]]
        copies.append(("synchronizer", lambda: faults.end_on_synchronizer(
            text, level, index[len(index) // 2], index[len(index) // 2 + 1], options.synchronizers.split())))
    if level.blocks and options.switched:
        copies.append(("crossing", lambda: faults.cross_domains(text, level)))
    for register in options.watch:
        copies.append(("without_test_mode", lambda register=register: faults.without_test_mode(text, level, register)))

    wrong = 0
    for name, make in copies:
        broken = argparse.Namespace(**vars(options))
        broken.work = os.path.join(options.work, "selftest", name)
        broken.netlist = os.path.join(broken.work, "netlist.v")
        os.makedirs(broken.work, exist_ok=True)
        try:
            broken_text, note = make()
        except faults.FaultError as error:
            raise CannotRun(f"broken copy {name}: {error}")
        with open(broken.netlist, "w") as handle:
            handle.write(broken_text)
        print(f"\nselftest {name}: {note}")
        status = run(broken)[0]
        print(f"selftest {name}: {'failed as it must' if status == FAIL else 'DID NOT FAIL'}")
        wrong += status != FAIL
    if wrong:
        print(f"scan shift selftest: {wrong} of {len(copies)} broken copies not caught")
        return FAIL
    print(f"scan shift selftest: all {len(copies)} broken copies caught")
    return PASS


def main():
    options = arguments()
    try:
        return selftest(options) if options.selftest else run(options)[0]
    except (CannotRun, NetlistError) as error:
        print(f"scan shift: cannot run: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
