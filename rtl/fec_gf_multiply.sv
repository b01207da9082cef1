// GF(2^8) product, field polynomial 0x11D
module fec_gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // x^n mod the field polynomial, n = 0 to 14
  function automatic logic [119:0] reduced_powers();
    logic [7:0] value;
    reduced_powers = '0;
    value = 8'h01;
    for (int n = 0; n < 15; n++) begin
      reduced_powers[8 * n +: 8] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam logic [119:0] POWERS = reduced_powers();

  logic [63:0] terms [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++)
          terms[m][8 * i + j] = a[i] & b[j] & POWERS[8 * (i + j) + m];
      end
      product[m] = ^terms[m];
    end
  end

endmodule
