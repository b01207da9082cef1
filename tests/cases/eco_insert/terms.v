/* hand-written terms netlist for the insertion tests */
module terms(clk, a_n, b, y);
  input clk;
  input a_n;
  input b;
  output y;
  wire _1_;
  wire _2_;
  INVx1_ASAP7_75t_R _3_ (.A(a_n), .Y(_1_));
  DFFHQNx1_ASAP7_75t_R \hold$_DFF_P_  (.CLK(clk), .D(_1_), .QN(_2_));
  AND2x2_ASAP7_75t_R _4_ (.A(_2_), .B(b), .Y(y));
endmodule
