// Hardened tile: the fold of slice t and four decode lanes with their pending
// and flip registers. Turn inputs are registered at E1, the lanes decide at E4
// against the mirror registered at E3, and admitted updates leave through the
// delta and flip ports at the edges that the crossbar calendar gives them.
module fec_tile #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         tile_id,

  // Fold
  input  logic               fold_enable,
  input  logic [127:0]       fold_data,
  input  logic               fold_valid,
  input  logic [4:0]         fold_word,
  output logic [543:0]       ship_data,

  // Turns
  input  logic [9:0]         cycle_count,
  input  logic               turn_valid,
  input  logic [4:0]         turn_index,
  input  logic [4:0]         turn_frame,
  input  logic               turn_lowpower,
  input  logic [45:0]        read_data_a,
  input  logic [45:0]        read_data_b,
  input  logic               read_valid_a,
  input  logic               read_valid_b,
  input  logic [127:0]       anchor_mirror,

  // Updates
  output logic [3:0]         delta_valid,
  output logic [15:0]        delta_word,
  output logic [135:0]       delta_data,
  output logic [1:0]         flip_valid,
  output logic [11:0]        flip_address,
  output logic [11:0]        flip_bit_a,
  output logic [11:0]        flip_bit_b,
  output logic [1:0]         flip_bit_b_valid,
  output logic [LANES-1:0]   lane_commit,
  output logic [LANES-1:0]   lane_correct,
  output logic [LANES-1:0]   lane_withdraw,

  // Test
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // tile_id is tied at the top; a local copy keeps its port delay off the
  // paths that depend on it
  logic [2:0] tile;

  always_ff @(posedge clk)
    tile <= tile_id;

  // Fold
  fec_tile_fold u_fold (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tile_id     (tile),
    .fold_enable (fold_enable),
    .fold_data   (fold_data),
    .fold_valid  (fold_valid),
    .fold_word   (fold_word),
    .ship_data   (ship_data)
  );

  // E1 registers
  logic [9:0]   cycle;
  logic         turn_valid_e1;
  logic [4:0]   turn_index_e1;
  logic [4:0]   turn_frame_e1;
  logic         lowpower_e1;
  logic [33:0]  syndromes_a_e1;
  logic [33:0]  syndromes_b_e1;
  logic         read_valid_a_e1;
  logic         read_valid_b_e1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      turn_valid_e1 <= 1'b0;
      read_valid_a_e1 <= 1'b0;
      read_valid_b_e1 <= 1'b0;
    end else begin
      cycle <= cycle_count;
      turn_valid_e1 <= turn_valid;
      read_valid_a_e1 <= read_valid_a;
      read_valid_b_e1 <= read_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    turn_index_e1 <= turn_index;
    turn_frame_e1 <= turn_frame;
    lowpower_e1 <= turn_lowpower;
    syndromes_a_e1 <= {read_data_a[39:23], read_data_a[16:0]};
    syndromes_b_e1 <= {read_data_b[39:23], read_data_b[16:0]};
  end

  // Turn geometry: bank group g, h = j' mod 2, v = j' div 2, and the turn's
  // base component 4 g + 2 h + 64 v
  logic [2:0] group_e1;
  logic [6:0] base_component_e1;
  logic       odd_pair_e1;
  logic [7:0] base_single_e1;
  logic [7:0] base_cube_e1;

  assign group_e1 = lowpower_e1 ? {turn_index_e1[2], tile[1:0]} : tile;
  assign base_component_e1 = {turn_index_e1[1], 1'b0, group_e1, turn_index_e1[0], 1'b0};
  assign odd_pair_e1 = lowpower_e1 ? turn_index_e1[4] : turn_index_e1[3];

  fec_gf_power #(.MULTIPLE(1)) u_base_single (
    .exponent (base_component_e1),
    .result   (base_single_e1)
  );

  fec_gf_power #(.MULTIPLE(3)) u_base_cube (
    .exponent (base_component_e1),
    .result   (base_cube_e1)
  );

  // E2 and E3 turn registers
  logic [7:0]   base_single_e2;
  logic [7:0]   base_cube_e2;
  logic         odd_pair_e2;
  logic         lowpower_e2;
  logic [4:0]   frame_e2;
  logic [7:0]   base_single_e3;
  logic [7:0]   base_cube_e3;
  logic         odd_pair_e3;
  logic         lowpower_e3;
  logic [2:0]   slot_e3;
  logic [1:0]   frame_mod3_e3;
  logic [2:0]   frame_mod6_e3;
  logic [127:0] mirror_e3;

  always_ff @(posedge clk) begin
    base_single_e2 <= base_single_e1;
    base_cube_e2 <= base_cube_e1;
    odd_pair_e2 <= odd_pair_e1;
    lowpower_e2 <= lowpower_e1;
    frame_e2 <= turn_frame_e1;
    base_single_e3 <= base_single_e2;
    base_cube_e3 <= base_cube_e2;
    odd_pair_e3 <= odd_pair_e2;
    lowpower_e3 <= lowpower_e2;
    slot_e3 <= frame_e2[2:0];
    frame_mod3_e3 <= 2'((2 * int'(frame_e2)) % 3);
    frame_mod6_e3 <= 3'(frame_e2 % 5'd6);
    mirror_e3 <= anchor_mirror;
  end

  // Calendar
  logic [31:0] bank_send_now;
  logic [7:0]  slot_usable;
  logic [7:0]  next_slot;
  logic        next_usable;
  logic [23:0] flip_send_now;
  logic [23:0] next_flip_0;
  logic [23:0] next_flip_1;

  fec_tile_schedule u_schedule (
    .clk           (clk),
    .tile_id       (tile),
    .cycle         (cycle),
    .bank_send_now (bank_send_now),
    .slot_usable   (slot_usable),
    .next_slot     (next_slot),
    .next_usable   (next_usable),
    .flip_send_now (flip_send_now),
    .next_flip_0   (next_flip_0),
    .next_flip_1   (next_flip_1)
  );

  // Lanes
  logic [31:0]         bank_ok;
  logic [23:0]         flip_ok;
  logic [23:0]         flip_ok_by_word;
  logic [LANES-1:0]    clean;
  logic [LANES-1:0]    candidate;
  logic [LANES-1:0]    eligible;
  logic [32*LANES-1:0] need_bank;
  logic [24*LANES-1:0] need_flip;
  logic [2*LANES-1:0]  delta_record_valid;
  logic [64*LANES-1:0] delta_record_bank;
  logic [10*LANES-1:0] delta_record_bank_index;
  logic [8*LANES-1:0]  delta_record_address;
  logic [68*LANES-1:0] delta_record_value;
  logic [2*LANES-1:0]  flip_record_valid;
  logic [48*LANES-1:0] flip_record_key;
  logic [10*LANES-1:0] flip_record_key_index;
  logic [12*LANES-1:0] flip_record_address;
  logic [12*LANES-1:0] flip_record_bit_a;
  logic [12*LANES-1:0] flip_record_bit_b;
  logic [2*LANES-1:0]  flip_record_bit_b_valid;

  // Flip registers by (w mod 3, m) for the turn at E3: set (2 F + w) mod 3.
  // The 2-bit set reads a copy padded to four sets, so that no read passes its end.
  logic [31:0] flip_ok_by_set;

  assign flip_ok_by_set = {8'b0, flip_ok};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [1:0] flip_set;
      flip_set = 2'((int'(frame_mod3_e3) + j) % 3);
      flip_ok_by_word[8 * j +: 8] = flip_ok_by_set[8 * flip_set +: 8];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        active_e1;
    logic [16:0] entry_e1;

    // lane l reads entry l mod 2 of bank A (l < 2) or bank B; the anchor
    // flags and spare bits of the entries are not registered
    assign active_e1 = turn_valid_e1 & ((l < 2) ? read_valid_a_e1 : read_valid_b_e1);
    assign entry_e1 = (l < 2) ? syndromes_a_e1[17 * (l % 2) +: 17] : syndromes_b_e1[17 * (l % 2) +: 17];

    fec_tile_lane #(.LANE(l)) u_lane (
      .clk               (clk),
      .rst               (rst),
      .active_e1         (active_e1),
      .entry_e1          (entry_e1),
      .base_component_e1 (base_component_e1),
      .base_single_e1    (base_single_e1),
      .mirror_e3         (mirror_e3),
      .base_single_e3    (base_single_e3),
      .base_cube_e3      (base_cube_e3),
      .odd_pair_e3       (odd_pair_e3),
      .lowpower_e3       (lowpower_e3),
      .slot_e3           (slot_e3),
      .frame_mod3_e3     (frame_mod3_e3),
      .frame_mod6_e3     (frame_mod6_e3),
      .bank_ok           (bank_ok),
      .flip_ok_by_word   (flip_ok_by_word),
      .clean             (clean[l]),
      .candidate         (candidate[l]),
      .eligible          (eligible[l]),
      .need_bank         (need_bank[32 * l +: 32]),
      .need_flip         (need_flip[24 * l +: 24]),
      .delta_valid       (delta_record_valid[2 * l +: 2]),
      .delta_bank        (delta_record_bank[64 * l +: 64]),
      .delta_bank_index  (delta_record_bank_index[10 * l +: 10]),
      .delta_address     (delta_record_address[8 * l +: 8]),
      .delta_value       (delta_record_value[68 * l +: 68]),
      .flip_valid        (flip_record_valid[2 * l +: 2]),
      .flip_key          (flip_record_key[48 * l +: 48]),
      .flip_key_index    (flip_record_key_index[10 * l +: 10]),
      .flip_address      (flip_record_address[12 * l +: 12]),
      .flip_bit_a        (flip_record_bit_a[12 * l +: 12]),
      .flip_bit_b        (flip_record_bit_b[12 * l +: 12]),
      .flip_bit_b_valid  (flip_record_bit_b_valid[2 * l +: 2])
    );
  end

  // Admission
  logic [LANES-1:0] admit;

  fec_tile_admission #(.LANES(LANES)) u_admission (
    .clk           (clk),
    .rst           (rst),
    .clean         (clean),
    .candidate     (candidate),
    .eligible      (eligible),
    .need_bank     (need_bank),
    .need_flip     (need_flip),
    .admit         (admit),
    .lane_commit   (lane_commit),
    .lane_correct  (lane_correct),
    .lane_withdraw (lane_withdraw)
  );

  fec_tile_delta_queue #(.LANES(LANES)) u_delta_queue (
    .clk               (clk),
    .rst               (rst),
    .admit             (admit),
    .record_valid      (delta_record_valid),
    .record_bank       (delta_record_bank),
    .record_bank_index (delta_record_bank_index),
    .record_address    (delta_record_address),
    .record_value      (delta_record_value),
    .bank_send_now     (bank_send_now),
    .slot_usable       (slot_usable),
    .next_slot         (next_slot),
    .next_usable       (next_usable),
    .bank_ok           (bank_ok),
    .delta_valid       (delta_valid),
    .delta_word        (delta_word),
    .delta_data        (delta_data)
  );

  fec_tile_flip_queue #(.LANES(LANES)) u_flip_queue (
    .clk                (clk),
    .rst                (rst),
    .admit              (admit),
    .record_valid       (flip_record_valid),
    .record_key         (flip_record_key),
    .record_key_index   (flip_record_key_index),
    .record_address     (flip_record_address),
    .record_bit_a       (flip_record_bit_a),
    .record_bit_b       (flip_record_bit_b),
    .record_bit_b_valid (flip_record_bit_b_valid),
    .flip_send_now      (flip_send_now),
    .next_flip_0        (next_flip_0),
    .next_flip_1        (next_flip_1),
    .flip_ok            (flip_ok),
    .flip_valid         (flip_valid),
    .flip_address       (flip_address),
    .flip_bit_a         (flip_bit_a),
    .flip_bit_b         (flip_bit_b),
    .flip_bit_b_valid   (flip_bit_b_valid)
  );

  // A delta port never sends at an edge whose RMW write would fall on frame
  // offset 6 or 8
  a_reserved_offsets: assert property (@(posedge clk) disable iff (rst)
                                       (|delta_valid) |-> (cycle[4:0] != 5'd3 && cycle[4:0] != 5'd5));

endmodule
