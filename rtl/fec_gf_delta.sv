// Entry change for a flip at position p: (alpha^p, alpha^3p, 1), or (0, 0, 1) for p = 255
module fec_gf_delta (
  input  logic [7:0]  position,
  output logic [16:0] delta
);

  function automatic logic [4095:0] delta_table();
    logic [7:0] single;
    logic [7:0] cube;
    delta_table = '0;
    single = 8'h01;
    cube = 8'h01;
    for (int p = 0; p < 255; p++) begin
      delta_table[16 * p +: 16] = {cube, single};
      single = {single[6:0], 1'b0} ^ (single[7] ? 8'h1d : 8'h00);
      for (int i = 0; i < 3; i++)
        cube = {cube[6:0], 1'b0} ^ (cube[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam logic [4095:0] TABLE = delta_table();

  assign delta = {1'b1, TABLE[16 * position +: 16]};

endmodule
