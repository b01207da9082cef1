// x^-3 in GF(2^8), written as a table; 0 maps to 0
module fec_gf_inverse_cube (
  input  logic [7:0] value,
  output logic [7:0] result
);

  function automatic logic [2047:0] inverse_cube_table();
    logic [7:0] element;
    logic [7:0] image;
    inverse_cube_table = '0;
    element = 8'h01;
    for (int n = 0; n < 255; n++) begin
      image = 8'h01;
      for (int i = 0; i < (3 * (255 - n)) % 255; i++)
        image = {image[6:0], 1'b0} ^ (image[7] ? 8'h1d : 8'h00);
      inverse_cube_table[8 * element +: 8] = image;
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam logic [2047:0] TABLE = inverse_cube_table();

  assign result = TABLE[8 * value +: 8];

endmodule
