#!/usr/bin/env python3
"""Memory BIST of every macro, run by the top testbench on the top's gate-level netlist"""

import argparse
import glob
import os
import re
import resource
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
# The scan shift check supplies the netlist reader and the threshold flavour modules
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

import scan_shift  # noqa: E402
from netlist import VT_SUFFIX, Library, NetlistError, parse  # noqa: E402

PASS, FAIL, CANNOT_RUN = 0, 1, 2

BENCH_TOP = "pichincha_fec_tb"

# Fail map order of the MBIST_STATUS register (Pichincha-FEC test access, Data registers)
MACROS = [f"u_bank_{bank}" for bank in range(32)] + \
         [f"u_codeword_{group}_{index}" for group in range(3) for index in range(8)]

PASSED = re.compile(r"^bench: BIST (.+) passed, fail map zero$")
FAILED = re.compile(r"^bench: BIST (.+): pass (\S), fail map ([0-9a-fA-FxXzZ]+)$")
NOT_DONE = re.compile(r"^bench: BIST (.+): not done at the first status read$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, help="netlist of the top")
    parser.add_argument("--tile-netlist", required=True, help="netlist of the hardened tile")
    parser.add_argument("--top", default="pichincha_fec", help="module of the top")
    parser.add_argument("--tile", default="fec_tile", help="module of the tile")
    parser.add_argument("--cells", action="append", default=[], help="cell model files (globs)")
    parser.add_argument("--bench", required=True, help="file list of the testbench, with the macro models")
    parser.add_argument("--root", default=ROOT, help="folder that the bench's file list is relative to")
    parser.add_argument("--simulate", default="", help="simulator command line; files and --top are appended")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    parser.add_argument("--stuck", metavar="MACRO:WORD:BIT",
                        help="self test: this cell of one macro reads as 0, and the check must fail on it")
    return parser.parse_args()


def files_of(patterns):
    found = []
    for item in patterns:
        matched = sorted(glob.glob(item))
        if not matched:
            raise CannotRun(f"no file matches {item}")
        found += matched
    return found


def bench_files(options):
    try:
        with open(options.bench) as handle:
            entries = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    except OSError as error:
        raise CannotRun(f"{options.bench}: {error.strerror}")
    paths = [entry if os.path.isabs(entry) else os.path.join(options.root, entry) for entry in entries]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"bench file {missing[0]} not found")
    return paths


def defining(paths, module):
    pattern = re.compile(rf"^\s*module\s+{module}\b", re.M)
    found = []
    for path in paths:
        with open(path) as handle:
            if pattern.search(handle.read()):
                found.append(path)
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_design(options, paths):
    if not os.path.isfile(options.tile_netlist):
        raise CannotRun(f"tile netlist {options.tile_netlist} not found")
    if not os.path.isfile(options.top_netlist):
        raise CannotRun(f"top netlist {options.top_netlist} not found")
    tile = parse(options.tile_netlist).get(options.tile)
    if tile is None:
        raise CannotRun(f"{options.tile_netlist} holds no module {options.tile}")
    top = parse(options.top_netlist).get(options.top)
    if top is None:
        raise CannotRun(f"{options.top_netlist} holds no module {options.top}")

    # Every master that is neither a kit cell nor the tile is a macro, with its model in the bench
    tiles = [instance for instance in top.instances if instance.master == options.tile]
    masters = {instance.master for instance in top.instances
               if not VT_SUFFIX.search(instance.master) and instance.master != options.tile}
    models = {}
    for master in sorted(masters):
        sources = defining(paths, master)
        if len(sources) != 1:
            raise CannotRun(f"{len(sources)} files of the bench define macro {master}")
        models[master] = sources[0]
    macros = {plain(instance.name): instance.master for instance in top.instances if instance.master in models}
    wanted = {f"{name}.u_macro" for name in MACROS}
    if set(macros) != wanted:
        extra = sorted(set(macros) - wanted)
        absent = sorted(wanted - set(macros))
        raise CannotRun(f"the netlist's macros differ from the fail map: extra {extra[:4]}, missing {absent[:4]}")
    print(f"netlist: {options.top} with {len(tiles)} {options.tile} and {len(macros)} macros of "
          f"{len(models)} kinds")
    return top, tile, macros, models


