// Product with the constant alpha^POWER, as an XOR network
module fec_gf_constant_multiply #(
  parameter int POWER = 1
) (
  input  logic [7:0] value,
  output logic [7:0] product
);

  function automatic logic [7:0] times_alpha(input logic [7:0] x);
    times_alpha = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
  endfunction

  // column i holds alpha^POWER times basis element i
  function automatic logic [63:0] matrix_columns();
    logic [7:0] column;
    matrix_columns = '0;
    for (int i = 0; i < 8; i++) begin
      column = 8'h01 << i;
      for (int n = 0; n < POWER % 255; n++)
        column = times_alpha(column);
      matrix_columns[8 * i +: 8] = column;
    end
  endfunction

  localparam logic [63:0] COLUMNS = matrix_columns();

  logic [7:0] terms [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 8; i++)
        terms[m][i] = value[i] & COLUMNS[8 * i + m];
      product[m] = ^terms[m];
    end
  end

endmodule
