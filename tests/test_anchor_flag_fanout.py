"""Anchor-flag fan-out check (scripts/anchor_flag_fanout.py) on hand-written netlists and Liberty."""

import importlib.util
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "anchor_flag_fanout.py"
TINY = ROOT / "tests" / "cases" / "anchor_flags" / "tiny"

spec = importlib.util.spec_from_file_location("anchor_flag_fanout", SCRIPT)
fanout = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fanout)


def edited(text, edits):
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    return text


def check(tmp_path, top_edits=(), tile_edits=(), extra=()):
    top = tmp_path / "top.v"
    tile = tmp_path / "tile.v"
    top.write_text(edited((TINY / "top.v").read_text(), top_edits))
    tile.write_text(edited((TINY / "tile.v").read_text(), tile_edits))
    command = [sys.executable, str(SCRIPT), "--top", str(top), "--tile", str(tile),
               "--lib", str(TINY / "cells.lib"), "--macro-lib", str(TINY / "sram.lib"),
               "--tile-lib", str(TINY / "tile.lib"), "--banks", "2", *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def failed_with(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "anchor_flag_fanout: FAIL" in result.stdout
    assert any(line.startswith("FAIL ") and message in line for line in result.stdout.splitlines()), result.stdout


# Whole runs

def test_pass(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[-1] == "anchor_flag_fanout: PASS (2 banks, flags 17 and 40)"
    assert [line.split() for line in lines if line[:4] in ("   0", "   1")] == [
        ["0", "5", "1", "2", "0", "0"], ["1", "4", "1", "2", "0", "0"]]
    assert sum("no load" in line for line in lines) == 4
    assert "  TAPCELL_T: 2 without Liberty or connections" in lines
    assert not any(line.startswith("FAIL") for line in lines)


def test_paths(tmp_path):
    result = check(tmp_path, extra=["--paths"])
    assert ("bank 1 bit 17: tile fec_tile u_tile0/read_data_b[17], path _11_ <- assign <- \\bank1.flag_low"
            in result.stdout.splitlines())


def test_diode_on_flag_is_reported(tmp_path):
    result = check(tmp_path, top_edits=[(" TAPCELL_T tap_0 ();", " ANTENNA_T ant_0 (.A(bank0_data[17]));")])
    assert result.returncode == 0, result.stdout
    assert "bank 0 bit 17: antenna diode ANTENNA_T ant_0/A" in result.stdout.splitlines()
    assert "   0            5            1          2       1      0" in result.stdout.splitlines()


def test_diode_on_tile_port_is_reported(tmp_path):
    result = check(tmp_path, tile_edits=[(" TAPCELL_T tap_0 ();", " ANTENNA_T ant_0 (.A(read_data_a[40]));")])
    assert result.returncode == 0, result.stdout
    assert "  read_data_a[40]    antenna diode ANTENNA_T ant_0/A" in result.stdout.splitlines()


TOP_FAULTS = {
    "functional_flop": ([(".D(_13_),", ".D(bank0_data[40]),")],
                        "bank 0 bit 40: reaches register SDFHx1_T u_engine.written_valid$_DFF_P_/D, path bank0_data[40]"),
    "scan_enable": ([(".SE(scan_en),\n    .SI(_04_)", ".SE(bank1_data[40]),\n    .SI(_04_)")],
                    "bank 1 bit 40: reaches register SDFHx1_T u_bank_1.bist_fail$_DFFE_PP_/SE"),
    "scan_in": ([(".SI(_04_)", ".SI(\\bank1.flag_low )")],
                "bank 1 bit 17: reaches register SDFHx1_T u_bank_1.bist_fail$_DFFE_PP_/SI"),
    "clock": ([(" (.CLK(clk),\n    .D(_13_)", " (.CLK(_10_),\n    .D(_13_)")],
              "bank 0 bit 40: reaches register SDFHx1_T u_engine.written_valid$_DFF_P_/CLK, path _10_ <- BUFx2_T _31_ A->Y"),
    "other_bank_bist": ([("XOR2x1_T _24_ (.A(bank1_data[40])", "XOR2x1_T _24_ (.A(bank0_data[40])")],
                        "bank 0 bit 40: reaches register SDFHx1_T u_bank_1.bist_fail$_DFFE_PP_/D"),
    "bist_not_reached": ([("XOR2x1_T _20_ (.A(bank0_data[17])", "XOR2x1_T _20_ (.A(select)")],
                         "bank 0 bit 17: never reaches the data input of u_bank_0.bist_fail$_DFFE_PP_"),
    "output_port": ([("output_0 (.A(_13_)", "output_0 (.A(_09_)")],
                    "bank 0 bit 17: reaches output port out_data[0], path out_data[0] <- BUFx2_T output_0 A->Y"
                    " <- _09_ <- BUFx2_T _30_ A->Y <- bank0_data[17]"),
    "output_port_by_assign": ([(".Y(status));", ".Y(_15_));\n assign status = _11_;")],
                              "bank 1 bit 17: reaches output port status, path status <- assign <- _11_ <- assign"),
    "sram_pin": ([(".wdata_in({64{_13_}})", ".wdata_in({{63{_13_}}, _10_})")],
                 "bank 0 bit 40: reaches sram fakeregfile_64x64 u_codeword.u_macro/wdata_in[0]"),
    "tile_syndrome_pin": ([("{5'b0, _10_, 22'h0, _09_, 17'd0}", "{5'b0, _10_, 22'h0, 1'b0, _09_, 16'd0}")],
                          "bank 0 bit 17: reaches tile fec_tile u_tile0/read_data_a[16]"),
    "tile_other_flag": ([("{5'b0, _10_, 22'h0, _09_, 17'd0}", "{5'b0, _09_, 22'h0, _10_, 17'd0}")],
                        "bank 0 bit 17: reaches tile fec_tile u_tile0/read_data_a[40]"),
    "second_driver": ([(".L(_14_)", ".L(bank0_data[17])")],
                      "bank 0 bit 17: net bank0_data[17] is also driven by TIELO_T tie_0/L"),
    "input_port_driver": ([(" input select;", " input select;\n input spare;"),
                           ("(clk,\n    scan_en,", "(clk,\n    spare,\n    scan_en,"),
                           ("assign _11_ = \\bank1.flag_low ;", "assign _11_ = \\bank1.flag_low ;\n assign \\bank1.flag_low  = spare;")],
                          "bank 1 bit 17: net \\bank1.flag_low is also driven by assign spare"),
    "no_load": ([("    \\bank1.flag_low ,\n    bank1_data[16:0]", "    \\bank1.flag_spare ,\n    bank1_data[16:0]")],
                "bank 1 bit 17: net \\bank1.flag_spare has no load"),
    "constant": ([(".rdata_out(bank0_data)", ".rdata_out({bank0_data[45:18], 1'b0, bank0_data[16:0]})")],
                 "bank 0 bit 17: rdata_out[17] is tied to a constant"),
    "not_connected": ([(".rdata_out(bank0_data),\n", "")],
                      "bank 0 bit 17: rdata_out[17] is not connected"),
    "unknown_cell": ([("BUFx2_T _30_", "BUFx2_Q _30_")],
                     "pichincha_fec: instance _30_ of unknown cell BUFx2_Q"),
    "no_direction": ([("BUFx2_T _31_", "ODD_T _31_")],
                     "pichincha_fec: instance _31_: pin A of ODD_T has direction None"),
    "unknown_pin": ([(".B(select),\n    .Y(_01_)", ".C(select),\n    .Y(_01_)")],
                    "pichincha_fec: instance _20_: XOR2x1_T has no pin C"),
    "width": ([(".rdata_out(bank0_data)", ".rdata_out(bank0_data[44:0])")],
              "pichincha_fec: instance u_bank_0.u_macro: 45 bits on fakeregfile_32x46 pin rdata_out of 46"),
    "missing_bank": ([("\\u_bank_1.u_macro ", "\\u_bank_2.u_macro ")],
                     "2 fakeregfile_32x46 instances, for banks 0 to 1: missing [1], beyond [2]"),
    "bank_name": ([("\\u_bank_1.u_macro ", "\\u_spare.u_macro ")],
                  "fakeregfile_32x46 instance u_spare.u_macro is not named as a bank"),
    "bist_register_missing": ([("\\u_bank_1.bist_fail$_DFFE_PP_ ", "\\u_bank_1.bist_pass$_DFFE_PP_ ")],
                              "bank 1: 0 bist_fail registers"),
    "bist_register_not_a_register": ([("SDFHx1_T \\u_bank_0.bist_fail$_DFFE_PP_  (.CLK(clk),\n    .D(_03_),\n"
                                       "    .SE(scan_en),\n    .SI(select),\n    .QN(_04_));",
                                       "BUFx2_T \\u_bank_0.bist_fail$_DFFE_PP_  (.A(_03_),\n    .Y(_04_));")],
                                     "bank 0: bist_fail register u_bank_0.bist_fail$_DFFE_PP_ is a BUFx2_T, which holds no state"),
    "positional": ([("fec_tile u_tile0 (.clk(clk),", "fec_tile u_tile0 (clk,")],
                   "connection by position on u_tile0"),
    "unparsed": ([("endmodule", "initial begin end\nendmodule")],
                 "'initial' in a structural netlist"),
    "garbage": ([(" TAPCELL_T tap_1 ();", " TAPCELL_T tap_1 ();\n 4'b0 = 1;")],
                "unexpected '4'b0'"),
    "truncated": ([("endmodule\n", "")],
                  "the file ends inside a module"),
}


@pytest.mark.parametrize("case", sorted(TOP_FAULTS))
def test_top_faults(tmp_path, case):
    edits, message = TOP_FAULTS[case]
    failed_with(check(tmp_path, top_edits=edits), message)


TILE_FAULTS = {
    "logic": ([(".A(read_data_a[16])", ".A(read_data_a[17])")],
              "tile read_data_a[17]: drives logic AND2x2_T _5_/A, path read_data_a[17]"),
    "register": ([(".SE(1'b0)", ".SE(read_data_b[40])")],
                 "tile read_data_b[40]: drives register SDFHx1_T commit$_DFF_P_/SE"),
    "output_port": ([(".QN(lane_commit)", ".QN(_3_)"), ("endmodule", " assign lane_commit = read_data_b[17];\nendmodule")],
                    "tile read_data_b[17]: drives output port lane_commit, path lane_commit <- assign <- read_data_b[17]"),
    "driven_inside": ([(".L(_2_)", ".L(read_data_a[40])")],
                      "tile read_data_a[40]: also driven by TIELO_T tie_0/L"),
    "narrow_port": ([("input [45:0] read_data_a;", "input [39:0] read_data_a;")],
                    "tile port read_data_a has no bit 40"),
    "output_direction": ([("input [45:0] read_data_b;", "output [45:0] read_data_b;")],
                         "tile has no input port read_data_b"),
}


@pytest.mark.parametrize("case", sorted(TILE_FAULTS))
def test_tile_faults(tmp_path, case):
    edits, message = TILE_FAULTS[case]
    failed_with(check(tmp_path, tile_edits=edits), message)


def test_missing_file(tmp_path):
    failed_with(check(tmp_path, extra=["--tile-lib", str(tmp_path / "none.lib")]), "No such file")


def test_wrong_module(tmp_path):
    failed_with(check(tmp_path, extra=["--top-module", "pichincha"]), "no module pichincha")


# Liberty reader

def tiny_cells():
    cells = {}
    fanout.read_liberty(str(TINY / "cells.lib"), "cell", cells)
    fanout.read_liberty(str(TINY / "sram.lib"), "sram", cells)
    fanout.read_liberty(str(TINY / "tile.lib"), "tile", cells)
    return cells


def test_liberty_cells():
    cells = tiny_cells()
    assert {name: cell.kind() for name, cell in cells.items()} == {
        "BUFx2_T": "logic", "XOR2x1_T": "logic", "OR2x1_T": "logic", "AND2x2_T": "logic",
        "SDFHx1_T": "register", "ANTENNA_T": "diode", "TIELO_T": "logic", "ODD_T": "logic",
        "fakeregfile_32x46": "sram", "fakeregfile_64x64": "sram", "fec_tile": "tile"}
    flop = cells["SDFHx1_T"]
    assert {pin: value["direction"] for pin, value in flop.pins.items()} == {
        "CLK": "input", "D": "input", "SE": "input", "SI": "input", "QN": "output"}
    assert flop.pins["CLK"]["clock"] and not flop.pins["D"]["clock"]
    assert cells["ODD_T"].pins["A"]["direction"] is None


def test_liberty_buses():
    cells = tiny_cells()
    macro = cells["fakeregfile_32x46"]
    assert macro.buses["rdata_out"] == list(range(45, -1, -1))
    assert macro.pins["rdata_out[17]"]["direction"] == "output"
    assert macro.pins["wdata_in[0]"]["direction"] == "input"
    tile = cells["fec_tile"]
    assert tile.buses["read_data_a"] == list(range(45, -1, -1))
    assert tile.pins["read_data_a[45]"]["direction"] == "input"
    assert tile.pins["read_data_b[40]"]["direction"] == "input"


@pytest.mark.parametrize("text, message", [
    ("library (x) {\n cell (A) {\n pin (Y) { direction : output; }\n}\n", "groups left open"),
    ("library (x) {\n}\n}\n", "unbalanced braces"),
    ("library (x) {\n cell (A) {\n bus (Y) { bus_type : nothing; direction : output; }\n }\n}\n", "unknown type nothing"),
    ("library (x) {\n type (t) { bit_width : 4; }\n cell (A) {\n bus (Y) { bus_type : t; }\n }\n}\n",
     "bus type without bit_from and bit_to"),
    ("library (x) {\n type (t) { bit_width : 3; bit_from : 3; bit_to : 0; }\n"
     " cell (A) {\n bus (Y) { bus_type : t; }\n }\n}\n", "bit_width 3 against bits 3 to 0"),
    ("library (x) {\n time_unit : \"1ps\";\n}\n", "no cell"),
])
def test_liberty_faults(tmp_path, text, message):
    path = tmp_path / "bad.lib"
    path.write_text(text)
    with pytest.raises(fanout.Failure, match=message):
        fanout.read_liberty(str(path), "cell", {})


# Verilog reader

SNIPPET = r"""
/* header */
module top (input clk, input [3:0] a, output y, output [1:0] z);
  wire [3:0] w;
  wire \odd.name[2] ;
  (* keep *) wire plain;
  supply0 ground;
  // a comment with a ; in it
  CELL \u_one.x$y  (.A({a[3:2], \odd.name[2] , 1'b0}), .B(w), .C({2{plain, ground}}), .D(), .Y(y));
  CELL two (.A(a[0]), .B({2'b01, w[1:0]}), .C(4'hf), .Y(z[1])), three (.A(\plain ), .B(w), .C(a), .Y(z[0]));
  assign w = {a[0], a[1], a[2], a[3]}, plain = clk;
endmodule

module other (p);
  input p;
endmodule
"""


def test_verilog_module(tmp_path):
    path = tmp_path / "snippet.v"
    path.write_text(SNIPPET)
    module = fanout.read_module(str(path), "top")
    assert module.ports == ["clk", "a", "y", "z"]
    assert module.directions == {"clk": "input", "a": "input", "y": "output", "z": "output"}
    assert module.ranges["w"] == [3, 2, 1, 0]
    assert module.port_bits("z") == ["z[1]", "z[0]"]
    one, two, three = module.instances
    assert one[:2] == ("u_one.x$y", "CELL")
    assert one[2] == [("A", ["a[3]", "a[2]", "\\odd.name[2]", None]),
                      ("B", ["w[3]", "w[2]", "w[1]", "w[0]"]),
                      ("C", ["plain", None, "plain", None]),
                      ("D", []),
                      ("Y", ["y"])]
    assert two == ("two", "CELL", [("A", ["a[0]"]), ("B", [None, None, "w[1]", "w[0]"]),
                                   ("C", [None] * 4), ("Y", ["z[1]"])])
    assert three[2][0] == ("A", ["plain"])
    assert module.assigns == [(["w[3]", "w[2]", "w[1]", "w[0]"], ["a[0]", "a[1]", "a[2]", "a[3]"]),
                              (["plain"], ["clk"])]


@pytest.mark.parametrize("body, message", [
    ("  CELL u (.A(a[7]));\n", r"bits 7:7 outside a"),
    ("  CELL u (.A('b0));\n", "without a size"),
    ("  CELL u [1:0] (.A(a));\n", "instance array u"),
    ("  assign y = a;\n", "assign of 4 bits to 1"),
    ("  always @(posedge clk) y <= a;\n", "'always' in a structural netlist"),
    ("  CELL u (.A(a)) + ;\n", "';' expected after instance u"),
])
def test_verilog_faults(tmp_path, body, message):
    path = tmp_path / "bad.v"
    path.write_text(f"module top (input clk, input [3:0] a, output y);\n{body}endmodule\n")
    with pytest.raises(fanout.Failure, match=message):
        fanout.read_module(str(path), "top")


def test_port_without_direction(tmp_path):
    path = tmp_path / "bad.v"
    path.write_text("module top (a, b);\n input a;\nendmodule\n")
    with pytest.raises(fanout.Failure, match="port b of top has no direction"):
        fanout.read_module(str(path), "top")
