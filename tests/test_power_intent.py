"""UPF reader and rules of the power intent check (scripts/check_power_intent.py), on small hand-made designs."""

import argparse
import importlib.util
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
spec = importlib.util.spec_from_file_location("check_power_intent", ROOT / "scripts" / "check_power_intent.py")
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)

BASE = """\
upf_version 2.1
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}
create_power_domain PD_TOP -elements {.} -supply {primary SS_ON}
create_power_domain PD_SW -elements {u_a u_b} -supply {primary SS_SW}
add_power_state SS_ON -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \\
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_TOP -state LOW {-logic_expr {SS_ON == ON && SS_SW == OFF}}
set_isolation ISO -domain PD_SW -applies_to outputs -isolation_supply SS_ON -clamp_value 0 \\
  -isolation_signal u_ctrl/iso -isolation_sense high -location parent
"""


def read(tmp_path, text):
    path = tmp_path / "case.upf"
    path.write_text(text)
    return check.read_upf(path)


def test_project_upf():
    intent = check.read_upf(ROOT / "upf" / "pichincha_fec.upf")
    assert intent.version == "2.1"
    assert intent.supply_nets["VDD_SW"] == ["VDD_SW"]
    assert intent.top_domain().name == "PD_TOP"
    assert intent.domains["PD_SW"].elements == ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]
    assert intent.power_net(intent.domains["PD_SW"].primary) == "VDD_SW"
    assert intent.ground_net(intent.domains["PD_SW"].primary) == "VSS"
    assert intent.can_be_off("SS_SWITCHED") and not intent.can_be_off("SS_ALWAYS_ON")
    assert intent.states["SS_SWITCHED"]["ON"] == {"power": ("FULL_ON", 0.7), "ground": ("FULL_ON", 0.0)}
    assert intent.states["PD_TOP"]["LOWPOWER"] == {"SS_ALWAYS_ON": "ON", "SS_SWITCHED": "OFF"}
    assert intent.level_shifters["LS_NONE"]["-no_shift"] is True
    outputs = intent.isolations["ISO_SW_OUTPUTS"]
    assert (outputs.domain, outputs.applies_to, outputs.supply) == ("PD_SW", "outputs", "SS_ALWAYS_ON")
    assert outputs.clamp_value == "0"
    assert (outputs.signal, outputs.sense, outputs.location) == ("u_power_control/clamp_enable", "high", "parent")
    assert not outputs.no_isolation and not outputs.diff_supply_only
    inputs = intent.isolations["ISO_SW_INPUTS"]
    assert inputs.no_isolation and inputs.applies_to == "inputs" and inputs.signal is None


def test_comments_and_continuations(tmp_path):
    text = BASE.replace("create_power_domain PD_SW -elements {u_a u_b}",
                        "# the switched tiles\ncreate_power_domain PD_SW \\\n  -elements {\n    u_a\n    u_b\n  }")
    intent = read(tmp_path, text + "  # trailing comment\n")
    assert intent.domains["PD_SW"].elements == ["u_a", "u_b"]
    assert intent.domain_of("u_b").name == "PD_SW"
    assert intent.domain_of("u_other").name == "PD_TOP"


def test_defaults_and_diff_supply_only(tmp_path):
    text = BASE.replace(" -isolation_sense high -location parent", " -diff_supply_only TRUE")
    strategy = read(tmp_path, text).isolations["ISO"]
    assert (strategy.sense, strategy.location, strategy.diff_supply_only) == ("high", "self", True)


