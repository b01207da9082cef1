// Tile for the anchor-flag check's unit tests
module fec_tile (clk,
    read_data_a,
    read_data_b,
    lane_commit);
 input clk;
 input [45:0] read_data_a;
 input [45:0] read_data_b;
 output lane_commit;

 wire _1_;
 wire _2_;

 AND2x2_T _5_ (.A(read_data_a[16]),
    .B(read_data_b[39]),
    .Y(_1_));
 SDFHx1_T \commit$_DFF_P_  (.CLK(clk),
    .D(_1_),
    .SE(1'b0),
    .SI(_2_),
    .QN(lane_commit));
 TIELO_T tie_0 (.L(_2_));
 TAPCELL_T tap_0 ();
endmodule
