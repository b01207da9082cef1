"""ECO signal matcher (scripts/eco_signals.py) on a small design and hand-made ASAP7 netlists."""

import importlib.util
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_signals.py"
CASE = ROOT / "tests" / "cases" / "eco_signals"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [KIT / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           KIT / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           KIT / "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
           KIT / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
SIGNALS = ["either", "winner", "both", "grant", "pending", "stage[*]", "busy"]

spec = importlib.util.spec_from_file_location("eco_signals", SCRIPT)
eco_signals = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_signals)


def edited(text, edits):
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    return text


def run(folder, rtl, edits=(), signals=SIGNALS, extra=()):
    netlist = folder / "netlist.v"
    netlist.write_text(edited((CASE / "tiny.v").read_text(), edits))
    output = folder / "matches.json"
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--liberty", *map(str, LIBERTY),
               *rtl, "--signal", *signals, "--tie", "scan_en=0", "--composite", "--output", str(output), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    report = json.loads(output.read_text()) if output.exists() else None
    return result, report


def by_name(report):
    return {entry["rtl"]: entry for entry in report["signals"]}


@pytest.fixture(scope="module")
def first(tmp_path_factory):
    missing = [str(path) for path in LIBERTY if not path.exists()]
    assert not missing, f"the kit's Liberty files are missing: {missing}"
    folder = tmp_path_factory.mktemp("first")
    rtl = ["--rtl", str(CASE / "tiny.sv"), "--top", "eco_tiny", "--work", str(folder / "yosys")]
    result, report = run(folder, rtl)
    assert result.returncode == 0, result.stdout + result.stderr
    return result, report, folder / "yosys" / "rtl.json"


@pytest.fixture
def rtl(first):
    return ["--rtl-json", str(first[2])]


# Whole runs

def test_matches(first):
    result, report, _ = first
    assert result.stdout.splitlines()[-1] == "eco_signals: PASS"
    assert report["registers"]["paired"] == 7
    assert report["registers"]["rtl_only"] == [] and report["registers"]["netlist_only"] == []
    assert report["registers"]["held_complemented"] == ["stage[1][1]"]
    assert report["next_state"] == {"equal": 7, "complemented": [], "differ": []}
    assert report["outputs"] == {"equal": 2, "differ": [], "not_compared": []}
    assert report["physical_instances"] == 1
    signals = by_name(report)
    assert sorted(signals) == sorted(["either", "winner", "both", "grant", "pending[0]", "pending[1]", "busy",
                                      "stage[0][0]", "stage[0][1]", "stage[1][0]", "stage[1][1]"])
    either = signals["either"]
    assert either["status"] == "matched" and either["match_count"] == 1
    assert either["matches"][0] == {"net": "either_b", "polarity": "inverted", "fanout": 1, "proof": "proven",
                                    "drivers": [{"instance": "either_gate", "cell": "AND2x2_ASAP7_75t_R", "pin": "Y"}]}
    assert all(item["proof"] == "proven" for entry in signals.values() for item in entry["matches"])
    assert sum(entry.get("refuted_count", 0) for entry in signals.values()) == 0
    assert [(item["net"], item["polarity"]) for item in signals["winner"]["matches"]] == [("winner_net", "same")]
    assert [(item["net"], item["polarity"]) for item in signals["grant"]["matches"]] == [("grant", "same")]
    assert {(item["net"], item["polarity"]) for item in signals["pending[0]"]["matches"]} == {
        ("pending_qn0", "inverted"), ("pending_q0", "same")}
    assert [(item["net"], item["polarity"]) for item in signals["stage[1][1]"]["matches"]] == [("stage_qn11", "same")]
    assert {(item["net"], item["polarity"]) for item in signals["busy"]["matches"]} == {
        ("busy_qn", "inverted"), ("busy_q", "same"), ("busy_out", "same")}
    both = signals["both"]
    assert both["status"] == "no match" and both["matches"] == []
    pairs = [(item["operation"], {(term["net"], term["polarity"]) for term in item["terms"]}, item["proof"])
             for item in both["composite"]]
    assert ("and", {("enable", "same"), ("pair", "same")}, "proven") in pairs
    assert "proofs, first round: 20 miters" in result.stdout
    assert "proofs, first round: 20 proven, 0 refuted, 0 undecided" in result.stdout


def test_changed_gate(tmp_path, rtl):
    result, report = run(tmp_path, rtl, [("AND2x2_ASAP7_75t_R either_gate", "OR2x2_ASAP7_75t_R either_gate")])
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1].startswith("eco_signals: FAIL 1 registers whose next state differs")
    assert report["next_state"]["differ"] == ["busy"]
    assert by_name(report)["either"]["status"] == "no match"


