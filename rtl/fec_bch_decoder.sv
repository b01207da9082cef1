// Bounded-distance decoder of one extended BCH(256,239) component from its
// 17-bit entry, in two pipeline stages. Stage 1 forms z = S3 / S1^3 + 1 and its
// root y; stage 2 forms x1 = S1 y and x2 = x1 + S1 and takes their logarithms.
// The outputs are combinational from the stage 1 register, so the lane can
// locate the flips in the same cycle and register them with its own state.
// Each position also comes with its bits 6 to 2 modulo 3, the word of a bit
// row modulo 3, which the lane needs for the codeword set.
module fec_bch_decoder (
  input  logic        clk,
  input  logic [16:0] entry,
  output logic        clean,
  output logic        flip_a_valid,
  output logic        flip_a_parity,
  output logic [7:0]  flip_a_element,
  output logic [7:0]  flip_a_position,
  output logic [1:0]  flip_a_group_mod3,
  output logic        flip_b_valid,
  output logic        flip_b_parity,
  output logic [7:0]  flip_b_element,
  output logic [7:0]  flip_b_position,
  output logic [1:0]  flip_b_group_mod3
);

  // Rows of the map z -> y with y^2 + y = z for every z of trace 0. They pick
  // the root with bit 0 clear and send z = 0x20, which has trace 1, to zero.
  localparam logic [63:0] ROOT_ROWS = {8'h17, 8'h97, 8'h5e, 8'h81, 8'h1e, 8'h59, 8'h15, 8'h00};

  // Stage 1
  logic [7:0] s1;
  logic [7:0] s3;
  logic       parity;
  logic [7:0] inverse_cube;
  logic [7:0] ratio;
  logic [7:0] z;
  logic [7:0] root;
  logic       trace;
  logic       s1_zero;
  logic       s3_zero;
  logic       cube_match;

  assign s1 = entry[7:0];
  assign s3 = entry[15:8];
  assign parity = entry[16];

  fec_gf_inverse_cube u_inverse_cube (
    .value  (s1),
    .result (inverse_cube)
  );

  fec_gf_multiply u_ratio (
    .a       (s3),
    .b       (inverse_cube),
    .product (ratio)
  );

  assign z = ratio ^ 8'h01;
  assign cube_match = (z == 8'h00);
  assign s1_zero = (s1 == 8'h00);
  assign s3_zero = (s3 == 8'h00);

  // the trace of this field is bit 5 of the element
  assign trace = z[5];

  always_comb begin
    for (int i = 0; i < 8; i++)
      root[i] = ^(z & ROOT_ROWS[8 * i +: 8]);
  end

  // Outcome classes
  logic is_clean;
  logic is_parity_only;
  logic is_single;
  logic is_double;

  assign is_clean = s1_zero & s3_zero & ~parity;
  assign is_parity_only = s1_zero & s3_zero & parity;
  assign is_single = ~s1_zero & cube_match;
  assign is_double = ~s1_zero & ~cube_match & ~parity & ~trace;

  // Stage 1 register
  logic [7:0] s1_q;
  logic [7:0] root_q;
  logic       clean_q;
  logic       parity_only_q;
  logic       single_q;
  logic       single_parity_q;
  logic       double_q;

  always_ff @(posedge clk) begin
    s1_q <= s1;
    root_q <= root;
    clean_q <= is_clean;
    parity_only_q <= is_parity_only;
    single_q <= is_single;
    single_parity_q <= is_single & ~parity;
    double_q <= is_double;
  end

  // Stage 2
  logic [7:0] x1;
  logic [7:0] log_a;
  logic [7:0] log_b;
  logic [1:0] group_a;
  logic [1:0] group_b;

  fec_gf_multiply u_locator (
    .a       (s1_q),
    .b       (root_q),
    .product (x1)
  );

  assign flip_a_element = single_q ? s1_q : x1;
  assign flip_b_element = x1 ^ s1_q;

  fec_gf_log u_log_a (
    .value            (flip_a_element),
    .power            (log_a),
    .power_group_mod3 (group_a)
  );

  fec_gf_log u_log_b (
    .value            (flip_b_element),
    .power            (log_b),
    .power_group_mod3 (group_b)
  );

  assign clean = clean_q;
  assign flip_a_valid = parity_only_q | single_q | double_q;
  assign flip_a_parity = parity_only_q;
  assign flip_a_position = parity_only_q ? 8'hff : log_a;
  assign flip_b_valid = single_parity_q | double_q;
  assign flip_b_parity = single_parity_q;
  assign flip_b_position = double_q ? log_b : 8'hff;

  // position 255 is bit row 127, word 31
  assign flip_a_group_mod3 = parity_only_q ? 2'd1 : group_a;
  assign flip_b_group_mod3 = double_q ? group_b : 2'd1;

endmodule
