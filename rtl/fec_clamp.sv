// Output clamp of the switched tiles, placed in always-on rows
module fec_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             clamp_enable,
  output logic [WIDTH-1:0] data_out
);
  assign data_out = data_in & {WIDTH{~clamp_enable}};
endmodule
