// Two-bank top for the anchor-flag check's unit tests
module pichincha_fec (clk,
    scan_en,
    select,
    status,
    lane_commit,
    out_data);
 input clk;
 input scan_en;
 input select;
 output status;
 output lane_commit;
 output [1:0] out_data;

 wire [45:0] bank0_data;
 wire [45:0] bank1_data;
 wire \bank1.flag_low ;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _14_;

 // banks
 fakeregfile_32x46 \u_bank_0.u_macro  (.rclk(clk),
    .rdata_out(bank0_data),
    .wdata_in({46{1'b0}}));
 fakeregfile_32x46 \u_bank_1.u_macro  (.rclk(clk),
    .rdata_out({bank1_data[45:18],
    \bank1.flag_low ,
    bank1_data[16:0]}),
    .wdata_in({23{_14_, 1'b1}}));

 // BIST compare
 XOR2x1_T _20_ (.A(bank0_data[17]),
    .B(select),
    .Y(_01_));
 XOR2x1_T _21_ (.A(bank0_data[40]),
    .B(select),
    .Y(_02_));
 OR2x1_T _22_ (.A(_01_),
    .B(_02_),
    .Y(_03_));
 SDFHx1_T \u_bank_0.bist_fail$_DFFE_PP_  (.CLK(clk),
    .D(_03_),
    .SE(scan_en),
    .SI(select),
    .QN(_04_));
 XOR2x1_T _23_ (.A(\bank1.flag_low ),
    .B(select),
    .Y(_05_));
 XOR2x1_T _24_ (.A(bank1_data[40]),
    .B(select),
    .Y(_06_));
 OR2x1_T _25_ (.A(_05_),
    .B(_06_),
    .Y(_07_));
 SDFHx1_T \u_bank_1.bist_fail$_DFFE_PP_  (.CLK(clk),
    .D(_07_),
    .SE(scan_en),
    .SI(_04_),
    .QN(_08_));
 AND2x2_T _26_ (.A(_04_),
    .B(_08_),
    .Y(status));

 // read path to the tile
 BUFx2_T _30_ (.A(bank0_data[17]),
    .Y(_09_));
 BUFx2_T _31_ (.A(bank0_data[40]),
    .Y(_10_));
 assign _11_ = \bank1.flag_low ;
 BUFx2_T _32_ (.A(bank1_data[40]),
    .Y(_12_));
 fec_tile u_tile0 (.clk(clk),
    .read_data_a({5'b0, _10_, 22'h0, _09_, 17'd0}),
    .read_data_b({5'b00000, _12_, 22'b0, _11_, 17'b0}),
    .lane_commit(lane_commit));

 // other logic
 TIELO_T tie_0 (.L(_14_));
 BUFx2_T _33_ (.A(select),
    .Y(_13_));
 BUFx2_T output_0 (.A(_13_),
    .Y(out_data[0]));
 BUFx2_T output_1 (.A(_04_),
    .Y(out_data[1]));
 fakeregfile_64x64 \u_codeword.u_macro  (.rclk(clk),
    .wdata_in({64{_13_}}));
 SDFHx1_T \u_engine.written_valid$_DFF_P_  (.CLK(clk),
    .D(_13_),
    .SE(scan_en),
    .SI(_08_),
    .QN());
 TAPCELL_T tap_0 ();
 TAPCELL_T tap_1 ();
endmodule