def stuck_model(options, macros, models):
    """A copy of one macro's model in which one cell of that instance alone reads as 0"""
    fields = options.stuck.split(":")
    if len(fields) != 3 or fields[0] not in MACROS or not fields[1].isdigit() or not fields[2].isdigit():
        raise CannotRun(f"--stuck {options.stuck}: MACRO:WORD:BIT with a macro of the fail map expected")
    name, word, bit = fields[0], int(fields[1]), int(fields[2])
    master = macros[f"{name}.u_macro"]
    source = models[master]
    with open(source) as handle:
        text = handle.read()

    data = re.search(r"output\s+logic\s*\[(\d+):0\]\s*rdata_out\b", text)
    address = re.search(r"input\s+logic\s*\[(\d+):0\]\s*raddr_in\b", text)
    if not data or not address or bit > int(data.group(1)) or word >= 2 ** (int(address.group(1)) + 1):
        raise CannotRun(f"{source}: no word {word} with a bit {bit} to break")
    read = re.compile(r"(rdata_out\s*<=\s*)(memory\[raddr_in\])(\s*;)")
    if len(read.findall(text)) != 1:
        raise CannotRun(f"{source}: the read of rdata_out was not found exactly once")
    ports_end = text.index(");", text.index(f"module {master}")) + 2
    fault = "\n".join([
        "",
        "",
        f"  // Self-test fault: bit {bit} of word {word} reads as 0 in {name} alone",
        f"  localparam string STUCK_TARGET = \".{name}.u_macro\";",
        f"  logic [{data.group(1)}:0] stuck_mask = '0;",
        "  initial begin",
        "    string path;",
        "    path = $sformatf(\"%m\");",
        "    if (path.len() >= STUCK_TARGET.len() &&",
        "        path.substr(path.len() - STUCK_TARGET.len(), path.len() - 1) == STUCK_TARGET)",
        f"      stuck_mask[{bit}] = 1'b1;",
        "  end",
    ])
    text = text[:ports_end] + fault + text[ports_end:]
    text = read.sub(rf"\1\2 & ~(raddr_in == {word} ? stuck_mask : '0)\3", text)

    folder = os.path.join(options.work, "stuck")
    os.makedirs(folder, exist_ok=True)
    broken = os.path.join(folder, os.path.basename(source))
    with open(broken, "w") as handle:
        handle.write(f"// Generated by tests/gate_bist/gate_bist.py from {os.path.relpath(source, options.root)}\n")
        handle.write(text)
    print(f"selftest: bit {bit} of word {word} of {name} reads as 0, model {broken}")
    return master, broken, name


def simulate(options, files):
    command = shlex.split(options.simulate)
    if not command:
        raise CannotRun("no simulator given (--simulate)")
    listing = os.path.join(options.work, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command += ["--top", BENCH_TOP, "-f", listing, "+test=mbist"]
    log_path = os.path.join(options.work, "simulation.log")
    print(f"simulation: {' '.join(command)}")
    started = time.time()
    # The simulator runs in a group of its own, so that a time-out ends its children too
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CannotRun(f"simulator {command[0]} not found")
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"simulation ran past {options.timeout} s, see {log_path}")
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"simulation: exit {status} after {time.time() - started:.0f} s, peak memory {peak:.1f} GB, log {log_path}")
    with open(log_path) as log:
        return status, log.read().splitlines()


