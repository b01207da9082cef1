// alpha^(MULTIPLE n) for n = 0 to 127, written as a table
module fec_gf_power #(
  parameter int MULTIPLE = 1
) (
  input  logic [6:0] exponent,
  output logic [7:0] result
);

  function automatic logic [1023:0] power_table();
    logic [7:0] element;
    power_table = '0;
    for (int n = 0; n < 128; n++) begin
      element = 8'h01;
      for (int i = 0; i < (MULTIPLE * n) % 255; i++)
        element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
      power_table[8 * n +: 8] = element;
    end
  endfunction

  localparam logic [1023:0] TABLE = power_table();

  assign result = TABLE[8 * exponent +: 8];

endmodule