def test_changed_output_logic(tmp_path, rtl):
    # stage[1][1] loads its true value here while pair still reads its QN,
    # which only the output grant sees
    edit = [(".D(stage_qn01),", ".D(stage_q01),")]
    result, report = run(tmp_path, rtl, edit)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "eco_signals: FAIL 1 output bits differ, such as ['grant']"
    assert report["next_state"]["differ"] == [] and report["registers"]["held_complemented"] == []
    assert report["outputs"] == {"equal": 1, "differ": ["grant"], "not_compared": []}
    assert by_name(report)["grant"]["status"] == "no match"

    result, report = run(tmp_path, rtl, edit, extra=["--ignore-output", "gr*"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert report["outputs"] == {"equal": 1, "differ": [], "not_compared": ["grant"]}


def test_next_state_proofs(tmp_path, rtl):
    result, report = run(tmp_path, rtl, extra=["--prove-next-state"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert report["next_state_proofs"] == {"proven": 9, "refuted": [], "undecided": []}

    # busy takes a wrong value in one state of 2^10 only, which 64 patterns
    # miss and the proof finds
    edit = [(" wire pair;\n", " wire pair;\n wire rare0;\n wire rare1;\n wire rare;\n wire stop;\n"),
            (" NOR2x1_ASAP7_75t_R busy_gate (.A(either_b),\n    .B(rst),",
             " AND5x1_ASAP7_75t_R rare_gate0 (.A(pending_q0), .B(pending_q1), .C(stage_q00), .D(stage_q01),"
             " .E(stage_q10), .Y(rare0));\n"
             " AND4x1_ASAP7_75t_R rare_gate1 (.A(enable), .B(request[0]), .C(request[1]), .D(stage_qn11), .Y(rare1));\n"
             " AND2x2_ASAP7_75t_R rare_gate2 (.A(rare0), .B(rare1), .Y(rare));\n"
             " OR2x2_ASAP7_75t_R rare_gate3 (.A(rst), .B(rare), .Y(stop));\n"
             " NOR2x1_ASAP7_75t_R busy_gate (.A(either_b),\n    .B(stop),")]
    extra = ["--patterns", "64", "--seed", "1"]
    result, report = run(tmp_path, rtl, edit, extra=extra)
    assert result.returncode == 0, result.stdout + result.stderr
    assert report["next_state"]["differ"] == []
    result, report = run(tmp_path, rtl, edit, extra=extra + ["--prove-next-state"])
    assert result.returncode == 1
    assert report["next_state_proofs"]["refuted"] == ["busy"]
    assert "1 next states or outputs refuted, such as ['busy']" in result.stdout


def test_require_match(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, extra=["--require-match"])
    assert result.returncode == 1
    assert "1 bits without a net, such as ['both']" in result.stdout


def test_renamed_register(tmp_path, rtl):
    rename = [("\\pending[1]$_SDFF_PP0_ ", "\\waiting[1]$_SDFF_PP0_ ")]
    result, report = run(tmp_path, rtl, rename)
    assert result.returncode == 1, result.stdout + result.stderr
    assert report["registers"]["rtl_only"] == ["pending[1]"]
    assert report["registers"]["netlist_only"] == ["waiting[1]"]
    assert report["next_state"]["differ"] == ["busy", "stage[0][1]"]

    result, report = run(tmp_path, rtl, rename, extra=["--twin", "pending[1]=waiting[1]"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert report["registers"]["constraints"] == ["RTL register pending[1] tied to netlist register waiting[1]"]
    assert report["next_state"]["differ"] == []


def test_assume_needs_one_sided_register(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, extra=["--assume", "busy=0"])
    assert result.returncode == 2
    assert "names no register that is on one side only: ['busy']" in result.stdout


def test_prover_missing(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, extra=["--abc", str(tmp_path / "no_such_prover")])
    assert result.returncode == 2
    assert "is not installed" in result.stdout


def test_prover_without_answers(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, extra=["--abc", shutil.which("true")])
    assert result.returncode == 2
    assert "the prover gave 0 answers" in result.stdout


def test_prover_verdicts(tmp_path, first):
    # Nets that the signatures did not pair, to show that the prover refutes
    parser = eco_signals.command_line()
    arguments = parser.parse_args(["--netlist", str(CASE / "tiny.v"), "--liberty", *map(str, LIBERTY),
                                   "--rtl-json", str(first[2]), "--tie", "scan_en=0", "--output", "unused",
                                   "--work", str(tmp_path)])
    rtl, netlist_side, _, _, _, _, symbols_rtl, symbols_netlist, _ = eco_signals.load(arguments, time.time())
    # The netlist holds stage[1][1] inverted, which only the turned symbol
    # accounts for
    turned = dict(symbols_netlist)
    turned[("register", "stage[1][1]")] = eco_signals.invert(turned[("register", "stage[1][1]")])
    aig = eco_signals.Aig()
    rtl_cones = eco_signals.Cones(aig, rtl, symbols_rtl)
    netlist_cones = eco_signals.Cones(aig, netlist_side, turned)
    plain_cones = eco_signals.Cones(aig, netlist_side, symbols_netlist)

    def miter(rtl_name, net_name, inverted, cones=netlist_cones):
        target = rtl_cones.literal(dict(rtl.wires[rtl_name])[rtl_name])
        return aig.exclusive(target, cones.literal(netlist_side.index[net_name]) ^ inverted)

    outputs = [miter("either", "either_b", 1), miter("either", "either_b", 0), miter("either", "winner_net", 0),
               miter("grant", "grant", 0), miter("grant", "grant", 0, plain_cones), miter("winner", "pair", 0)]
    verdicts = eco_signals.prove({"aig": aig, "outputs": outputs}, tmp_path / "proofs", arguments)
    assert verdicts == ["proven", "refuted", "refuted", "proven", "refuted", "refuted"]


# Bad inputs

@pytest.mark.parametrize("edits, message", [
    ([("AND2x2_ASAP7_75t_R pair_gate", "AND2x9_ASAP7_75t_R pair_gate")],
     "no Liberty cell AND2x9_ASAP7_75t_R (instance pair_gate)"),
    ([(" wire pair;\n", " wire pair;\n always @(posedge clk) pair <= 1'b0;\n")],
     "unparsed line 'always @(posedge clk) pair <= 1'b0;'"),
    ([(".B(rst_b),\n    .Y(pending_d1)", ".C(rst_b),\n    .Y(pending_d1)")],
     "AND2x2_ASAP7_75t_R has no pin C (instance pending_gate1)"),
    ([(".A(pending_qn0),\n    .B(enable_b)", ".A(pending_qn0),\n    .B(enable_c)")],
     "net enable_c is not declared"),
    ([("TAPCELL_ASAP7_75t_R TAP_0 ();", "TAPCELL_ASAP7_75t_R TAP_0 (.A(rst));")],
     "TAPCELL_ASAP7_75t_R TAP_0 has connections but no Liberty cell"),
    ([(".A(stage_q10),\n    .B(stage_qn11),", ".A(stage_q10),\n    .B(grant),")],
     "combinational loop"),
    ([(" NOR2x1_ASAP7_75t_R winner_gate", " wire spare;\n NOR2x1_ASAP7_75t_R winner_gate"),
      (".B(enable_b),\n    .Y(winner_net)", ".B(spare),\n    .Y(winner_net)")],
     "nets read by cells have no driver, such as ['spare']"),
])
def test_bad_netlist(tmp_path, rtl, edits, message):
    result, report = run(tmp_path, rtl, edits)
    assert result.returncode == 2, result.stdout + result.stderr
    assert report is None
    assert "eco_signals: ERROR" in result.stdout and message in result.stdout, result.stdout


def test_unknown_signal(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, signals=["either", "nothing_here"])
    assert result.returncode == 2
    assert "no RTL wire matches 'nothing_here'" in result.stdout


def test_missing_liberty_file(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, extra=["--liberty", str(tmp_path / "none.lib")])
    assert result.returncode == 2
    assert "eco_signals: ERROR" in result.stdout and "none.lib" in result.stdout


def test_missing_liberty_cell_for_register(tmp_path, rtl):
    result, _ = run(tmp_path, rtl, [("SDFHx1_ASAP7_75t_R \\busy", "SDFHx9_ASAP7_75t_R \\busy")])
    assert result.returncode == 2
    assert "no Liberty cell SDFHx9_ASAP7_75t_R" in result.stdout


# Liberty functions

@pytest.mark.parametrize("text, values, expected", [
    ("A + B * C", {"A": 0, "B": 1, "C": 0}, False),
    ("A + B * C", {"A": 1, "B": 0, "C": 0}, True),
    ("A ^ B * C", {"A": 1, "B": 0, "C": 0}, False),
    ("A ^ B * C", {"A": 1, "B": 1, "C": 1}, False),
    ("!A B", {"A": 0, "B": 1}, True),
    ("(A B)'", {"A": 1, "B": 1}, False),
    ("A' | 0", {"A": 0}, True),
    ("(!A1 * !B) + (!A2 * !B) + (!C)", {"A1": 1, "A2": 1, "B": 0, "C": 1}, False),
])
def test_function(text, values, expected):
    tree = eco_signals.parse_function(text)
    assert eco_signals.truth(tree, {name: bool(value) for name, value in values.items()}) is expected


@pytest.mark.parametrize("text", ["A +", "(A * B", "A # B", ""])
def test_function_refused(text):
    with pytest.raises(eco_signals.Failure):
        eco_signals.parse_function(text)
