// One decode lane. Stages 1 and 2 decode the entry and locate its flips.
// Stage 3 checks the own component, the veto and the hold-back against the
// mirror, builds the lane's delta and flip records and tells admission whether
// the lane could take its registers; admission then decides in lane order.
module fec_tile_lane #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst,

  // E1
  input  logic          active_e1,
  input  logic [16:0]   entry_e1,
  input  logic [6:0]    base_component_e1,
  input  logic [7:0]    base_single_e1,

  // E3
  input  logic [127:0]  mirror_e3,
  input  logic [7:0]    base_single_e3,
  input  logic [7:0]    base_cube_e3,
  input  logic          odd_pair_e3,
  input  logic          lowpower_e3,
  input  logic [2:0]    slot_e3,
  input  logic [1:0]    frame_mod3_e3,
  input  logic [2:0]    frame_mod6_e3,
  input  logic [31:0]   bank_ok,
  input  logic [23:0]   flip_ok_by_word,

  // To admission
  output logic          clean,
  output logic          candidate,
  output logic          eligible,
  output logic [31:0]   need_bank,
  output logic [23:0]   need_flip,
  output logic [1:0]    delta_valid,
  output logic [63:0]   delta_bank,
  output logic [9:0]    delta_bank_index,
  output logic [7:0]    delta_address,
  output logic [67:0]   delta_value,
  output logic [1:0]    flip_valid,
  output logic [47:0]   flip_key,
  output logic [9:0]    flip_key_index,
  output logic [11:0]   flip_address,
  output logic [11:0]   flip_bit_a,
  output logic [11:0]   flip_bit_b,
  output logic [1:0]    flip_bit_b_valid
);

  // Lane l takes entry l mod 2 of bank word l div 2, so its component is
  // the turn's base component plus l div 2 plus 32 (l mod 2)
  localparam int OFFSET = LANE / 2 + 32 * (LANE % 2);

  function automatic logic [7:0] alpha_power(input int exponent);
    alpha_power = 8'h01;
    for (int i = 0; i < exponent; i++)
      alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? 8'h1d : 8'h00);
  endfunction

  localparam logic [15:0] POSITION_128_DELTA = {alpha_power(129), alpha_power(128)};
  localparam logic [15:0] POSITION_127_DELTA = {alpha_power(126), alpha_power(127)};

  // Stage 1. Bits 0 and 5 of the component are fixed by the lane, so only
  // the other five are registered.
  localparam logic [6:0] LANE_BITS = 7'(OFFSET);

  logic       active_e2;
  logic [4:0] turn_bits_e2;
  logic [6:0] component_e2;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_e2 <= 1'b0;
    end else begin
      active_e2 <= active_e1;
    end
  end

  always_ff @(posedge clk)
    turn_bits_e2 <= {base_component_e1[6], base_component_e1[4:1]};

  assign component_e2 = {turn_bits_e2[4], LANE_BITS[5], turn_bits_e2[3:0], LANE_BITS[0]};

  logic       clean_e2;
  logic       flip_a_valid;
  logic       flip_a_parity;
  logic [7:0] flip_a_element;
  logic [7:0] flip_a_position;
  logic [1:0] flip_a_group_mod3;
  logic       flip_b_valid;
  logic       flip_b_parity;
  logic [7:0] flip_b_element;
  logic [7:0] flip_b_position;
  logic [1:0] flip_b_group_mod3;

  fec_bch_decoder u_decoder (
    .clk               (clk),
    .entry             (entry_e1),
    .clean             (clean_e2),
    .flip_a_valid      (flip_a_valid),
    .flip_a_parity     (flip_a_parity),
    .flip_a_element    (flip_a_element),
    .flip_a_position   (flip_a_position),
    .flip_a_group_mod3 (flip_a_group_mod3),
    .flip_b_valid      (flip_b_valid),
    .flip_b_parity     (flip_b_parity),
    .flip_b_element    (flip_b_element),
    .flip_b_position   (flip_b_position),
    .flip_b_group_mod3 (flip_b_group_mod3)
  );

  // Stage 1: alpha^k and alpha^(128 + k) for the diagonal tests
  logic [7:0] power_k_e1;
  logic [7:0] power_128k_e1;
  logic [7:0] power_k_e2;
  logic [7:0] power_128k_e2;

  fec_gf_constant_multiply #(.POWER(OFFSET)) u_power_k (
    .value   (base_single_e1),
    .product (power_k_e1)
  );

  fec_gf_constant_multiply #(.POWER(OFFSET + 128)) u_power_128k (
    .value   (base_single_e1),
    .product (power_128k_e1)
  );

  always_ff @(posedge clk) begin
    power_k_e2 <= power_k_e1;
    power_128k_e2 <= power_128k_e1;
  end

  // Stage 2
  logic       row_part_a;
  logic       diagonal_a;
  logic [6:0] crossing_a;
  logic [2:0] macro_a;
  logic [4:0] word_a;
  logic [1:0] word_mod3_a;
  logic [5:0] bit_index_a;
  logic       row_part_b;
  logic       diagonal_b;
  logic [6:0] crossing_b;
  logic [2:0] macro_b;
  logic [4:0] word_b;
  logic [1:0] word_mod3_b;
  logic [5:0] bit_index_b;

  fec_tile_flip_locate u_locate_a (
    .component           (component_e2),
    .power_k             (power_k_e2),
    .power_128k          (power_128k_e2),
    .element             (flip_a_element),
    .parity              (flip_a_parity),
    .position            (flip_a_position),
    .position_group_mod3 (flip_a_group_mod3),
    .row_part            (row_part_a),
    .diagonal            (diagonal_a),
    .crossing            (crossing_a),
    .macro               (macro_a),
    .word                (word_a),
    .word_mod3           (word_mod3_a),
    .bit_index           (bit_index_a)
  );

  fec_tile_flip_locate u_locate_b (
    .component           (component_e2),
    .power_k             (power_k_e2),
    .power_128k          (power_128k_e2),
    .element             (flip_b_element),
    .parity              (flip_b_parity),
    .position            (flip_b_position),
    .position_group_mod3 (flip_b_group_mod3),
    .row_part            (row_part_b),
    .diagonal            (diagonal_b),
    .crossing            (crossing_b),
    .macro               (macro_b),
    .word                (word_b),
    .word_mod3           (word_mod3_b),
    .bit_index           (bit_index_b)
  );

  // Stage 2 register
  logic       active_e3;
  logic [4:0] turn_bits_e3;
  logic [6:0] component_e3;
  logic       clean_e3;
  logic [1:0] valid_e3;
  logic [1:0] row_part_e3;
  logic [1:0] diagonal_e3;
  logic [6:0] crossing_e3 [2];
  logic [2:0] macro_e3 [2];
  logic [4:0] word_e3 [2];
  logic [1:0] word_mod3_e3 [2];
  logic [5:0] bit_index_e3 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_e3 <= 1'b0;
    end else begin
      active_e3 <= active_e2;
    end
  end

  always_ff @(posedge clk) begin
    turn_bits_e3 <= turn_bits_e2;
    clean_e3 <= clean_e2;
    valid_e3 <= {flip_b_valid, flip_a_valid};
    row_part_e3 <= {row_part_b, row_part_a};
    diagonal_e3 <= {diagonal_b, diagonal_a};
    crossing_e3[0] <= crossing_a;
    crossing_e3[1] <= crossing_b;
    macro_e3[0] <= macro_a;
    macro_e3[1] <= macro_b;
    word_e3[0] <= word_a;
    word_e3[1] <= word_b;
    word_mod3_e3[0] <= word_mod3_a;
    word_mod3_e3[1] <= word_mod3_b;
    bit_index_e3[0] <= bit_index_a;
    bit_index_e3[1] <= bit_index_b;
  end

  assign component_e3 = {turn_bits_e3[4], LANE_BITS[5], turn_bits_e3[3:0], LANE_BITS[0]};

  // Stage 3: own component, veto and hold-back
  logic       own_anchor;
  logic [1:0] flip_on;
  logic [1:0] veto;
  logic [1:0] hold_back;

  assign own_anchor = mirror_e3[component_e3];
  assign flip_on = active_e3 ? valid_e3 : 2'b00;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic same_turn;
      logic lower;
      same_turn = (crossing_e3[f][1] == component_e3[1])
                  && (crossing_e3[f][6] == component_e3[6])
                  && (!lowpower_e3 || crossing_e3[f][4] == component_e3[4]);
      lower = (crossing_e3[f] < component_e3);
      veto[f] = flip_on[f] & mirror_e3[crossing_e3[f]];
      hold_back[f] = flip_on[f] & same_turn & (odd_pair_e3 ? ~lower : lower);
    end
  end

  assign clean = active_e3 & ~own_anchor & clean_e3;
  assign candidate = active_e3 & ~own_anchor & valid_e3[0] & ~(|veto) & ~(|hold_back);

  // Stage 3: deltas of the four crossing positions
  logic [7:0] power_k_e3;
  logic [7:0] cube_k_e3;
  logic [7:0] single_row;
  logic [7:0] single_next;
  logic [7:0] single_previous;
  logic [7:0] cube_row;
  logic [7:0] cube_next;
  logic [7:0] cube_previous;

  fec_gf_constant_multiply #(.POWER(OFFSET)) u_single_k (
    .value   (base_single_e3),
    .product (power_k_e3)
  );

  fec_gf_constant_multiply #(.POWER(3 * OFFSET)) u_cube_k (
    .value   (base_cube_e3),
    .product (cube_k_e3)
  );

  fec_gf_constant_multiply #(.POWER(128)) u_single_row (
    .value   (power_k_e3),
    .product (single_row)
  );

  fec_gf_constant_multiply #(.POWER(129)) u_single_next (
    .value   (power_k_e3),
    .product (single_next)
  );

  fec_gf_constant_multiply #(.POWER(254)) u_single_previous (
    .value   (power_k_e3),
    .product (single_previous)
  );

  fec_gf_constant_multiply #(.POWER(129)) u_cube_row (
    .value   (cube_k_e3),
    .product (cube_row)
  );

  fec_gf_constant_multiply #(.POWER(132)) u_cube_next (
    .value   (cube_k_e3),
    .product (cube_next)
  );

  fec_gf_constant_multiply #(.POWER(252)) u_cube_previous (
    .value   (cube_k_e3),
    .product (cube_previous)
  );

  // Position 255 has no alpha terms, and the crossing positions wrap at 128:
  // 128 + 127 + 1 is position 128 (alpha^128, alpha^129) and 0 - 1 is 127
  // (alpha^127, alpha^126)
  logic [15:0] row_delta;
  logic [15:0] next_delta;
  logic [15:0] own_delta;
  logic [15:0] previous_delta;

  always_comb begin
    row_delta = (component_e3 == 7'd127) ? 16'h0000 : {cube_row, single_row};
    if (component_e3 == 7'd126) begin
      next_delta = 16'h0000;
    end else if (component_e3 == 7'd127) begin
      next_delta = POSITION_128_DELTA;
    end else begin
      next_delta = {cube_next, single_next};
    end
    own_delta = {cube_k_e3, power_k_e3};
    previous_delta = (component_e3 == 7'd0) ? POSITION_127_DELTA : {cube_previous, single_previous};
  end

  logic [16:0] flip_delta [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      case ({row_part_e3[f], diagonal_e3[f]})
        2'b10: flip_delta[f] = {1'b1, row_delta};
        2'b11: flip_delta[f] = {1'b1, next_delta};
        2'b00: flip_delta[f] = {1'b1, own_delta};
        default: flip_delta[f] = {1'b1, previous_delta};
      endcase
    end
  end

  // Stage 3: banks
  logic [4:0]  bank [2];
  logic [31:0] bank_select [2];
  logic        same_bank;
  logic        bank_clash;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      bank[f] = crossing_e3[f][4:0];
      bank_select[f] = 32'd1 << bank[f];
    end
  end

  assign same_bank = flip_on[1] & (bank[0] == bank[1]);
  assign bank_clash = same_bank & (crossing_e3[0][6] != crossing_e3[1][6]);
  assign need_bank = (flip_on[0] ? bank_select[0] : 32'd0) | (flip_on[1] ? bank_select[1] : 32'd0);

  // Record 0 takes flip a, and flip b too when it goes to the same bank word
  always_comb begin
    logic [16:0] entry_0;
    logic [16:0] entry_1;
    entry_0 = crossing_e3[0][5] ? 17'd0 : flip_delta[0];
    entry_1 = crossing_e3[0][5] ? flip_delta[0] : 17'd0;
    if (same_bank) begin
      entry_0 = entry_0 ^ (crossing_e3[1][5] ? 17'd0 : flip_delta[1]);
      entry_1 = entry_1 ^ (crossing_e3[1][5] ? flip_delta[1] : 17'd0);
    end
    delta_value[33:0] = {entry_1, entry_0};
    delta_value[67:34] = crossing_e3[1][5] ? {flip_delta[1], 17'd0} : {17'd0, flip_delta[1]};
  end

  assign delta_valid = {flip_on[1] & ~same_bank, flip_on[0]};
  assign delta_bank = {bank_select[1], bank_select[0]};
  assign delta_bank_index = {bank[1], bank[0]};
  assign delta_address = {slot_e3, crossing_e3[1][6], slot_e3, crossing_e3[0][6]};

  // Stage 3: codeword macros. Stream word 32 F + w lies in set (2 F + w) mod 3
  // at address (32 (F mod 6) + w) div 3. Within a turn F is fixed, so the
  // lanes compare and look up macros by (w mod 3, m), which is ready earlier
  // than the set itself.
  logic [1:0]  flip_set [2];
  logic [5:0]  macro_address [2];
  logic [23:0] word_key_select [2];
  logic [23:0] key_select [2];
  logic        same_macro;
  logic        macro_clash;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [2:0] set_sum;
      set_sum = {1'b0, frame_mod3_e3} + {1'b0, word_mod3_e3[f]};
      flip_set[f] = (set_sum >= 3'd3) ? 2'(set_sum - 3'd3) : set_sum[1:0];
      macro_address[f] = 6'(({frame_mod6_e3, 5'd0} + {3'd0, word_e3[f]}) / 8'd3);
      word_key_select[f] = 24'd1 << {word_mod3_e3[f], macro_e3[f]};
      key_select[f] = 24'd1 << {flip_set[f], macro_e3[f]};
    end
  end

  assign same_macro = flip_on[1] & (word_mod3_e3[0] == word_mod3_e3[1]) & (macro_e3[0] == macro_e3[1]);
  assign macro_clash = same_macro & (word_e3[0] != word_e3[1]);
  assign need_flip = (flip_on[0] ? word_key_select[0] : 24'd0) | (flip_on[1] ? word_key_select[1] : 24'd0);

  assign flip_valid = {flip_on[1] & ~same_macro, flip_on[0]};
  assign flip_key = {key_select[1], key_select[0]};
  assign flip_key_index = {flip_set[1], macro_e3[1], flip_set[0], macro_e3[0]};
  assign flip_address = {macro_address[1], macro_address[0]};
  assign flip_bit_a = {bit_index_e3[1], bit_index_e3[0]};
  assign flip_bit_b = {6'd0, same_macro ? bit_index_e3[1] : 6'd0};
  assign flip_bit_b_valid = {1'b0, same_macro};

  // Resources free for this lane, before the lanes ahead of it take theirs
  logic resources_ok;

  assign resources_ok = ~(|(need_bank & ~bank_ok)) & ~(|(need_flip & ~flip_ok_by_word));
  assign eligible = candidate & resources_ok & ~bank_clash & ~macro_clash;

endmodule
