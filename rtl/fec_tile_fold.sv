// Fold of one tile: slice t of word w is row r = 4w + t of the window. Each
// word adds its row syndrome to accumulator r, its diagonal bit to r + 1 and
// every other bit c, times the delta of position 128 + r, to accumulator c.
// The edge after the last word copies the accumulators to a shadow, which
// shifts 32 components a cycle into the ship register. The accumulators
// restart on word 0, so they need no reset.
module fec_tile_fold (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   tile_id,
  input  logic         fold_enable,
  input  logic [127:0] fold_data,
  input  logic         fold_valid,
  input  logic [4:0]   fold_word,
  output logic [543:0] ship_data
);

  // Clocks
  logic fold_clk;
  logic shadow_clk;
  logic shadow_enable;

  fec_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (fold_enable),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  fec_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Input register
  logic [127:0] data;
  logic         valid;
  logic [4:0]   word;

  always_ff @(posedge fold_clk)
    data <= fold_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= fold_valid & fold_enable;
    end
  end

  always_ff @(posedge clk)
    word <= fold_word;

  // Per-word constants
  logic [6:0]  row;
  logic [6:0]  next_row;
  logic [16:0] column_delta;
  logic [16:0] diagonal_delta;

  assign row = {word, tile_id[1:0]};
  assign next_row = row + 7'd1;

  fec_gf_delta u_column_delta (
    .position ({1'b1, row}),
    .delta    (column_delta)
  );

  fec_gf_delta u_diagonal_delta (
    .position ({1'b1, next_row}),
    .delta    (diagonal_delta)
  );

  // Row syndrome, positions 0 to 127
  function automatic logic [2175:0] row_masks();
    logic [7:0] single;
    logic [7:0] cube;
    row_masks = '0;
    single = 8'h01;
    cube = 8'h01;
    for (int c = 0; c < 128; c++) begin
      for (int j = 0; j < 8; j++) begin
        row_masks[128 * j + c] = single[j];
        row_masks[128 * (j + 8) + c] = cube[j];
      end
      row_masks[128 * 16 + c] = 1'b1;
      single = {single[6:0], 1'b0} ^ (single[7] ? 8'h1d : 8'h00);
      for (int i = 0; i < 3; i++)
        cube = {cube[6:0], 1'b0} ^ (cube[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam logic [2175:0] ROW_MASKS = row_masks();

  logic [16:0] row_syndrome;

  always_comb begin
    for (int j = 0; j < 17; j++)
      row_syndrome[j] = ^(data & ROW_MASKS[128 * j +: 128]);
  end

  // Accumulator slot s holds component s ^ t, so the row of a word always lands
  // in slot 4 w and its diagonal bit in a slot 4 w + 1 or 4 w + 3. Only those
  // slots need a second term, at the cost of permuting the data in and the
  // components out.
  logic [1:0]   column_offset;
  logic [127:0] slot_data;

  assign column_offset = tile_id[1:0];

  always_comb begin
    for (int s = 0; s < 128; s++)
      slot_data[s] = data[7'(s) ^ {5'd0, column_offset}];
  end

  // Terms of the row and diagonal slots, masked by valid
  logic [16:0] column_term;
  logic [16:0] row_term;
  logic [16:0] next_term;
  logic        diagonal_bit;
  logic        next_bit;
  logic [4:0]  next_word;

  assign diagonal_bit = data[row];
  assign next_bit = data[next_row];
  assign column_term = valid ? column_delta : 17'd0;
  assign row_term = valid ? row_syndrome : 17'd0;
  assign next_term = valid ? ((next_bit ? column_delta : 17'd0) ^ (diagonal_bit ? diagonal_delta : 17'd0)) : 17'd0;
  assign next_word = column_offset[1] ? word + 5'd1 : word;

  logic [127:0] special;
  logic [127:0] plain;

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      case (s % 4)
        0: special[s] = (s / 4 == int'(word));
        1: special[s] = ~column_offset[0] & (s / 4 == int'(word));
        3: special[s] = column_offset[0] & (s / 4 == int'(next_word));
        default: special[s] = 1'b0;
      endcase
    end
  end

  assign plain = slot_data & ~special;

  // Accumulators
  logic [16:0] accumulator [128];
  logic        restart;

  assign restart = valid & (word == 5'd0);

  always_ff @(posedge fold_clk) begin
    for (int s = 0; s < 128; s++) begin
      if (s % 4 == 0) begin
        accumulator[s] <= (restart ? 17'd0 : accumulator[s])
                          ^ (special[s] ? row_term : (plain[s] ? column_term : 17'd0));
      end else if (s % 2 == 1) begin
        accumulator[s] <= (restart ? 17'd0 : accumulator[s])
                          ^ (special[s] ? next_term : (plain[s] ? column_term : 17'd0));
      end else begin
        accumulator[s] <= (restart ? 17'd0 : accumulator[s])
                          ^ (plain[s] ? column_term : 17'd0);
      end
    end
  end

  // Shadow and ship
  logic       last;
  logic [3:0] ship_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 1'b0;
      ship_step <= 4'd0;
    end else begin
      last <= valid & (word == 5'd31);
      ship_step <= {ship_step[2:0], last};
    end
  end

  assign shadow_enable = fold_enable & (last | (|ship_step[2:0]));

  logic [543:0] shadow [4];

  always_ff @(posedge shadow_clk) begin
    for (int q = 0; q < 3; q++) begin
      for (int i = 0; i < 32; i++)
        shadow[q][17 * i +: 17] <= last ? accumulator[32 * q + i] : shadow[q + 1][17 * i +: 17];
    end
    for (int i = 0; i < 32; i++)
      shadow[3][17 * i +: 17] <= accumulator[96 + i];
  end

  logic shipping;

  assign shipping = fold_enable & (|ship_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      ship_data <= '0;
    end else begin
      for (int i = 0; i < 32; i++)
        ship_data[17 * i +: 17] <= shipping ? shadow[0][17 * (i ^ int'(column_offset)) +: 17] : 17'd0;
    end
  end

endmodule
