#!/usr/bin/env python3
"""Hand-off package of both levels of a release, from their signed-off runs, with a manifest."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

TILE = "fec_tile"
TOP = "pichincha_fec"
LEVELS = [TILE, TOP]

# Each release builds the two design levels in levels of its own, whose runs,
# configs and pictures carry the release's level names. The package keeps the
# design names.
RELEASES = {"1.0": {TILE: "fec_tile", TOP: "pichincha_fec"},
            "1.1": {TILE: "fec_tile_release11", TOP: "pichincha_fec_release11"},
            "1.2": {TILE: "fec_tile_release11", TOP: "pichincha_fec_release12"}}
SOURCE_LEVELS = sorted({source for levels in RELEASES.values() for source in levels.values()})

CORNERS = ["slow", "typical", "fast"]
SRAMS = "fakeregfile_32x46 and fakeregfile_64x64"


class HandoffError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def modes_of(level):
    config = pathlib.Path(f"signoff/{level}.toml")
    if not config.is_file():
        raise HandoffError(f"no sign-off config {config}")
    modes = tomllib.loads(config.read_text()).get("mode", [])
    if not modes:
        raise HandoffError(f"{config} names no [[mode]]")
    return modes


# Resolved constraints: one session a mode, each reading the SDC alone, on
# the final database with its extracted wires. The port budgets then name the
# register pin at the mean clock arrival, as the finish stage picks it.

SESSION = """\
set_thread_count {threads}
read_db {db}
define_corners {corners}
{libraries}
{parasitics}
set ::clock_tree_built 1
{constraints}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp {out}
puts "handoff: wrote {out}"
"""


def stage_libraries(corner):
    name = f"{corner.upper()}_LIB_FILES"
    if name not in os.environ:
        raise HandoffError(f"{name} is not set: run this through make, which reads the level's settings")
    extra = os.environ.get(f"{corner.upper()}_ADDITIONAL_LIBS", os.environ.get("ADDITIONAL_LIBS", ""))
    return os.environ[name].split() + extra.split()


def resolve_sdc(args):
    signed_def = args.def_file
    stage_def = args.db.with_suffix(".def")
    for path in (args.db, args.spef, signed_def, stage_def):
        if not path.is_file():
            raise HandoffError(f"no file {path}")
    layout = digest(signed_def)
    if digest(stage_def) != layout:
        raise HandoffError(f"{args.db} is not the database of {signed_def}: {stage_def} differs from it")

    libraries = []
    for corner in args.corners:
        libraries += [f"read_liberty -corner {corner} {library}" for library in stage_libraries(corner)]
    parasitics = [f"read_spef -corner {corner} {args.spef}" for corner in args.corners]

    args.out.mkdir(parents=True, exist_ok=True)
    written = {}
    for mode in modes_of(args.level):
        name = mode["name"]
        sources = [pathlib.Path(path) for path in mode["sdc"]]
        out = args.out / f"{args.level}.{name}.sdc"
        raw = out.with_suffix(".raw")
        raw.unlink(missing_ok=True)
        script = args.out / f"{args.level}.{name}.tcl"
        script.write_text(SESSION.format(threads=os.environ.get("NUM_CORES", 4), db=args.db,
                                         corners=" ".join(args.corners), libraries="\n".join(libraries),
                                         parasitics="\n".join(parasitics), out=raw,
                                         constraints="\n".join(f"read_sdc {path}" for path in sources)))
        environment = dict(os.environ, **{key: str(value) for key, value in mode.get("vars", {}).items()})
        log = script.with_suffix(".log")
        print(f"handoff: {args.level} constraints in mode {name}", flush=True)
        with open(log, "w") as log_file:
            try:
                result = subprocess.run(args.pnr.split() + [str(script)], stdout=log_file, stderr=subprocess.STDOUT,
                                        env=environment, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise HandoffError(f"{args.level} mode {name}: no result in {args.timeout} s; see {log}")
        text = log.read_text(errors="replace")
        if result.returncode != 0 or f"handoff: wrote {raw}" not in text or re.search(r"^\[?ERROR", text, re.M):
            tail = "\n".join(text.splitlines()[-10:])
            raise HandoffError(f"{args.level} mode {name}: the session failed (exit {result.returncode}); "
                               f"see {log}\n{tail}")
        body = raw.read_text()
        if "create_clock" not in body:
            raise HandoffError(f"{args.level} mode {name}: {raw} has no clock")
        header = [f"# generated by scripts/handoff.py: {args.level} in mode {name}, "
                  + ", ".join(f"{key}={value}" for key, value in mode.get("vars", {}).items()),
                  f"# layout {signed_def} sha256 {layout}"]
        header += [f"# source {path} sha256 {digest(path)}" for path in sources]
        out.write_text("\n".join(header) + "\n" + body)
        raw.unlink()
        written[name] = body

    # Two modes that resolve alike mean that the mode never reached the SDC.
    names = sorted(written)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if written[first] == written[second]:
                raise HandoffError(f"{args.level}: modes {first} and {second} resolve to the same constraints")
    print(f"handoff: {args.level}: {', '.join(names)} resolved in {args.out}")


# package contents

def report_of(build, design, level, allow_open):
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        raise HandoffError(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise HandoffError(f"{path} is not JSON ({error})")
    for key in ("version", "name", "top", "verdict", "not_run", "checks", "inputs"):
        if key not in report:
            raise HandoffError(f"{path} has no {key}")
    if report["name"] != level:
        raise HandoffError(f"{path} is the report of {report['name']}, not {level}")
    if report["top"] != design:
        raise HandoffError(f"{path} signs off the design {report['top']}, not {design}")
    if report.get("early") or report["not_run"]:
        left = ", ".join(report["not_run"]) or "the routed checks"
        raise HandoffError(f"{path} is not a whole run ({left} not run)")
    accepted = ("PASS", "OPEN") if allow_open else ("PASS",)
    if report["verdict"] not in accepted:
        raise HandoffError(f"{path}: the verdict is {report['verdict']}, not {' or '.join(accepted)}")
    report["path"] = path
    report["digest"] = digest(path)
    report["run"] = f"{level} {report['verdict']} (signoff {report['version']}, report sha256 {report['digest'][:12]})"
    return report


def excerpt(report):
    lines = [f"# generated by scripts/handoff.py from {report['path']}",
             f"signoff {report['version']} {report['name']}: SIGNOFF {report['verdict']}"]
    for name, result in report["checks"].items():
        items = result.get("items", [])
        passed = sum(item.get("status") == "pass" for item in items)
        line = f"{result.get('status', '?').upper():5} {name:12} {passed} of {len(items)} items passed"
        if result.get("status") == "n/a":
            line = f"N/A   {name:12} {'; '.join(result.get('notes', []))}"
        missed = [item for item in items if item.get("status") != "pass"]
        if missed:
            first = missed[0]
            line += f"; {first.get('status')} {first.get('name')}: {first.get('text')}"
            if "pending" in first:
                line += f" [open: {first['pending']}]"
        lines.append(line)
    return "\n".join(lines) + "\n"


class Package:
    def __init__(self, args):
        self.args = args
        self.build = args.build
        self.entries = []
        self.errors = []
        self.head = git("rev-parse", "HEAD")
        self.sources = RELEASES[args.release]
        self.views = args.views or pathlib.Path("views") / self.sources[TOP]
        self.modes = {level: [mode["name"] for mode in modes_of(self.sources[level])] for level in LEVELS}
        self.reports = {}
        for level in LEVELS:
            try:
                self.reports[level] = report_of(self.build, level, self.sources[level], args.allow_open)
            except HandoffError as error:
                self.errors.append(str(error))

    def add(self, destination, source, level, tie, note="", after=()):
        self.entries.append({"file": destination, "source": source, "level": level, "tie": tie, "note": note,
                             "after": after})

    def flow(self, level, name):
        return self.build / "flow" / self.sources[level] / name

    # The manifest's commit is the last one of a committed file, or HEAD for
    # a built one. A committed file that differs from its commit fails unless
    # the package is a trial.
    def commit_of(self, path):
        inside = path.resolve().is_relative_to(pathlib.Path.cwd().resolve())
        status = git("status", "--porcelain", "--", str(path)) if inside else "outside"
        last = git("log", "-1", "--format=%H", "--", str(path)) if inside else ""
        if status or not last:
            if not self.args.allow_modified:
                raise HandoffError(f"{path} is {'untracked' if not last else 'modified'} in the work tree")
            return (last or "untracked") + "+modified"
        return last

    # Sign-off's rebuilt check reads the committed copies, and then they must
    # be the ones it read.
    def committed(self, level, path):
        if str(path) in self.reports[level]["inputs"]:
            self.signed(level, path)
        return self.commit_of(path)

    def signed(self, level, path):
        report = self.reports[level]
        key = str(path)
        if key not in report["inputs"]:
            raise HandoffError(f"{path} was not read by the sign-off run of {report['name']}")
        if report["inputs"][key] != digest(path):
            raise HandoffError(f"{path} changed after the sign-off run of {report['name']}")

    def check(self, entry):
        source, level, tie = entry["source"], entry["level"], entry["tie"]
        if not source.is_file() or source.stat().st_size == 0:
            raise HandoffError(f"missing {source}")
        report = self.reports[level]
        commit = self.head
        for earlier in entry["after"]:
            if earlier.is_file() and source.stat().st_mtime < earlier.stat().st_mtime:
                raise HandoffError(f"{source} is older than {earlier}, so it is not of that layout")
        if tie == "read by the run":
            self.signed(level, source)
            for other in LEVELS:
                if other != level and other in self.reports and str(source) in self.reports[other]["inputs"]:
                    self.signed(other, source)
        elif tie == "written with the signed DEF":
            signed_def = self.flow(level, "6_final.def")
            self.signed(level, signed_def)
            if source.stat().st_mtime < signed_def.stat().st_mtime:
                raise HandoffError(f"{source} is older than {signed_def}, so it is not of that layout")
        elif tie == "resolved from the signed constraints":
            self.resolved(level, source)
        elif tie == "from the run":
            if source.stat().st_mtime > report["path"].stat().st_mtime:
                raise HandoffError(f"{source} is newer than {report['path']}")
        elif tie == "built from the signed DEF":
            self.table(level, source)
            commit = self.committed(level, self.views / source.name)
        elif tie == "committed":
            commit = self.committed(level, source)
        elif tie == "drawn from the run":
            self.redraw(level, source)
            commit = self.committed(level, source)
        else:
            raise HandoffError(f"unknown tie {tie}")
        return commit, report["run"]

    def resolved(self, level, source):
        layout = None
        sources = {}
        for line in source.read_text().splitlines():
            if not line.startswith("#"):
                break
            found = re.match(r"# (layout|source) (\S+) sha256 ([0-9a-f]{64})$", line)
            if found and found.group(1) == "layout":
                layout = found.group(3)
            elif found:
                sources[found.group(2)] = found.group(3)
        signed_def = self.flow(level, "6_final.def")
        self.signed(level, signed_def)
        if layout != self.reports[level]["inputs"][str(signed_def)]:
            raise HandoffError(f"{source} was not resolved on the signed layout {signed_def}")
        if not sources:
            raise HandoffError(f"{source} names no constraints file")
        report = self.reports[level]
        for path, value in sources.items():
            if report["inputs"].get(path) != value:
                raise HandoffError(f"{source} was resolved from {path} other than the sign-off run of "
                                   f"{report['name']} read")

    # make ir-maps draws the pictures after each whole run, and the same
    # drawing from this run's voltages must give the same bytes.
    def redraw(self, level, source):
        net = source.stem.split("_ir_", 1)[1]
        voltages = self.build / "signoff" / self.sources[level] / "ir" / f"{net}.voltage.csv"
        if not voltages.is_file():
            raise HandoffError(f"{source}: the run has no {voltages}")
        with tempfile.TemporaryDirectory() as folder:
            picture = pathlib.Path(folder) / source.name
            result = subprocess.run([sys.executable, "scripts/ir_map.py", str(voltages), "--supply-v",
                                     str(self.args.supply_v), "-o", str(picture)], capture_output=True, text=True)
            if result.returncode != 0:
                raise HandoffError(f"{source}: can't draw {voltages}: {result.stderr.strip()}")
            if picture.read_bytes() != source.read_bytes():
                raise HandoffError(f"{source} was not drawn from {voltages}: run make ir-maps")

    def table(self, level, source):
        committed = self.views / source.name
        if not committed.is_file():
            raise HandoffError(f"missing {committed}, the committed copy of {source}")
        if committed.read_bytes() != source.read_bytes():
            raise HandoffError(f"{committed} differs from {source}: copy the built table and commit it")
        signed_def = self.flow(level, "6_final.def")
        self.signed(level, signed_def)
        if f" {signed_def.name} " not in source.read_text().splitlines()[0]:
            raise HandoffError(f"{source} was not generated from {signed_def.name}")
        if source.stat().st_mtime < signed_def.stat().st_mtime:
            raise HandoffError(f"{source} is older than {signed_def}")

    def gather(self):
        args = self.args
        for level in LEVELS:
            note = (f"the tile merged, the SRAMs ({SRAMS}) empty cells, as the kit has only their abstracts"
                    if level == TOP else "")
            # The GDS is streamed from the signed DEF, and the top's merges the tile's.
            after = [self.flow(level, "6_final.def")] + ([self.flow(TILE, "6_final.gds")] if level == TOP else [])
            self.add(f"gds/{level}.gds", self.flow(level, "6_final.gds"), level, "read by the run", note, after)
            self.add(f"netlist/{level}.v", self.flow(level, "6_final.v"), level, "written with the signed DEF",
                     "final netlist, without fill and decap cells")
            self.add(f"spef/{level}.nominal.spef", self.flow(level, "6_final.spef"), level,
                     "written with the signed DEF",
                     "one extraction with the kit's one rules file (rcx_patterns.rules, nominal RC), "
                     "which sign-off also uses at SS, TT and FF")
            for mode in self.modes.get(level, []):
                self.add(f"sdc/{level}.{mode}.sdc", args.sdc / f"{self.sources[level]}.{mode}.sdc", level,
                         "resolved from the signed constraints", f"mode {mode}, written by write_sdc")

        after = [self.flow(TILE, "6_final.def")]
        self.add(f"lef/{TILE}.lef", self.flow(TILE, f"{TILE}.lef"), TOP, "read by the run", "tile abstract", after)
        for corner in CORNERS:
            self.add(f"lib/{TILE}_{corner}.lib", self.flow(TILE, f"{TILE}_{corner}.lib"), TOP, "read by the run",
                     "tile abstract", after)
        self.add(f"lef/{TOP}.lef", self.views / f"{TOP}.lef", TOP, "committed", "top abstract")
        for corner in CORNERS:
            self.add(f"lib/{TOP}_{corner}.lib", self.views / f"{TOP}_{corner}.lib", TOP, "committed",
                     "top abstract, full mode")

        for upf in sorted(pathlib.Path("upf").glob("*.upf")):
            self.add(f"upf/{upf.name}", upf, TOP, "committed", "not read by sign-off")
        if not any(entry["file"].startswith("upf/") for entry in self.entries):
            self.errors.append("missing upf/*.upf")

        for name in ("bump_map.csv", "pin_list.csv"):
            self.add(f"tables/{name}", args.tables / name, TOP, "built from the signed DEF")

        for level in LEVELS:
            source = self.sources[level]
            pictures = sorted(args.images.glob(f"{source}_ir_*.png"))
            run_files = sorted(path for path in (self.build / "signoff" / source / "ir").glob("*") if path.is_file())
            if not pictures:
                self.errors.append(f"missing {args.images}/{source}_ir_*.png")
            if not run_files:
                self.errors.append(f"missing {self.build}/signoff/{source}/ir/*")
            for picture in pictures:
                self.add(f"ir/{level}{picture.name[len(source):]}", picture, level, "drawn from the run",
                         "drawn by make ir-maps")
            for path in run_files:
                self.add(f"ir/{level}/{path.name}", path, level, "from the run")

    def write(self):
        out = self.args.out
        staging = out.with_name(out.name + ".partial")
        shutil.rmtree(staging, ignore_errors=True)
        rows = []
        for entry in self.entries:
            if entry["level"] not in self.reports:
                if not entry["source"].is_file():
                    self.errors.append(f"missing {entry['source']}")
                continue
            try:
                commit, run = self.check(entry)
            except HandoffError as error:
                self.errors.append(str(error))
                continue
            target = staging / entry["file"]
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(entry["source"], target)
            rows.append([entry["file"], commit, run, str(entry["source"]), entry["tie"], entry["note"]])
        if self.errors:
            shutil.rmtree(staging, ignore_errors=True)
            raise HandoffError("\n".join(self.errors))

        for level, report in self.reports.items():
            target = staging / "reports" / f"{level}.txt"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(excerpt(report))
            rows.append([f"reports/{level}.txt", self.head, report["run"], str(report["path"]), "excerpt",
                         "verdict and each check's result"])

        dirty = git("status", "--porcelain", "--untracked-files=no")
        lines = [f"# generated by scripts/handoff.py at commit {self.head}, release {self.args.release}"
                 + (", with changes in the work tree" if dirty else ""),
                 "# commit: the last commit of a committed file, or the package's own for a built one",
                 "\t".join(["file", "bytes", "sha256", "commit", "run", "source", "tie", "note"])]
        for file, commit, run, source, tie, note in rows:
            path = staging / file
            lines.append("\t".join([file, str(path.stat().st_size), digest(path), commit, run, source, tie, note]))
        (staging / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
        shutil.rmtree(out, ignore_errors=True)
        staging.rename(out)
        return len(rows)


def collect(args):
    package = Package(args)
    package.gather()
    count = package.write()
    verdicts = ", ".join(f"{report['name']} {report['verdict']}" for report in package.reports.values())
    print(f"handoff: {args.out}: release {args.release}, {count} files ({verdicts}), manifest {args.out}/MANIFEST.tsv")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="resolve each sign-off mode's constraints of one level")
    sdc.add_argument("--level", required=True, choices=SOURCE_LEVELS)
    sdc.add_argument("--pnr", required=True, help="the layout tool's command line")
    sdc.add_argument("--db", type=pathlib.Path, required=True, help="the final stage's database")
    sdc.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="the signed DEF")
    sdc.add_argument("--spef", type=pathlib.Path, required=True)
    sdc.add_argument("--corners", nargs="+", default=["slow", "fast"])
    sdc.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    sdc.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff-tables/sdc"))

    package = commands.add_parser("collect", help="copy the views into the package and write its manifest")
    package.add_argument("--release", required=True, choices=sorted(RELEASES))
    package.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    package.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path("build/handoff-tables/sdc"))
    package.add_argument("--tables", type=pathlib.Path, default=pathlib.Path("build/handoff-tables"))
    package.add_argument("--views", type=pathlib.Path, help="the top's committed views (views/TOP_LEVEL)")
    package.add_argument("--images", type=pathlib.Path, default=pathlib.Path("doc/images"))
    package.add_argument("--supply-v", type=float, default=0.7, help="the supply that make ir-maps draws against")
    package.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    package.add_argument("--allow-open", action="store_true", help="take a report whose verdict is OPEN")
    package.add_argument("--allow-modified", action="store_true",
                         help="a trial package: committed files may differ from their commit")

    args = parser.parse_args()
    try:
        resolve_sdc(args) if args.command == "sdc" else collect(args)
    except HandoffError as error:
        sys.exit(f"handoff: FAIL: {error}")


if __name__ == "__main__":
    main()
