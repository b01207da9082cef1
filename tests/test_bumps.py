"""Bump sites and pad source points (scripts/bumps.py) on small grids written here."""

import math
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNITS = 1000


def strap_grid(nets, die=(150.0, 150.0), pitch=6.25, width=2.0):
    """A DEF with each net's M8 rows and M9 columns: nets maps a name to (offset, x range)."""
    lines = ["VERSION 5.8 ;", "DESIGN grid ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {int(die[0] * UNITS)} {int(die[1] * UNITS)} ) ;",
             f"SPECIALNETS {len(nets)} ;"]
    for name, (offset, (x_low, x_high)) in nets.items():
        wires = []
        y = offset
        while y + width / 2 <= die[1]:
            wires.append(f"M8 {int(width * UNITS)} + SHAPE STRIPE ( {int(x_low * UNITS)} {int(y * UNITS)} ) "
                         f"( {int(x_high * UNITS)} * )")
            y += pitch
        x = offset
        while x + width / 2 <= die[0]:
            if x_low <= x <= x_high:
                wires.append(f"M9 {int(width * UNITS)} + SHAPE STRIPE ( {int(x * UNITS)} 0 ) "
                             f"( * {int(die[1] * UNITS)} )")
            x += pitch
        lines.append(f"- {name} ( * {name} ) + USE POWER")
        lines.append("  + ROUTED " + wires[0])
        lines.extend("    NEW " + wire for wire in wires[1:])
        lines.append("  ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, nets, **grid):
    def_file = tmp_path / "grid.def"
    def_file.write_text(strap_grid(nets, **grid))
    out = tmp_path / "power.toml"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "bumps.py"), str(def_file), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, out


GOOD = {"VDD": (11.25, (0.0, 100.0)), "VSS": (14.375, (0.0, 150.0)), "VDD_SW": (11.25, (105.0, 150.0))}


def test_sites_and_points(tmp_path):
    result, out = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stderr
    sources = tomllib.loads(out.read_text())["power"]["sources"]
    assert set(sources) == {"VDD", "VDD_SW", "VSS"}
    # every point lies on an M9 column of its own rail
    for rail, (offset, _) in GOOD.items():
        for layer, x, _ in sources[rail]:
            assert layer == "M9"
            assert math.isclose((x - offset) / 6.25, round((x - offset) / 6.25), abs_tol=1e-6)
    # a pad covers three columns of its rail: 3 x 9 points
    vdd_points = {(x, y) for _, x, y in sources["VDD"]}
    assert (11.25, 11.25) in vdd_points and (17.5, 11.25) in vdd_points
    assert "VDD 6 bumps (2 x 3)" in result.stdout
    assert "VDD_SW 3 bumps (1 x 3)" in result.stdout
    assert "VSS 9 bumps (3 x 3)" in result.stdout


def test_ground_is_half_a_pitch_away(tmp_path):
    result, out = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stderr
    sources = tomllib.loads(out.read_text())["power"]["sources"]
    supply = [(x, y) for rail in ("VDD", "VDD_SW") for _, x, y in sources[rail]]
    ground = [(x, y) for _, x, y in sources["VSS"]]
    closest = min(math.hypot(x1 - x2, y1 - y2) for x1, y1 in supply for x2, y2 in ground)
    assert closest > 4.0


def test_missing_rail_fails(tmp_path):
    nets = {name: value for name, value in GOOD.items() if name != "VSS"}
    result, _ = run(tmp_path, nets)
    assert result.returncode != 0
    assert "VSS has no crossing" in result.stderr


def test_off_lattice_fails(tmp_path):
    result, _ = run(tmp_path, GOOD, pitch=12.5)
    assert result.returncode == 0, result.stderr
    result, _ = run(tmp_path, GOOD, pitch=7.0)
    assert result.returncode != 0
    assert "straps on the bump lattice" in result.stderr


def test_pads_stay_on_the_die(tmp_path):
    # with the straps from 5 um, the first crossings' pads would reach past the die edge
    nets = {"VDD": (5.0, (0.0, 100.0)), "VSS": (8.125, (0.0, 150.0)), "VDD_SW": (5.0, (105.0, 150.0))}
    result, out = run(tmp_path, nets)
    assert result.returncode == 0, result.stderr
    sources = tomllib.loads(out.read_text())["power"]["sources"]
    # the first crossing with its whole pad on the die is at 11.25 um, so no
    # point lies within 3.25 um of the south or west edge
    points = [(x, y) for rail in sources for _, x, y in sources[rail]]
    assert min(x for x, _ in points) >= 3.25 and min(y for _, y in points) >= 3.25
    assert (11.25, 11.25) in {(x, y) for _, x, y in sources["VDD"]}


def test_lattice_follows_the_macros(tmp_path):
    # one macro of 10 x 10 um at (80, 120) on VDD: the lattice moves so that
    # a VDD bump stands within 2 um of its centre, where the first crossing
    # would leave it about 19 um away
    lef = tmp_path / "block.lef"
    lef.write_text("MACRO BLOCK\n  CLASS BLOCK ;\n  SIZE 10.000 BY 10.000 ;\nEND BLOCK\n")
    grid = strap_grid(GOOD).replace("END DESIGN", "COMPONENTS 1 ;\n- u_block BLOCK + FIXED ( 80000 120000 ) N ;\n"
                                                   "END COMPONENTS\nEND DESIGN")
    def_file = tmp_path / "grid.def"
    def_file.write_text(grid)
    out = tmp_path / "power.toml"
    command = [sys.executable, str(ROOT / "scripts" / "bumps.py"), str(def_file), "--out", str(out)]
    result = subprocess.run(command + ["--lef", str(lef)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    within = float(result.stdout.split("within ")[1].split(" um")[0])
    assert within < 2.0
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert "within" not in result.stdout
    assert (11.25, 11.25) in {(x, y) for _, x, y in tomllib.loads(out.read_text())["power"]["sources"]["VDD"]}
