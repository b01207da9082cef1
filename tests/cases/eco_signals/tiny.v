// Hand-made netlist of eco_tiny in ASAP7 cells. stage[1][1] holds the
// complement of its RTL value, and both is not a net of its own.
module eco_tiny (clk,
    rst,
    scan_en,
    enable,
    grant,
    busy_out,
    request);
 input clk;
 input rst;
 input scan_en;
 input enable;
 output grant;
 output busy_out;
 input [1:0] request;

 wire rst_b;
 wire enable_b;
 wire scan_buffered;
 wire scan_tie;
 wire pending_d0;
 wire pending_d1;
 wire pending_qn0;
 wire pending_qn1;
 wire pending_q0;
 wire pending_q1;
 wire either_b;
 wire busy_d;
 wire busy_qn;
 wire busy_q;
 wire stage_qn00;
 wire stage_qn01;
 wire stage_qn10;
 wire stage_qn11;
 wire stage_q00;
 wire stage_q01;
 wire stage_q10;
 wire pair;
 wire winner_net;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TIELOx1_ASAP7_75t_R tie_0 (.L(scan_tie));
 BUFx2_ASAP7_75t_R scan_buffer (.A(scan_en),
    .Y(scan_buffered));
 INVx1_ASAP7_75t_R reset_inverter (.A(rst),
    .Y(rst_b));
 INVx1_ASAP7_75t_R enable_inverter (.A(enable),
    .Y(enable_b));
 AND2x2_ASAP7_75t_R pending_gate0 (.A(request[0]),
    .B(rst_b),
    .Y(pending_d0));
 AND2x2_ASAP7_75t_R pending_gate1 (.A(request[1]),
    .B(rst_b),
    .Y(pending_d1));
 SDFHx1_ASAP7_75t_R \pending[0]$_SDFF_PP0_  (.CLK(clk),
    .D(pending_d0),
    .QN(pending_qn0),
    .SE(scan_buffered),
    .SI(scan_tie));
 SDFHx1_ASAP7_75t_R \pending[1]$_SDFF_PP0_  (.CLK(clk),
    .D(pending_d1),
    .QN(pending_qn1),
    .SE(scan_buffered),
    .SI(pending_qn0));
 INVx1_ASAP7_75t_R pending_inverter0 (.A(pending_qn0),
    .Y(pending_q0));
 INVx1_ASAP7_75t_R pending_inverter1 (.A(pending_qn1),
    .Y(pending_q1));
 AND2x2_ASAP7_75t_R either_gate (.A(pending_qn0),
    .B(pending_qn1),
    .Y(either_b));
 NOR2x1_ASAP7_75t_R busy_gate (.A(either_b),
    .B(rst),
    .Y(busy_d));
 SDFHx1_ASAP7_75t_R \busy$_SDFF_PP0_  (.CLK(clk),
    .D(busy_d),
    .QN(busy_qn),
    .SE(scan_buffered),
    .SI(pending_qn1));
 INVx1_ASAP7_75t_R busy_inverter (.A(busy_qn),
    .Y(busy_q));
 BUFx2_ASAP7_75t_R busy_buffer (.A(busy_q),
    .Y(busy_out));
 SDFHx1_ASAP7_75t_R \stage[0][0]$_DFF_P_  (.CLK(clk),
    .D(pending_q0),
    .QN(stage_qn00),
    .SE(scan_buffered),
    .SI(busy_qn));
 SDFHx1_ASAP7_75t_R \stage[0][1]$_DFF_P_  (.CLK(clk),
    .D(pending_q1),
    .QN(stage_qn01),
    .SE(scan_buffered),
    .SI(stage_qn00));
 INVx1_ASAP7_75t_R stage_inverter00 (.A(stage_qn00),
    .Y(stage_q00));
 INVx1_ASAP7_75t_R stage_inverter01 (.A(stage_qn01),
    .Y(stage_q01));
 SDFHx1_ASAP7_75t_R \stage[1][0]$_DFF_P_  (.CLK(clk),
    .D(stage_q00),
    .QN(stage_qn10),
    .SE(scan_buffered),
    .SI(stage_qn01));
 SDFHx1_ASAP7_75t_R \stage[1][1]$_DFF_P_  (.CLK(clk),
    .D(stage_qn01),
    .QN(stage_qn11),
    .SE(scan_buffered),
    .SI(stage_qn10));
 INVx1_ASAP7_75t_R stage_inverter10 (.A(stage_qn10),
    .Y(stage_q10));
 AND2x2_ASAP7_75t_R pair_gate (.A(stage_q10),
    .B(stage_qn11),
    .Y(pair));
 NOR2x1_ASAP7_75t_R winner_gate (.A(pending_qn0),
    .B(enable_b),
    .Y(winner_net));
 AO21x1_ASAP7_75t_R grant_gate (.A1(pair),
    .A2(enable),
    .B(winner_net),
    .Y(grant));
endmodule
