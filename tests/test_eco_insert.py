"""scripts/eco_insert.py on a hand-written terms netlist and map (tests/cases/eco_insert)."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_insert"
SCRIPT = ROOT / "scripts" / "eco_insert.py"


def run(tmp_path, terms=None, mapping=None):
    terms_path = tmp_path / "terms.v"
    terms_path.write_text(terms if terms is not None else (CASES / "terms.v").read_text())
    map_path = tmp_path / "map.json"
    map_path.write_text(json.dumps(mapping if mapping is not None else json.loads((CASES / "map.json").read_text())))
    out = tmp_path / "edits.tcl"
    result = subprocess.run([sys.executable, str(SCRIPT), "--terms", str(terms_path), "--map", str(map_path),
                             "-o", str(out)], capture_output=True, text=True)
    return result, out


def test_edits_for_the_small_case(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "3 cells, 2 nets, 3 taps, 1 outputs, 1 registers" in result.stdout
    text = out.read_text()
    # taps are resolved before anything changes, and the register is a scan flop with its path name
    assert text.index("eco_net_at {reg_a} QN") < text.index("odb::dbInst_create")
    assert "findMaster SDFHx1_ASAP7_75t_R" in text
    assert "{u_unit.hold$_DFF_P_}" in text
    # the inverted tap gets an inverter, and the output takes over the loads of gate_c's net
    assert "eco_inv_in_b" in text
    assert "eco_net_at {gate_c} Y" in text and "$iterm connect $eco_net(y)" in text
    # the register joins the scan chain ahead of the chain's last load
    assert "eco_iterm {out_buffer} A" in text and "$eco_chain_load connect $eco_previous" in text


def test_unmapped_port_is_refused(tmp_path):
    mapping = json.loads((CASES / "map.json").read_text())
    del mapping["inputs"]["b"]
    result, out = run(tmp_path, mapping=mapping)
    assert result.returncode == 2
    assert "unmapped ports ['b']" in result.stdout
    assert not out.exists()


def test_unknown_port_is_refused(tmp_path):
    mapping = json.loads((CASES / "map.json").read_text())
    mapping["outputs"]["z"] = {"net_at": "gate_d/Y"}
    result, _ = run(tmp_path, mapping=mapping)
    assert result.returncode == 2
    assert "unknown ports ['z']" in result.stdout


def test_assignment_is_refused(tmp_path):
    terms = (CASES / "terms.v").read_text().replace("endmodule", "  assign y = b;\nendmodule")
    result, _ = run(tmp_path, terms=terms)
    assert result.returncode == 2
    assert "assignment" in result.stdout


def test_unparsed_statement_is_refused(tmp_path):
    terms = (CASES / "terms.v").read_text().replace("endmodule", "  always @(posedge clk) x <= b;\nendmodule")
    result, _ = run(tmp_path, terms=terms)
    assert result.returncode == 2
    assert "unparsed statement" in result.stdout