@pytest.mark.parametrize("change, message", [
    (("", "set_port_attributes -ports {a} -driver_supply SS_ON\n"), "outside the subset of UPF"),
    (("-supply {primary SS_SW}", "-supply {primary SS_SW} -atomic"), "has no option -atomic"),
    (("-location parent", "-location fanout"), "is not one of self, parent"),
    (("-clamp_value 0", "-clamp_value latch"), "is not one of 0, 1"),
    (("-clamp_value 0 \\", "-clamp_value 0 -clamp_value 1 \\"), "given twice"),
    (("-location parent", "-location"), "lacks its value"),
    (("connect_supply_net VDD -ports VDD", "connect_supply_net VDDX -ports VDD"), "supply net VDDX is not created"),
    (("-function {power VDD_SW}", "-function {power VDD_X}"), "not a power or ground function"),
    (("-function {power VDD} -function {ground VSS}", "-function {power VDD}"), "needs a power and a ground"),
    (("upf_version 2.1\n", ""), "no upf_version"),
    (("-elements {u_a u_b}", "-elements {. u_b}"), r"\['\.'\] already belong to PD_TOP"),
    (("-elements {.}", "-elements {u_c}"), "0 domains hold the top"),
    (("-elements {u_a u_b}", "-elements {}"), "has no elements"),
    (("", "create_power_domain PD_X -elements {u_b} -supply {primary SS_SW}\n"), "already belong to PD_SW"),
    (("-isolation_signal u_ctrl/iso ", ""), "lacks -isolation_signal"),
    (("-isolation_supply SS_ON", "-isolation_supply SS_X"), "isolation supply SS_X is not created"),
    (("set_isolation ISO -domain PD_SW", "set_isolation ISO -domain PD_X"), "names no created domain"),
    (("power == `{OFF}", "power >= `{OFF}"), "cannot read the term"),
    (("SS_SW == OFF", "SS_SW == DOWN"), "SS_SW has no state DOWN"),
    (("add_power_state PD_TOP -state LOW {-logic_expr", "add_power_state SS_ON -state LOW {-logic_expr"),
     "-logic_expr does not suit SS_ON"),
    (("-elements {u_a u_b}", "-elements $switched"), "outside the subset"),
    (("-elements {u_a u_b}", "-elements [list u_a u_b]"), "outside the subset"),
    (("-elements {u_a u_b}", "-elements {u_a u_b"), "not closed at the end of the file"),
    (("create_supply_net VSS", "create_supply_net VSS VSS2"), "takes one name"),
])
def test_errors(tmp_path, change, message):
    old, new = change
    text = BASE + new if old == "" else BASE.replace(old, new, 1)
    assert text != BASE
    with pytest.raises(check.UpfError, match=message):
        read(tmp_path, text)


def test_error_gives_the_line(tmp_path):
    with pytest.raises(check.UpfError, match=r"case\.upf:21: command set_retention"):
        read(tmp_path, BASE + "set_retention RET -domain PD_SW\n")


def test_missing_file(tmp_path):
    with pytest.raises(check.UpfError, match="cannot read the UPF"):
        check.read_upf(tmp_path / "absent.upf")


# A small design: switched tile u_a, its clamp u_clamp_a, the enable from u_ctrl

def lef_macro(name, kind, size, pins):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {size[0]} BY {size[1]} ;"]
    for pin, direction, use in pins + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}"]) + "\n"


