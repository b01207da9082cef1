// Discrete logarithm to base alpha = 0x02; the value for 0 is never used.
// power_group_mod3 is (power div 4) mod 128 mod 3, the word of a bit row
// taken modulo 3, given as a table of its own so that it is as fast as power.
module fec_gf_log (
  input  logic [7:0] value,
  output logic [7:0] power,
  output logic [1:0] power_group_mod3
);

  function automatic logic [2047:0] log_table();
    logic [7:0] element;
    log_table = '0;
    element = 8'h01;
    for (int n = 0; n < 255; n++) begin
      log_table[8 * element +: 8] = n[7:0];
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
    end
  endfunction

  function automatic logic [511:0] group_table();
    logic [7:0] element;
    group_table = '0;
    element = 8'h01;
    for (int n = 0; n < 255; n++) begin
      group_table[2 * element +: 2] = 2'(((n % 128) / 4) % 3);
      element = {element[6:0], 1'b0} ^ (element[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam logic [2047:0] TABLE = log_table();
  localparam logic [511:0] GROUP_TABLE = group_table();

  assign power = TABLE[8 * value +: 8];
  assign power_group_mod3 = GROUP_TABLE[2 * value +: 2];

endmodule
