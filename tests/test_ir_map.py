"""IR drop picture (scripts/ir_map.py) on hand-made voltage files."""

import importlib.util
import pathlib
import struct
import subprocess
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_map.py"
CASES = ROOT / "tests" / "cases" / "ir_map"

spec = importlib.util.spec_from_file_location("ir_map", SCRIPT)
ir_map_module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ir_map_module)


def ir_map(csv, out, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(csv), "-o", str(out), *options],
                          capture_output=True, text=True, timeout=60)


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    chunks = {}
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        (crc,) = struct.unpack(">I", data[position + 8 + length:position + 12 + length])
        assert crc == zlib.crc32(kind + body)
        chunks[kind] = chunks.get(kind, b"") + body
        position += 12 + length
    assert b"IEND" in chunks
    width, height, depth, colour_type = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    assert (depth, colour_type) == (8, 3)
    pixels = zlib.decompress(chunks[b"IDAT"])
    assert len(pixels) == height * (width + 1)
    rows = [pixels[line * (width + 1) + 1:(line + 1) * (width + 1)] for line in range(height)]
    assert all(pixels[line * (width + 1)] == 0 for line in range(height))
    return width, height, rows


def bin_colour(rows, column, row, down, pixels=48):
    x = ir_map_module.MAP_LEFT + column * pixels + pixels // 2
    y = ir_map_module.MAP_TOP + (down - 1 - row) * pixels + pixels // 2
    return rows[y][x]


def test_worst_line(tmp_path):
    result = ir_map(CASES / "VDD.voltage.csv", tmp_path / "VDD.png", "--die", "0 0 10 8")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == [
        "VDD: 6 pins, worst drop 2.000 mV (0.286 % of 0.700 V) at u_hot (9.500, 7.500) um"]


def test_supply_given(tmp_path):
    result = ir_map(CASES / "VDD.voltage.csv", tmp_path / "VDD.png", "--supply-v", "0.75", "--net", "VDD_SW")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == \
        "VDD_SW: 6 pins, worst drop 52.000 mV (6.933 % of 0.750 V) at u_hot (9.500, 7.500) um"


def test_picture_on_die(tmp_path):
    out = tmp_path / "VDD.png"
    assert ir_map(CASES / "VDD.voltage.csv", out, "--die", "0 0 10 8").returncode == 0
    width, height, rows = read_png(out)

    # 10 x 8 bins of 48 pixels under a 40 pixel title and over a 32 pixel foot
    assert (width, height) == (600, 456)
    assert out.stat().st_size < 200_000
    top = ir_map_module.STEPS - 1
    assert bin_colour(rows, 9, 7, 8) == top
    assert bin_colour(rows, 0, 0, 8) == 0
    assert bin_colour(rows, 1, 0, 8) == round(0.5 / 2 * top)
    assert bin_colour(rows, 0, 7, 8) == ir_map_module.EMPTY


def test_picture_on_pins(tmp_path):
    out = tmp_path / "VDD.png"
    assert ir_map(CASES / "VDD.voltage.csv", out).returncode == 0
    width, height, rows = read_png(out)

    # pins span 9.1 x 7.0 um, so 10 x 7 bins
    assert (width, height) == (600, 408)
    assert bin_colour(rows, 9, 6, 7) == ir_map_module.STEPS - 1


def test_fixed_scale(tmp_path):
    out = tmp_path / "VDD.png"
    result = ir_map(CASES / "VDD.voltage.csv", out, "--die", "0 0 10 8", "--scale-mv", "4")
    assert result.returncode == 0, result.stderr
    rows = read_png(out)[2]
    assert bin_colour(rows, 1, 0, 8) == round(0.5 / 4 * (ir_map_module.STEPS - 1))

    result = ir_map(CASES / "VDD.voltage.csv", out, "--die", "0 0 10 8", "--scale-mv", "1")
    assert result.returncode == 0, result.stderr
    assert "1 pin(s) above the full scale of 1 mV" in result.stderr


@pytest.mark.parametrize("csv, options, message", [
    ("empty.voltage.csv", [], "is empty"),
    ("bad_header.voltage.csv", [], "has the header"),
    ("header_only.voltage.csv", [], "has no pins"),
    ("unparsed.voltage.csv", [], "line 3: can't read a number"),
    ("short_row.voltage.csv", [], "line 3: 5 fields, not 6"),
    ("absent.voltage.csv", [], "no voltage file at"),
    ("VDD.voltage.csv", ["--die", "0 0 9 8"], "u_hot at (9.5, 7.5) lies outside the die"),
    ("VDD.voltage.csv", ["--supply-v", "0.699"], "above the supply"),
])
def test_fails(tmp_path, csv, options, message):
    out = tmp_path / "VDD.png"
    result = ir_map(CASES / csv, out, *options)
    assert result.returncode != 0
    assert "ir_map: FAIL" in result.stderr
    assert message in result.stderr
    assert not out.exists()


@pytest.mark.parametrize("options", [["--die", "0 0 0 8"], ["--scale-mv", "0"], ["--bin-um", "x"]])
def test_bad_options(tmp_path, options):
    result = ir_map(CASES / "VDD.voltage.csv", tmp_path / "VDD.png", *options)
    assert result.returncode != 0
    assert not (tmp_path / "VDD.png").exists()