def failing_macros(text):
    """Macros whose fail map bit is 1, and those whose bit is unknown"""
    failing, unknown = [], []
    for position, digit in enumerate(reversed(text.lower())):
        for offset in range(4):
            index = 4 * position + offset
            if index >= len(MACROS):
                continue
            if digit in "xz":
                unknown.append(MACROS[index])
            elif int(digit, 16) >> offset & 1:
                failing.append(MACROS[index])
    return failing, unknown


def judge(status, lines):
    passed, failed, verdicts, complaints = [], [], [], []
    for line in lines:
        if PASSED.match(line):
            passed.append(PASSED.match(line).group(1))
        elif FAILED.match(line):
            when, pass_bit, fail_map = FAILED.match(line).groups()
            failing, unknown = failing_macros(fail_map)
            failed.append((when, pass_bit, fail_map, failing, unknown))
        elif NOT_DONE.match(line):
            failed.append((NOT_DONE.match(line).group(1), None, None, [], []))
        elif VERDICT.match(line):
            verdicts.append(VERDICT.match(line).group(1))
        elif line.startswith("bench: ") and not re.match(r"bench: \d+ ", line):
            complaints.append(line)

    if not verdicts:
        tail = "\n".join(lines[-15:])
        raise CannotRun(f"the bench printed no result line (exit {status})" + (f"\n{tail}" if tail else ""))
    if not passed and not failed:
        raise CannotRun("the bench printed no BIST result")

    for line in complaints[:20]:
        print(line)
    for when, pass_bit, fail_map, failing, unknown in failed:
        if fail_map is None:
            print(f"FAIL BIST {when}: not done when the status was read")
            continue
        names = ", ".join(failing) if failing else "none"
        print(f"FAIL BIST {when}: pass bit {pass_bit}, fail map {fail_map}: failing {names}"
              + (f"; unknown {', '.join(unknown)}" if unknown else ""))
    if failed or verdicts[-1] != "PASS" or status != 0:
        return FAIL, failed
    return PASS, passed


def run(options):
    os.makedirs(options.work, exist_ok=True)

    # netlists and models
    paths = bench_files(options)
    top, tile, macros, models = read_design(options, paths)
    library = Library()
    cells = files_of(options.cells)
    for path in cells + list(models.values()):
        library.read_cell_models(path)
    library.add_module(tile)

    # modules for the threshold flavours that the cell models lack
    aliases = os.path.join(options.work, "cell_flavours.v")
    try:
        scan_shift.lvt_aliases(aliases, [top, tile], library)
    except scan_shift.CannotRun as error:
        raise CannotRun(str(error))

    target = None
    model_files = dict(models)
    if options.stuck:
        master, broken, target = stuck_model(options, macros, models)
        model_files[master] = broken

    # models first, then the netlists standing in for the RTL, then the bench
    rest = [path for path in paths if path not in models.values()]
    files = cells + [aliases] + list(model_files.values()) + [options.tile_netlist, options.top_netlist] + rest
    status, lines = simulate(options, files)
    verdict, results = judge(status, lines)

    if verdict == PASS:
        print(f"gate bist: pass, {len(MACROS)} macros in {len(results)} BIST runs ({', '.join(results)}), "
              f"fail map zero, {options.top} from {options.top_netlist}")
    else:
        print(f"gate bist: FAIL, {options.top} from {options.top_netlist}")
    return verdict, results, target


def selftest(options):
    verdict, results, target = run(options)
    maps = [failing for _, _, fail_map, failing, _ in results if fail_map is not None] if verdict == FAIL else []
    if verdict != FAIL:
        print(f"gate bist selftest: DID NOT FAIL with {target} broken")
        return FAIL
    if not maps or any(failing != [target] for failing in maps):
        print(f"gate bist selftest: failed, but the fail maps do not name {target} alone")
        return FAIL
    print(f"gate bist selftest: failed as it must, {len(maps)} fail maps name {target} alone")
    return PASS


def main():
    options = arguments()
    try:
        return selftest(options) if options.stuck else run(options)[0]
    except (CannotRun, NetlistError) as error:
        print(f"gate bist: cannot run: {error}")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
