"""Summed IR drop of both levels (scripts/ir_sum.py) on hand-made reports."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_sum"


def ir_sum(top, tile="tile.json"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_sum.py"),
                           "--top", str(CASES / top), "--tile", str(CASES / tile)],
                          capture_output=True, text=True, timeout=60)


@pytest.mark.parametrize("top", ["top_pass.json", "top_budget.json"])
def test_within_limit(top):
    result = ir_sum(top)
    assert result.returncode == 0, result.stderr
    assert "ir_sum: PASS" in result.stdout
    assert "SIGNOFF PASS" in result.stdout


def test_table():
    lines = ir_sum("top_pass.json").stdout.splitlines()
    vdd = next(line for line in lines if line.startswith("VDD "))
    switched = next(line for line in lines if line.startswith("VDD_SW "))
    assert vdd.split()[1:6] == ["1.600", "0.287", "1.887", "2.359", "3.00"]
    assert switched.split()[1:6] == ["1.800", "0.287", "2.087", "2.609", "3.00"]


@pytest.mark.parametrize("top, tile, message", [
    ("top_high.json", "tile.json", "VDD_SW 3.109% over 3%"),
    ("top_no_vdd_sw.json", "tile.json", "ir has no drop for VDD_SW"),
    ("top_unparsed.json", "tile.json", "can't read the drop of VDD_SW"),
    ("top_no_ir.json", "tile.json", "the run left out ir"),
    ("top_other_workload.json", "tile.json", "not the peak workload"),
    ("top_pass.json", "absent.json", "no report at"),
])
def test_fails(top, tile, message):
    result = ir_sum(top, tile)
    assert result.returncode != 0
    assert "ir_sum: FAIL" in result.stderr
    assert message in result.stderr