LEF = (lef_macro("TILE", "BLOCK", (10, 10), [("data[0]", "OUTPUT", "SIGNAL"), ("scan_in[0]", "INPUT", "SIGNAL"),
                                            ("scan_out[0]", "OUTPUT", "SIGNAL")])
       + lef_macro("AND2x2_ASAP7_75t_R", "CORE", (0.324, 0.27), [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                                                 ("Y", "OUTPUT", "SIGNAL")])
       + lef_macro("OR2x2_ASAP7_75t_R", "CORE", (0.324, 0.27), [("A", "INPUT", "SIGNAL"), ("B", "INPUT", "SIGNAL"),
                                                                ("Y", "OUTPUT", "SIGNAL")])
       + lef_macro("INVx1_ASAP7_75t_R", "CORE", (0.162, 0.27), [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")])
       + lef_macro("SDFHx1_ASAP7_75t_R", "CORE", (1.35, 0.27), [("CLK", "INPUT", "SIGNAL"), ("D", "INPUT", "SIGNAL"),
                                                               ("SE", "INPUT", "SIGNAL"), ("SI", "INPUT", "SIGNAL"),
                                                               ("QN", "OUTPUT", "SIGNAL")]))

VERILOG = """\
module top (clk, hold, scan_in, scan_out, data_out);
 input clk;
 input hold;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output data_out;
 wire tile_data;
 TILE u_a (.data({tile_data}), .scan_in(scan_in[0]), .scan_out(tile_scan));
 SDFHx1_ASAP7_75t_R \\u_ctrl.iso_reg$_DFF_P_  (.CLK(clk), .D(qn), .SE(1'b0), .SI(1'b0), .QN(qn));
 INVx1_ASAP7_75t_R state_inverter (.A(qn), .Y(iso_state));
 OR2x2_ASAP7_75t_R enable_gate (.A(iso_state), .B(hold), .Y(iso));
 INVx1_ASAP7_75t_R \\u_clamp_a.inverter  (.A(iso), .Y(iso_n));
 AND2x2_ASAP7_75t_R \\u_clamp_a.data  (.A(tile_data), .B(iso_n), .Y(data_out));
 AND2x2_ASAP7_75t_R \\u_clamp_a.scan  (.A(tile_scan), .B(iso_n), .Y(scan_out[0]));
endmodule
"""

COMPONENTS = [("u_a", "TILE", 25000, 5000), ("u_ctrl.iso_reg$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1000, 1000),
              ("state_inverter", "INVx1_ASAP7_75t_R", 3000, 1000), ("enable_gate", "OR2x2_ASAP7_75t_R", 4000, 1000),
              ("u_clamp_a.inverter", "INVx1_ASAP7_75t_R", 16000, 1000),
              ("u_clamp_a.data", "AND2x2_ASAP7_75t_R", 16000, 2000),
              ("u_clamp_a.scan", "AND2x2_ASAP7_75t_R", 16000, 3000)]


def small_def(switched=("u_a",)):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 20000 ) ;",
             "REGIONS 2 ;", "    - SW ( 20000 0 ) ( 40000 20000 ) ;", "    - clamp_a ( 15000 0 ) ( 20000 20000 ) ;",
             "END REGIONS", f"COMPONENTS {len(COMPONENTS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in COMPONENTS]
    lines += ["END COMPONENTS", "SPECIALNETS 3 ;"]
    always_on = " ".join(f"( {name} VDD )" for name, *_ in COMPONENTS if name not in switched)
    lines += [f"    - VDD ( PIN VDD ) {always_on}", "      + USE POWER ;",
              "    - VDD_SW ( PIN VDD_SW ) " + " ".join(f"( {name} VDD )" for name in switched) + " + USE POWER",
              "      + ROUTED M8 2000 + SHAPE STRIPE ( 20000 1000 ) ( 40000 1000 ) ;",
              "    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;", "END SPECIALNETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def small_design(tmp_path, upf=None, verilog=VERILOG, layout=None):
    files = {"cells.lef": LEF, "top.v": verilog, "top.def": layout or small_def(),
             "top.upf": upf or BASE.replace("-elements {u_a u_b}", "-elements {u_a}")}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    arguments = argparse.Namespace(scan_in="scan_in", scan_out="scan_out", clamp=["u_a=u_clamp_a:clamp_a"],
                                   signal=["u_ctrl/iso=u_ctrl.iso_reg*"], area=["PD_SW=SW"], switched_chain="u_a")
    masters = check.read_lef([tmp_path / "cells.lef"])
    report = check.run_checks(check.read_upf(tmp_path / "top.upf"), check.read_netlist(tmp_path / "top.v", masters, "top"),
                              masters, check.read_def(tmp_path / "top.def"), arguments, quiet=True)
    return report.failed


def test_small_design_passes(tmp_path):
    assert small_design(tmp_path) == {}


def test_small_design_bypassed_clamp(tmp_path):
    verilog = VERILOG.replace(".Y(data_out)", ".Y(open)").replace("endmodule", " assign data_out = tile_data;\nendmodule")
    failed = small_design(tmp_path, verilog=verilog)
    assert list(failed) == ["isolation: outputs of the switched domain reach only their own clamp gates"]
    assert "u_a data[0] drives port data_out without isolation" in failed[list(failed)[0]]


def test_small_design_tile_on_always_on_supply(tmp_path):
    failed = small_design(tmp_path, layout=small_def(switched=()).replace("( PIN VDD_SW )  +", "( PIN VDD_SW ) +"))
    assert list(failed) == ["supplies: every power and ground pin on its domain's supply"]
    assert "u_a VDD on VDD, not VDD_SW of PD_SW" in failed[list(failed)[0]]


def test_small_design_enable_of_another_signal(tmp_path):
    upf = BASE.replace("-elements {u_a u_b}", "-elements {u_a}").replace("u_ctrl/iso ", "u_ctrl/other ")
    failed = small_design(tmp_path, upf=upf)
    assert list(failed) == ["isolation: clamp enable from u_ctrl/other"]
    assert "no netlist name given for u_ctrl/other" in failed[list(failed)[0]]


def test_small_design_tile_scan_into_always_on_flop(tmp_path):
    verilog = VERILOG.replace(".SI(1'b0)", ".SI(scan_out[0])")
    failed = small_design(tmp_path, verilog=verilog)
    rule = "scan: no always-on scan input driven from the switched domain"
    assert rule in failed
    assert "driven from u_a scan_out[0] through u_clamp_a.scan" in failed[rule]


def test_small_design_input_isolation_not_followed(tmp_path):
    upf = BASE.replace("-elements {u_a u_b}", "-elements {u_a}").replace("-applies_to outputs", "-applies_to both")
    failed = small_design(tmp_path, upf=upf)
    assert list(failed) == ["power intent: domains and strategies of the UPF"]
    assert "ISO isolates inputs, which this check does not follow" in failed[list(failed)[0]]


def test_small_design_level_shifter_without_shift(tmp_path):
    upf = BASE.replace("-elements {u_a u_b}", "-elements {u_a}")
    upf = upf.replace("-state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \\",
                      "-state ON {-supply_expr {power == `{FULL_ON, 0.6} && ground == `{FULL_ON, 0.0}}} \\")
    assert "0.6" in upf
    assert small_design(tmp_path, upf=upf) == {}
    failed = small_design(tmp_path, upf=upf + "set_level_shifter LS -domain PD_SW -applies_to both -no_shift\n")
    rule = "power intent: domains and strategies of the UPF"
    assert "LS shifts no level, but the supplies are on at [0.6, 0.7] V" in failed[rule]
