#!/usr/bin/env python3
"""Summary table of the flat timing reports, and their verdict."""

import argparse
import pathlib
import re
import sys

# the tile's own sign-off figures, in ps, as recorded
RECORD = pathlib.Path("runs/signoff.csv")


def tile_record(level):
    figures = {}
    for line in RECORD.read_text().splitlines()[1:]:
        name, figure, value = line.split(",")
        if name == level and figure in ("setup_slack_ns", "hold_slack_ns"):
            figures[figure] = 1000 * float(value)
    if len(figures) != 2:
        raise SystemExit(f"flat timing: no slacks of {level} in {RECORD}")
    return figures["setup_slack_ns"], figures["hold_slack_ns"]


# unannotated and partly annotated drivers, as a share of all nets
ANNOTATION_LIMIT = 0.01

NUMBERS = ["nets", "unannotated drivers", "partially annotated drivers"]
SLACKS = ["worst", "tns", "inside tiles", "tile to top", "top to tile"]


def read_report(path, corner):
    text = path.read_text()
    if not text.rstrip().endswith("end of report"):
        raise ValueError("the report is cut short")
    values = {}
    for key in NUMBERS:
        found = re.search(rf"^{key}: (\d+)$", text, re.M)
        if not found:
            raise ValueError(f"no line '{key}'")
        values[key] = int(found.group(1))
    checks = ["setup", "hold"] if corner == "slow" else ["hold"]
    for check in checks:
        for key in SLACKS:
            found = re.search(rf"^{check} {key}: (\S+)$", text, re.M)
            if not found:
                raise ValueError(f"no line '{check} {key}'")
            value = found.group(1)
            values[f"{check} {key}"] = None if value == "none" else float(value)
    wires = re.search(r"^top wires: .*\((.*)\)$", text, re.M)
    values["top wires"] = wires.group(1) if wires else "unknown"
    return values


def cell(value, reference=None):
    if value is None:
        return "-"
    if reference is None:
        return f"{value:.1f}"
    return f"{value:.1f} ({value - reference:+.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-margin", type=float, default=0.0, help="least setup slack, ps")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="least hold slack, ps")
    parser.add_argument("--tile-level", default="fec_tile", help="the tile's row in the sign-off record")
    args = parser.parse_args()
    TILE_SETUP_SLOW, TILE_HOLD_FAST = tile_record(args.tile_level)
    margins = {"setup": args.setup_margin, "hold": args.hold_margin}

    failures = []
    rows = []
    wires = set()
    for mode in args.modes:
        for corner in ["slow", "fast"]:
            name = f"{mode}_{corner}"
            path = args.folder / f"{name}.rpt"
            if not path.is_file():
                failures.append(f"{name}: no report {path}")
                rows.append([mode, corner] + ["missing"] * 7)
                continue
            try:
                values = read_report(path, corner)
            except ValueError as error:
                failures.append(f"{name}: {path} cannot be read: {error}")
                rows.append([mode, corner] + ["unreadable"] * 7)
                continue
            wires.add(values["top wires"])
            share = (values["unannotated drivers"] + values["partially annotated drivers"]) / max(values["nets"], 1)
            if share > ANNOTATION_LIMIT:
                failures.append(f"{name}: {share:.2%} of the nets lack parasitics, over {ANNOTATION_LIMIT:.0%}")
            for key, value in values.items():
                check = key.split()[0]
                if check in margins and "tns" not in key and value is not None and value < margins[check]:
                    failures.append(f"{name}: {key} slack {value:.1f} ps, under {margins[check]:+.0f} ps")
            crossing = [values.get(f"{check} {key}") for check in ("setup", "hold") for key in ("tile to top", "top to tile")]
            crossing = [value for value in crossing if value is not None]
            rows.append([
                mode, corner,
                cell(values.get("setup worst")), cell(values.get("setup tns")),
                cell(values.get("hold worst")), cell(values.get("hold tns")),
                cell(values.get("setup inside tiles"), None if mode == "shift" else TILE_SETUP_SLOW) if corner == "slow" else "-",
                cell(values.get("hold inside tiles"), TILE_HOLD_FAST if corner == "fast" else None),
                cell(min(crossing)) if crossing else "-",
            ])

    header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              f"tile setup (vs {TILE_SETUP_SLOW:+.1f})", f"tile hold (vs {TILE_HOLD_FAST:+.1f} at FF)", "across edge"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    print(f"slacks in ps; top wires: {', '.join(sorted(wires)) or 'none read'}; "
          f"least setup {args.setup_margin:+.0f} ps, least hold {args.hold_margin:+.0f} ps")

    if failures:
        print("\n".join(["FLAT TIMING FAIL"] + failures))
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
