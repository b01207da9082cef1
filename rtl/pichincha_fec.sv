// Top level of the decoder: stores, crossbars, schedule, power control and test access around the eight tiles.
module pichincha_fec (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic         in_sow,
  input  logic         in_cfg,

  output logic [511:0] out_data,
  output logic         out_valid,
  output logic         out_sow,
  output logic         out_status,

  output logic         pwr_sw_req,
  input  logic         pwr_sw_good,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TILE_OUTPUTS = 760;

  // Reset
  logic rst;
  logic switched_tile_reset;

  // Input stage
  logic [511:0] word_data;
  logic         word_valid;
  logic [4:0]   word_index;
  logic [1:0]   word_set;
  logic [5:0]   word_address;
  logic [9:0]   cycle_next;
  logic [1:0]   cycle_next_mod3;
  logic         frame_start;
  logic [7:0]   record_window;
  logic [7:0]   record_lowpower;
  logic [7:0]   record_status;
  logic         lowpower_request;
  logic         clear_counters;
  logic         window_event;
  logic         framing_event;
  logic [2:0]   full_windows;
  logic         full_windows_busy;

  // Schedule
  logic [31:0]  lane_request;
  logic [3:0]   lane_address;
  logic         lane_half;
  logic         lane_high;
  logic [7:0]   lane_tile;
  logic [7:0]   turn_valid;
  logic [4:0]   turn_index;
  logic [4:0]   turn_frame;
  logic         turn_lowpower;
  logic         broadcast_load;
  logic [2:0]   broadcast_slot;
  logic         commit_active;
  logic [2:0]   commit_slot;
  logic         commit_half;
  logic         commit_upper;
  logic         commit_lowpower;
  logic         commit_high;
  logic [2:0]   delta_rotate;
  logic [1:0]   flip_phase;
  logic [1:0]   flip_column;
  logic         combine_load;
  logic         save_load;
  logic         fold_write;
  logic [3:0]   fold_address;
  logic         write_reserved;
  logic         mirror_clear;
  logic [2:0]   clear_slot;
  logic         fail_check;
  logic [2:0]   fail_slot;
  logic         readout_start;
  logic [1:0]   readout_base_set;
  logic [5:0]   readout_base_address;
  logic         status_out;
  logic         retire_full;

  // Tile ports
  logic [7:0][543:0]  tile_ship_data;
  logic [7:0][3:0]    tile_delta_valid;
  logic [7:0][15:0]   tile_delta_word;
  logic [7:0][135:0]  tile_delta_data;
  logic [7:0][1:0]    tile_flip_valid;
  logic [7:0][11:0]   tile_flip_address;
  logic [7:0][11:0]   tile_flip_bit_a;
  logic [7:0][11:0]   tile_flip_bit_b;
  logic [7:0][1:0]    tile_flip_bit_b_valid;
  logic [7:0][3:0]    tile_lane_commit;
  logic [7:0][3:0]    tile_lane_correct;
  logic [7:0][3:0]    tile_lane_withdraw;
  logic [7:0][7:0]    tile_scan_out;
  logic [7:0][TILE_OUTPUTS-1:0] tile_outputs;
  logic [7:0][TILE_OUTPUTS-1:0] seen_outputs;

  // Tile outputs after the clamps. Tiles 4 to 7 ship nothing, and chains 0
  // to 7 take the scan outputs of tiles 0 to 3 straight from the tiles.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0][543:0]  ship_data;
  logic [7:0][7:0]    scan_chain_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0][3:0]    delta_port_valid;
  logic [7:0][15:0]   delta_port_word;
  logic [7:0][135:0]  delta_port_data;
  logic [7:0][1:0]    flip_port_valid;
  logic [7:0][11:0]   flip_port_address;
  logic [7:0][11:0]   flip_port_bit_a;
  logic [7:0][11:0]   flip_port_bit_b;
  logic [7:0][1:0]    flip_port_bit_b_valid;
  logic [7:0][3:0]    lane_commit;
  logic [7:0][3:0]    lane_correct;
  logic [7:0][3:0]    lane_withdraw;

  // Syndrome store
  logic [31:0]        delta_valid;
  logic [31:0][3:0]   delta_address;
  logic [31:0][33:0]  delta_data;
  logic [31:0][16:0]  fold_low;
  logic [31:0][16:0]  fold_high;
  logic [7:0][127:0]  anchor_mirror;
  logic [127:0]       broadcast;
  logic               fail_event;
  logic [7:0][45:0]   read_data_a;
  logic [7:0][45:0]   read_data_b;
  logic [7:0]         read_valid_a;
  logic [7:0]         read_valid_b;
  logic [31:0]        skipped;
  logic [31:0]        bank_read_enable;
  logic [31:0][4:0]   bank_read_address;
  logic [31:0][45:0]  bank_read_data;
  logic [31:0]        bank_write_enable;
  logic [31:0][4:0]   bank_write_address;
  logic [31:0][45:0]  bank_write_data;
  logic [31:0][45:0]  bank_write_mask;

  // Codeword store
  logic [2:0][7:0]        flip_valid;
  logic [2:0][7:0][5:0]   flip_address;
  logic [2:0][7:0][5:0]   flip_bit_a;
  logic [2:0][7:0][5:0]   flip_bit_b;
  logic [2:0][7:0]        flip_bit_b_valid;
  logic                   readout_valid;
  logic [1:0]             readout_set;
  logic [5:0]             readout_address;
  logic [2:0][7:0]        macro_read_enable;
  logic [2:0][7:0][5:0]   macro_read_address;
  logic [2:0][7:0][63:0]  macro_read_data;
  logic [2:0][7:0]        macro_write_enable;
  logic [2:0][7:0][5:0]   macro_write_address;
  logic [2:0][7:0][63:0]  macro_write_data;
  logic [2:0][7:0][63:0]  macro_write_mask;

  // Status, power control and test access
  logic [255:0] counters;
  logic         lowpower_active;
  logic         clamp_enable;
  logic         switched_reset;
  logic         power_fault;
  logic [2:0]   power_state;
  logic         bist_active;
  logic [15:0]  bist_command;
  logic [55:0]  bist_fail;

  // Reset
  fec_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  assign switched_tile_reset = rst || switched_reset;

  // Input stage
  fec_input_stage u_input_stage (
    .clk(core_clk),
    .rst(rst),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sow(in_sow),
    .in_cfg(in_cfg),
    .lowpower_active(lowpower_active),
    .retire_full(retire_full),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_set(word_set),
    .word_address(word_address),
    .cycle_next(cycle_next),
    .cycle_next_mod3(cycle_next_mod3),
    .frame_start(frame_start),
    .record_window(record_window),
    .record_lowpower(record_lowpower),
    .record_status(record_status),
    .lowpower_request(lowpower_request),
    .clear_counters(clear_counters),
    .window_event(window_event),
    .framing_event(framing_event),
    .full_windows(full_windows),
    .full_windows_busy(full_windows_busy)
  );

  // Schedule
  fec_schedule u_schedule (
    .clk(core_clk),
    .rst(rst),
    .cycle_next(cycle_next),
    .cycle_next_mod3(cycle_next_mod3),
    .record_window(record_window),
    .record_lowpower(record_lowpower),
    .record_status(record_status),
    .lane_request(lane_request),
    .lane_address(lane_address),
    .lane_half(lane_half),
    .lane_high(lane_high),
    .lane_tile(lane_tile),
    .turn_valid(turn_valid),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .broadcast_load(broadcast_load),
    .broadcast_slot(broadcast_slot),
    .commit_active(commit_active),
    .commit_slot(commit_slot),
    .commit_half(commit_half),
    .commit_upper(commit_upper),
    .commit_lowpower(commit_lowpower),
    .commit_high(commit_high),
    .delta_rotate(delta_rotate),
    .flip_phase(flip_phase),
    .flip_column(flip_column),
    .combine_load(combine_load),
    .save_load(save_load),
    .fold_write(fold_write),
    .fold_address(fold_address),
    .write_reserved(write_reserved),
    .mirror_clear(mirror_clear),
    .clear_slot(clear_slot),
    .fail_check(fail_check),
    .fail_slot(fail_slot),
    .readout_start(readout_start),
    .readout_set(readout_base_set),
    .readout_address(readout_base_address),
    .status_out(status_out),
    .retire_full(retire_full)
  );

  // Tiles 0 to 3, which fold
  fec_tile u_tile0 (
    .clk(core_clk),
    .rst(rst),
    .tile_id(3'd0),
    .fold_enable(1'b1),
    .fold_data(word_data[127:0]),
    .fold_valid(word_valid),
    .fold_word(word_index),
    .ship_data(tile_ship_data[0]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[0]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[0]),
    .read_data_b(read_data_b[0]),
    .read_valid_a(read_valid_a[0]),
    .read_valid_b(read_valid_b[0]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[0]),
    .delta_word(tile_delta_word[0]),
    .delta_data(tile_delta_data[0]),
    .flip_valid(tile_flip_valid[0]),
    .flip_address(tile_flip_address[0]),
    .flip_bit_a(tile_flip_bit_a[0]),
    .flip_bit_b(tile_flip_bit_b[0]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[0]),
    .lane_commit(tile_lane_commit[0]),
    .lane_correct(tile_lane_correct[0]),
    .lane_withdraw(tile_lane_withdraw[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_out[1]),
    .scan_out(tile_scan_out[0])
  );

  fec_tile u_tile1 (
    .clk(core_clk),
    .rst(rst),
    .tile_id(3'd1),
    .fold_enable(1'b1),
    .fold_data(word_data[255:128]),
    .fold_valid(word_valid),
    .fold_word(word_index),
    .ship_data(tile_ship_data[1]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[1]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[1]),
    .read_data_b(read_data_b[1]),
    .read_valid_a(read_valid_a[1]),
    .read_valid_b(read_valid_b[1]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[1]),
    .delta_word(tile_delta_word[1]),
    .delta_data(tile_delta_data[1]),
    .flip_valid(tile_flip_valid[1]),
    .flip_address(tile_flip_address[1]),
    .flip_bit_a(tile_flip_bit_a[1]),
    .flip_bit_b(tile_flip_bit_b[1]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[1]),
    .lane_commit(tile_lane_commit[1]),
    .lane_correct(tile_lane_correct[1]),
    .lane_withdraw(tile_lane_withdraw[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_out[2]),
    .scan_out(tile_scan_out[1])
  );

  fec_tile u_tile2 (
    .clk(core_clk),
    .rst(rst),
    .tile_id(3'd2),
    .fold_enable(1'b1),
    .fold_data(word_data[383:256]),
    .fold_valid(word_valid),
    .fold_word(word_index),
    .ship_data(tile_ship_data[2]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[2]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[2]),
    .read_data_b(read_data_b[2]),
    .read_valid_a(read_valid_a[2]),
    .read_valid_b(read_valid_b[2]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[2]),
    .delta_word(tile_delta_word[2]),
    .delta_data(tile_delta_data[2]),
    .flip_valid(tile_flip_valid[2]),
    .flip_address(tile_flip_address[2]),
    .flip_bit_a(tile_flip_bit_a[2]),
    .flip_bit_b(tile_flip_bit_b[2]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[2]),
    .lane_commit(tile_lane_commit[2]),
    .lane_correct(tile_lane_correct[2]),
    .lane_withdraw(tile_lane_withdraw[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_out[3]),
    .scan_out(tile_scan_out[2])
  );

  fec_tile u_tile3 (
    .clk(core_clk),
    .rst(rst),
    .tile_id(3'd3),
    .fold_enable(1'b1),
    .fold_data(word_data[511:384]),
    .fold_valid(word_valid),
    .fold_word(word_index),
    .ship_data(tile_ship_data[3]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[3]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[3]),
    .read_data_b(read_data_b[3]),
    .read_valid_a(read_valid_a[3]),
    .read_valid_b(read_valid_b[3]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[3]),
    .delta_word(tile_delta_word[3]),
    .delta_data(tile_delta_data[3]),
    .flip_valid(tile_flip_valid[3]),
    .flip_address(tile_flip_address[3]),
    .flip_bit_a(tile_flip_bit_a[3]),
    .flip_bit_b(tile_flip_bit_b[3]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[3]),
    .lane_commit(tile_lane_commit[3]),
    .lane_correct(tile_lane_correct[3]),
    .lane_withdraw(tile_lane_withdraw[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(tile_scan_out[3])
  );

  // Tiles 4 to 7, on the switched supply
  fec_tile u_tile4 (
    .clk(core_clk),
    .rst(switched_tile_reset),
    .tile_id(3'd4),
    .fold_enable(1'b0),
    .fold_data(128'd0),
    .fold_valid(1'b0),
    .fold_word(5'd0),
    .ship_data(tile_ship_data[4]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[4]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[4]),
    .read_data_b(read_data_b[4]),
    .read_valid_a(read_valid_a[4]),
    .read_valid_b(read_valid_b[4]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[4]),
    .delta_word(tile_delta_word[4]),
    .delta_data(tile_delta_data[4]),
    .flip_valid(tile_flip_valid[4]),
    .flip_address(tile_flip_address[4]),
    .flip_bit_a(tile_flip_bit_a[4]),
    .flip_bit_b(tile_flip_bit_b[4]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[4]),
    .lane_commit(tile_lane_commit[4]),
    .lane_correct(tile_lane_correct[4]),
    .lane_withdraw(tile_lane_withdraw[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain_out[5]),
    .scan_out(tile_scan_out[4])
  );

  fec_tile u_tile5 (
    .clk(core_clk),
    .rst(switched_tile_reset),
    .tile_id(3'd5),
    .fold_enable(1'b0),
    .fold_data(128'd0),
    .fold_valid(1'b0),
    .fold_word(5'd0),
    .ship_data(tile_ship_data[5]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[5]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[5]),
    .read_data_b(read_data_b[5]),
    .read_valid_a(read_valid_a[5]),
    .read_valid_b(read_valid_b[5]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[5]),
    .delta_word(tile_delta_word[5]),
    .delta_data(tile_delta_data[5]),
    .flip_valid(tile_flip_valid[5]),
    .flip_address(tile_flip_address[5]),
    .flip_bit_a(tile_flip_bit_a[5]),
    .flip_bit_b(tile_flip_bit_b[5]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[5]),
    .lane_commit(tile_lane_commit[5]),
    .lane_correct(tile_lane_correct[5]),
    .lane_withdraw(tile_lane_withdraw[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain_out[6]),
    .scan_out(tile_scan_out[5])
  );

  fec_tile u_tile6 (
    .clk(core_clk),
    .rst(switched_tile_reset),
    .tile_id(3'd6),
    .fold_enable(1'b0),
    .fold_data(128'd0),
    .fold_valid(1'b0),
    .fold_word(5'd0),
    .ship_data(tile_ship_data[6]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[6]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[6]),
    .read_data_b(read_data_b[6]),
    .read_valid_a(read_valid_a[6]),
    .read_valid_b(read_valid_b[6]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[6]),
    .delta_word(tile_delta_word[6]),
    .delta_data(tile_delta_data[6]),
    .flip_valid(tile_flip_valid[6]),
    .flip_address(tile_flip_address[6]),
    .flip_bit_a(tile_flip_bit_a[6]),
    .flip_bit_b(tile_flip_bit_b[6]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[6]),
    .lane_commit(tile_lane_commit[6]),
    .lane_correct(tile_lane_correct[6]),
    .lane_withdraw(tile_lane_withdraw[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain_out[7]),
    .scan_out(tile_scan_out[6])
  );

  fec_tile u_tile7 (
    .clk(core_clk),
    .rst(switched_tile_reset),
    .tile_id(3'd7),
    .fold_enable(1'b0),
    .fold_data(128'd0),
    .fold_valid(1'b0),
    .fold_word(5'd0),
    .ship_data(tile_ship_data[7]),
    .cycle_count(cycle_next),
    .turn_valid(turn_valid[7]),
    .turn_index(turn_index),
    .turn_frame(turn_frame),
    .turn_lowpower(turn_lowpower),
    .read_data_a(read_data_a[7]),
    .read_data_b(read_data_b[7]),
    .read_valid_a(read_valid_a[7]),
    .read_valid_b(read_valid_b[7]),
    .anchor_mirror(broadcast),
    .delta_valid(tile_delta_valid[7]),
    .delta_word(tile_delta_word[7]),
    .delta_data(tile_delta_data[7]),
    .flip_valid(tile_flip_valid[7]),
    .flip_address(tile_flip_address[7]),
    .flip_bit_a(tile_flip_bit_a[7]),
    .flip_bit_b(tile_flip_bit_b[7]),
    .flip_bit_b_valid(tile_flip_bit_b_valid[7]),
    .lane_commit(tile_lane_commit[7]),
    .lane_correct(tile_lane_correct[7]),
    .lane_withdraw(tile_lane_withdraw[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(tile_scan_out[7])
  );

  // Tile outputs, clamped for the switched tiles
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_outputs
    assign tile_outputs[tile] = {
      tile_scan_out[tile],
      tile_lane_withdraw[tile],
      tile_lane_correct[tile],
      tile_lane_commit[tile],
      tile_flip_bit_b_valid[tile],
      tile_flip_bit_b[tile],
      tile_flip_bit_a[tile],
      tile_flip_address[tile],
      tile_flip_valid[tile],
      tile_delta_data[tile],
      tile_delta_word[tile],
      tile_delta_valid[tile],
      tile_ship_data[tile]
    };
    assign {
      scan_chain_out[tile],
      lane_withdraw[tile],
      lane_correct[tile],
      lane_commit[tile],
      flip_port_bit_b_valid[tile],
      flip_port_bit_b[tile],
      flip_port_bit_a[tile],
      flip_port_address[tile],
      flip_port_valid[tile],
      delta_port_data[tile],
      delta_port_word[tile],
      delta_port_valid[tile],
      ship_data[tile]
    } = seen_outputs[tile];
  end

  assign seen_outputs[3:0] = tile_outputs[3:0];

  fec_clamp #(
    .WIDTH(TILE_OUTPUTS)
  ) u_clamp_tile4 (
    .data_in(tile_outputs[4]),
    .clamp_enable(clamp_enable),
    .data_out(seen_outputs[4])
  );

  fec_clamp #(
    .WIDTH(TILE_OUTPUTS)
  ) u_clamp_tile5 (
    .data_in(tile_outputs[5]),
    .clamp_enable(clamp_enable),
    .data_out(seen_outputs[5])
  );

  fec_clamp #(
    .WIDTH(TILE_OUTPUTS)
  ) u_clamp_tile6 (
    .data_in(tile_outputs[6]),
    .clamp_enable(clamp_enable),
    .data_out(seen_outputs[6])
  );

  fec_clamp #(
    .WIDTH(TILE_OUTPUTS)
  ) u_clamp_tile7 (
    .data_in(tile_outputs[7]),
    .clamp_enable(clamp_enable),
    .data_out(seen_outputs[7])
  );

  // Fold combine
  fec_fold_combine u_fold_combine (
    .clk(core_clk),
    .ship_data(ship_data[3:0]),
    .combine_load(combine_load),
    .save_load(save_load),
    .fold_low(fold_low),
    .fold_high(fold_high)
  );

  // Delta crossbar and syndrome store
  fec_delta_crossbar u_delta_crossbar (
    .clk(core_clk),
    .rst(rst),
    .delta_rotate(delta_rotate),
    .cycle_next(cycle_next),
    .port_valid(delta_port_valid),
    .port_word(delta_port_word),
    .port_data(delta_port_data),
    .delta_valid(delta_valid),
    .delta_address(delta_address),
    .delta_data(delta_data)
  );

  fec_syndrome_store u_syndrome_store (
    .clk(core_clk),
    .rst(rst),
    .lane_request(lane_request),
    .lane_address(lane_address),
    .lane_half(lane_half),
    .lane_high(lane_high),
    .lane_tile(lane_tile),
    .delta_valid(delta_valid),
    .delta_address(delta_address),
    .delta_data(delta_data),
    .fold_write(fold_write),
    .fold_address(fold_address),
    .fold_low(fold_low),
    .fold_high(fold_high),
    .write_reserved(write_reserved),
    .anchor_mirror(anchor_mirror),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .read_data_a(read_data_a),
    .read_data_b(read_data_b),
    .read_valid_a(read_valid_a),
    .read_valid_b(read_valid_b),
    .skipped(skipped)
  );

  // Anchor mirror
  fec_anchor_mirror u_anchor_mirror (
    .clk(core_clk),
    .rst(rst),
    .lane_commit(lane_commit),
    .commit_active(commit_active),
    .commit_slot(commit_slot),
    .commit_half(commit_half),
    .commit_upper(commit_upper),
    .commit_lowpower(commit_lowpower),
    .commit_high(commit_high),
    .broadcast_load(broadcast_load),
    .broadcast_slot(broadcast_slot),
    .mirror_clear(mirror_clear),
    .clear_slot(clear_slot),
    .fail_check(fail_check),
    .fail_slot(fail_slot),
    .anchor_mirror(anchor_mirror),
    .broadcast(broadcast),
    .fail_event(fail_event)
  );

  // Flip crossbar and codeword store
  fec_flip_crossbar u_flip_crossbar (
    .clk(core_clk),
    .rst(rst),
    .flip_phase(flip_phase),
    .flip_column(flip_column),
    .cycle_next(cycle_next),
    .port_valid(flip_port_valid),
    .port_address(flip_port_address),
    .port_bit_a(flip_port_bit_a),
    .port_bit_b(flip_port_bit_b),
    .port_bit_b_valid(flip_port_bit_b_valid),
    .flip_valid(flip_valid),
    .flip_address(flip_address),
    .flip_bit_a(flip_bit_a),
    .flip_bit_b(flip_bit_b),
    .flip_bit_b_valid(flip_bit_b_valid)
  );

  fec_codeword_store u_codeword_store (
    .clk(core_clk),
    .rst(rst),
    .word_valid(word_valid),
    .word_set(word_set),
    .word_address(word_address),
    .word_data(word_data),
    .readout_valid(readout_valid),
    .readout_set(readout_set),
    .readout_address(readout_address),
    .flip_valid(flip_valid),
    .flip_address(flip_address),
    .flip_bit_a(flip_bit_a),
    .flip_bit_b(flip_bit_b),
    .flip_bit_b_valid(flip_bit_b_valid),
    .macro_read_enable(macro_read_enable),
    .macro_read_address(macro_read_address),
    .macro_read_data(macro_read_data),
    .macro_write_enable(macro_write_enable),
    .macro_write_address(macro_write_address),
    .macro_write_data(macro_write_data),
    .macro_write_mask(macro_write_mask)
  );

  // Syndrome banks
  fec_sram_32x46 u_bank_0 (
    .clk(core_clk),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_read_address[0]),
    .read_data(bank_read_data[0]),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data(bank_write_data[0]),
    .write_mask(bank_write_mask[0]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[0])
  );

  fec_sram_32x46 u_bank_1 (
    .clk(core_clk),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_read_address[1]),
    .read_data(bank_read_data[1]),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data(bank_write_data[1]),
    .write_mask(bank_write_mask[1]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[1])
  );

  fec_sram_32x46 u_bank_2 (
    .clk(core_clk),
    .read_enable(bank_read_enable[2]),
    .read_address(bank_read_address[2]),
    .read_data(bank_read_data[2]),
    .write_enable(bank_write_enable[2]),
    .write_address(bank_write_address[2]),
    .write_data(bank_write_data[2]),
    .write_mask(bank_write_mask[2]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[2])
  );

  fec_sram_32x46 u_bank_3 (
    .clk(core_clk),
    .read_enable(bank_read_enable[3]),
    .read_address(bank_read_address[3]),
    .read_data(bank_read_data[3]),
    .write_enable(bank_write_enable[3]),
    .write_address(bank_write_address[3]),
    .write_data(bank_write_data[3]),
    .write_mask(bank_write_mask[3]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[3])
  );

  fec_sram_32x46 u_bank_4 (
    .clk(core_clk),
    .read_enable(bank_read_enable[4]),
    .read_address(bank_read_address[4]),
    .read_data(bank_read_data[4]),
    .write_enable(bank_write_enable[4]),
    .write_address(bank_write_address[4]),
    .write_data(bank_write_data[4]),
    .write_mask(bank_write_mask[4]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[4])
  );

  fec_sram_32x46 u_bank_5 (
    .clk(core_clk),
    .read_enable(bank_read_enable[5]),
    .read_address(bank_read_address[5]),
    .read_data(bank_read_data[5]),
    .write_enable(bank_write_enable[5]),
    .write_address(bank_write_address[5]),
    .write_data(bank_write_data[5]),
    .write_mask(bank_write_mask[5]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[5])
  );

  fec_sram_32x46 u_bank_6 (
    .clk(core_clk),
    .read_enable(bank_read_enable[6]),
    .read_address(bank_read_address[6]),
    .read_data(bank_read_data[6]),
    .write_enable(bank_write_enable[6]),
    .write_address(bank_write_address[6]),
    .write_data(bank_write_data[6]),
    .write_mask(bank_write_mask[6]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[6])
  );

  fec_sram_32x46 u_bank_7 (
    .clk(core_clk),
    .read_enable(bank_read_enable[7]),
    .read_address(bank_read_address[7]),
    .read_data(bank_read_data[7]),
    .write_enable(bank_write_enable[7]),
    .write_address(bank_write_address[7]),
    .write_data(bank_write_data[7]),
    .write_mask(bank_write_mask[7]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[7])
  );

  fec_sram_32x46 u_bank_8 (
    .clk(core_clk),
    .read_enable(bank_read_enable[8]),
    .read_address(bank_read_address[8]),
    .read_data(bank_read_data[8]),
    .write_enable(bank_write_enable[8]),
    .write_address(bank_write_address[8]),
    .write_data(bank_write_data[8]),
    .write_mask(bank_write_mask[8]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[8])
  );

  fec_sram_32x46 u_bank_9 (
    .clk(core_clk),
    .read_enable(bank_read_enable[9]),
    .read_address(bank_read_address[9]),
    .read_data(bank_read_data[9]),
    .write_enable(bank_write_enable[9]),
    .write_address(bank_write_address[9]),
    .write_data(bank_write_data[9]),
    .write_mask(bank_write_mask[9]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[9])
  );

  fec_sram_32x46 u_bank_10 (
    .clk(core_clk),
    .read_enable(bank_read_enable[10]),
    .read_address(bank_read_address[10]),
    .read_data(bank_read_data[10]),
    .write_enable(bank_write_enable[10]),
    .write_address(bank_write_address[10]),
    .write_data(bank_write_data[10]),
    .write_mask(bank_write_mask[10]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[10])
  );

  fec_sram_32x46 u_bank_11 (
    .clk(core_clk),
    .read_enable(bank_read_enable[11]),
    .read_address(bank_read_address[11]),
    .read_data(bank_read_data[11]),
    .write_enable(bank_write_enable[11]),
    .write_address(bank_write_address[11]),
    .write_data(bank_write_data[11]),
    .write_mask(bank_write_mask[11]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[11])
  );

  fec_sram_32x46 u_bank_12 (
    .clk(core_clk),
    .read_enable(bank_read_enable[12]),
    .read_address(bank_read_address[12]),
    .read_data(bank_read_data[12]),
    .write_enable(bank_write_enable[12]),
    .write_address(bank_write_address[12]),
    .write_data(bank_write_data[12]),
    .write_mask(bank_write_mask[12]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[12])
  );

  fec_sram_32x46 u_bank_13 (
    .clk(core_clk),
    .read_enable(bank_read_enable[13]),
    .read_address(bank_read_address[13]),
    .read_data(bank_read_data[13]),
    .write_enable(bank_write_enable[13]),
    .write_address(bank_write_address[13]),
    .write_data(bank_write_data[13]),
    .write_mask(bank_write_mask[13]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[13])
  );

  fec_sram_32x46 u_bank_14 (
    .clk(core_clk),
    .read_enable(bank_read_enable[14]),
    .read_address(bank_read_address[14]),
    .read_data(bank_read_data[14]),
    .write_enable(bank_write_enable[14]),
    .write_address(bank_write_address[14]),
    .write_data(bank_write_data[14]),
    .write_mask(bank_write_mask[14]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[14])
  );

  fec_sram_32x46 u_bank_15 (
    .clk(core_clk),
    .read_enable(bank_read_enable[15]),
    .read_address(bank_read_address[15]),
    .read_data(bank_read_data[15]),
    .write_enable(bank_write_enable[15]),
    .write_address(bank_write_address[15]),
    .write_data(bank_write_data[15]),
    .write_mask(bank_write_mask[15]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[15])
  );

  fec_sram_32x46 u_bank_16 (
    .clk(core_clk),
    .read_enable(bank_read_enable[16]),
    .read_address(bank_read_address[16]),
    .read_data(bank_read_data[16]),
    .write_enable(bank_write_enable[16]),
    .write_address(bank_write_address[16]),
    .write_data(bank_write_data[16]),
    .write_mask(bank_write_mask[16]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[16])
  );

  fec_sram_32x46 u_bank_17 (
    .clk(core_clk),
    .read_enable(bank_read_enable[17]),
    .read_address(bank_read_address[17]),
    .read_data(bank_read_data[17]),
    .write_enable(bank_write_enable[17]),
    .write_address(bank_write_address[17]),
    .write_data(bank_write_data[17]),
    .write_mask(bank_write_mask[17]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[17])
  );

  fec_sram_32x46 u_bank_18 (
    .clk(core_clk),
    .read_enable(bank_read_enable[18]),
    .read_address(bank_read_address[18]),
    .read_data(bank_read_data[18]),
    .write_enable(bank_write_enable[18]),
    .write_address(bank_write_address[18]),
    .write_data(bank_write_data[18]),
    .write_mask(bank_write_mask[18]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[18])
  );

  fec_sram_32x46 u_bank_19 (
    .clk(core_clk),
    .read_enable(bank_read_enable[19]),
    .read_address(bank_read_address[19]),
    .read_data(bank_read_data[19]),
    .write_enable(bank_write_enable[19]),
    .write_address(bank_write_address[19]),
    .write_data(bank_write_data[19]),
    .write_mask(bank_write_mask[19]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[19])
  );

  fec_sram_32x46 u_bank_20 (
    .clk(core_clk),
    .read_enable(bank_read_enable[20]),
    .read_address(bank_read_address[20]),
    .read_data(bank_read_data[20]),
    .write_enable(bank_write_enable[20]),
    .write_address(bank_write_address[20]),
    .write_data(bank_write_data[20]),
    .write_mask(bank_write_mask[20]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[20])
  );

  fec_sram_32x46 u_bank_21 (
    .clk(core_clk),
    .read_enable(bank_read_enable[21]),
    .read_address(bank_read_address[21]),
    .read_data(bank_read_data[21]),
    .write_enable(bank_write_enable[21]),
    .write_address(bank_write_address[21]),
    .write_data(bank_write_data[21]),
    .write_mask(bank_write_mask[21]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[21])
  );

  fec_sram_32x46 u_bank_22 (
    .clk(core_clk),
    .read_enable(bank_read_enable[22]),
    .read_address(bank_read_address[22]),
    .read_data(bank_read_data[22]),
    .write_enable(bank_write_enable[22]),
    .write_address(bank_write_address[22]),
    .write_data(bank_write_data[22]),
    .write_mask(bank_write_mask[22]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[22])
  );

  fec_sram_32x46 u_bank_23 (
    .clk(core_clk),
    .read_enable(bank_read_enable[23]),
    .read_address(bank_read_address[23]),
    .read_data(bank_read_data[23]),
    .write_enable(bank_write_enable[23]),
    .write_address(bank_write_address[23]),
    .write_data(bank_write_data[23]),
    .write_mask(bank_write_mask[23]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[23])
  );

  fec_sram_32x46 u_bank_24 (
    .clk(core_clk),
    .read_enable(bank_read_enable[24]),
    .read_address(bank_read_address[24]),
    .read_data(bank_read_data[24]),
    .write_enable(bank_write_enable[24]),
    .write_address(bank_write_address[24]),
    .write_data(bank_write_data[24]),
    .write_mask(bank_write_mask[24]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[24])
  );

  fec_sram_32x46 u_bank_25 (
    .clk(core_clk),
    .read_enable(bank_read_enable[25]),
    .read_address(bank_read_address[25]),
    .read_data(bank_read_data[25]),
    .write_enable(bank_write_enable[25]),
    .write_address(bank_write_address[25]),
    .write_data(bank_write_data[25]),
    .write_mask(bank_write_mask[25]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[25])
  );

  fec_sram_32x46 u_bank_26 (
    .clk(core_clk),
    .read_enable(bank_read_enable[26]),
    .read_address(bank_read_address[26]),
    .read_data(bank_read_data[26]),
    .write_enable(bank_write_enable[26]),
    .write_address(bank_write_address[26]),
    .write_data(bank_write_data[26]),
    .write_mask(bank_write_mask[26]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[26])
  );

  fec_sram_32x46 u_bank_27 (
    .clk(core_clk),
    .read_enable(bank_read_enable[27]),
    .read_address(bank_read_address[27]),
    .read_data(bank_read_data[27]),
    .write_enable(bank_write_enable[27]),
    .write_address(bank_write_address[27]),
    .write_data(bank_write_data[27]),
    .write_mask(bank_write_mask[27]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[27])
  );

  fec_sram_32x46 u_bank_28 (
    .clk(core_clk),
    .read_enable(bank_read_enable[28]),
    .read_address(bank_read_address[28]),
    .read_data(bank_read_data[28]),
    .write_enable(bank_write_enable[28]),
    .write_address(bank_write_address[28]),
    .write_data(bank_write_data[28]),
    .write_mask(bank_write_mask[28]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[28])
  );

  fec_sram_32x46 u_bank_29 (
    .clk(core_clk),
    .read_enable(bank_read_enable[29]),
    .read_address(bank_read_address[29]),
    .read_data(bank_read_data[29]),
    .write_enable(bank_write_enable[29]),
    .write_address(bank_write_address[29]),
    .write_data(bank_write_data[29]),
    .write_mask(bank_write_mask[29]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[29])
  );

  fec_sram_32x46 u_bank_30 (
    .clk(core_clk),
    .read_enable(bank_read_enable[30]),
    .read_address(bank_read_address[30]),
    .read_data(bank_read_data[30]),
    .write_enable(bank_write_enable[30]),
    .write_address(bank_write_address[30]),
    .write_data(bank_write_data[30]),
    .write_mask(bank_write_mask[30]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[30])
  );

  fec_sram_32x46 u_bank_31 (
    .clk(core_clk),
    .read_enable(bank_read_enable[31]),
    .read_address(bank_read_address[31]),
    .read_data(bank_read_data[31]),
    .write_enable(bank_write_enable[31]),
    .write_address(bank_write_address[31]),
    .write_data(bank_write_data[31]),
    .write_mask(bank_write_mask[31]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[31])
  );

  // Codeword macros
  fec_sram_64x64 u_codeword_0_0 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][0]),
    .read_address(macro_read_address[0][0]),
    .read_data(macro_read_data[0][0]),
    .write_enable(macro_write_enable[0][0]),
    .write_address(macro_write_address[0][0]),
    .write_data(macro_write_data[0][0]),
    .write_mask(macro_write_mask[0][0]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[32])
  );

  fec_sram_64x64 u_codeword_0_1 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][1]),
    .read_address(macro_read_address[0][1]),
    .read_data(macro_read_data[0][1]),
    .write_enable(macro_write_enable[0][1]),
    .write_address(macro_write_address[0][1]),
    .write_data(macro_write_data[0][1]),
    .write_mask(macro_write_mask[0][1]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[33])
  );

  fec_sram_64x64 u_codeword_0_2 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][2]),
    .read_address(macro_read_address[0][2]),
    .read_data(macro_read_data[0][2]),
    .write_enable(macro_write_enable[0][2]),
    .write_address(macro_write_address[0][2]),
    .write_data(macro_write_data[0][2]),
    .write_mask(macro_write_mask[0][2]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[34])
  );

  fec_sram_64x64 u_codeword_0_3 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][3]),
    .read_address(macro_read_address[0][3]),
    .read_data(macro_read_data[0][3]),
    .write_enable(macro_write_enable[0][3]),
    .write_address(macro_write_address[0][3]),
    .write_data(macro_write_data[0][3]),
    .write_mask(macro_write_mask[0][3]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[35])
  );

  fec_sram_64x64 u_codeword_0_4 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][4]),
    .read_address(macro_read_address[0][4]),
    .read_data(macro_read_data[0][4]),
    .write_enable(macro_write_enable[0][4]),
    .write_address(macro_write_address[0][4]),
    .write_data(macro_write_data[0][4]),
    .write_mask(macro_write_mask[0][4]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[36])
  );

  fec_sram_64x64 u_codeword_0_5 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][5]),
    .read_address(macro_read_address[0][5]),
    .read_data(macro_read_data[0][5]),
    .write_enable(macro_write_enable[0][5]),
    .write_address(macro_write_address[0][5]),
    .write_data(macro_write_data[0][5]),
    .write_mask(macro_write_mask[0][5]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[37])
  );

  fec_sram_64x64 u_codeword_0_6 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][6]),
    .read_address(macro_read_address[0][6]),
    .read_data(macro_read_data[0][6]),
    .write_enable(macro_write_enable[0][6]),
    .write_address(macro_write_address[0][6]),
    .write_data(macro_write_data[0][6]),
    .write_mask(macro_write_mask[0][6]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[38])
  );

  fec_sram_64x64 u_codeword_0_7 (
    .clk(core_clk),
    .read_enable(macro_read_enable[0][7]),
    .read_address(macro_read_address[0][7]),
    .read_data(macro_read_data[0][7]),
    .write_enable(macro_write_enable[0][7]),
    .write_address(macro_write_address[0][7]),
    .write_data(macro_write_data[0][7]),
    .write_mask(macro_write_mask[0][7]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[39])
  );

  fec_sram_64x64 u_codeword_1_0 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][0]),
    .read_address(macro_read_address[1][0]),
    .read_data(macro_read_data[1][0]),
    .write_enable(macro_write_enable[1][0]),
    .write_address(macro_write_address[1][0]),
    .write_data(macro_write_data[1][0]),
    .write_mask(macro_write_mask[1][0]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[40])
  );

  fec_sram_64x64 u_codeword_1_1 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][1]),
    .read_address(macro_read_address[1][1]),
    .read_data(macro_read_data[1][1]),
    .write_enable(macro_write_enable[1][1]),
    .write_address(macro_write_address[1][1]),
    .write_data(macro_write_data[1][1]),
    .write_mask(macro_write_mask[1][1]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[41])
  );

  fec_sram_64x64 u_codeword_1_2 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][2]),
    .read_address(macro_read_address[1][2]),
    .read_data(macro_read_data[1][2]),
    .write_enable(macro_write_enable[1][2]),
    .write_address(macro_write_address[1][2]),
    .write_data(macro_write_data[1][2]),
    .write_mask(macro_write_mask[1][2]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[42])
  );

  fec_sram_64x64 u_codeword_1_3 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][3]),
    .read_address(macro_read_address[1][3]),
    .read_data(macro_read_data[1][3]),
    .write_enable(macro_write_enable[1][3]),
    .write_address(macro_write_address[1][3]),
    .write_data(macro_write_data[1][3]),
    .write_mask(macro_write_mask[1][3]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[43])
  );

  fec_sram_64x64 u_codeword_1_4 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][4]),
    .read_address(macro_read_address[1][4]),
    .read_data(macro_read_data[1][4]),
    .write_enable(macro_write_enable[1][4]),
    .write_address(macro_write_address[1][4]),
    .write_data(macro_write_data[1][4]),
    .write_mask(macro_write_mask[1][4]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[44])
  );

  fec_sram_64x64 u_codeword_1_5 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][5]),
    .read_address(macro_read_address[1][5]),
    .read_data(macro_read_data[1][5]),
    .write_enable(macro_write_enable[1][5]),
    .write_address(macro_write_address[1][5]),
    .write_data(macro_write_data[1][5]),
    .write_mask(macro_write_mask[1][5]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[45])
  );

  fec_sram_64x64 u_codeword_1_6 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][6]),
    .read_address(macro_read_address[1][6]),
    .read_data(macro_read_data[1][6]),
    .write_enable(macro_write_enable[1][6]),
    .write_address(macro_write_address[1][6]),
    .write_data(macro_write_data[1][6]),
    .write_mask(macro_write_mask[1][6]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[46])
  );

  fec_sram_64x64 u_codeword_1_7 (
    .clk(core_clk),
    .read_enable(macro_read_enable[1][7]),
    .read_address(macro_read_address[1][7]),
    .read_data(macro_read_data[1][7]),
    .write_enable(macro_write_enable[1][7]),
    .write_address(macro_write_address[1][7]),
    .write_data(macro_write_data[1][7]),
    .write_mask(macro_write_mask[1][7]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[47])
  );

  fec_sram_64x64 u_codeword_2_0 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][0]),
    .read_address(macro_read_address[2][0]),
    .read_data(macro_read_data[2][0]),
    .write_enable(macro_write_enable[2][0]),
    .write_address(macro_write_address[2][0]),
    .write_data(macro_write_data[2][0]),
    .write_mask(macro_write_mask[2][0]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[48])
  );

  fec_sram_64x64 u_codeword_2_1 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][1]),
    .read_address(macro_read_address[2][1]),
    .read_data(macro_read_data[2][1]),
    .write_enable(macro_write_enable[2][1]),
    .write_address(macro_write_address[2][1]),
    .write_data(macro_write_data[2][1]),
    .write_mask(macro_write_mask[2][1]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[49])
  );

  fec_sram_64x64 u_codeword_2_2 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][2]),
    .read_address(macro_read_address[2][2]),
    .read_data(macro_read_data[2][2]),
    .write_enable(macro_write_enable[2][2]),
    .write_address(macro_write_address[2][2]),
    .write_data(macro_write_data[2][2]),
    .write_mask(macro_write_mask[2][2]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[50])
  );

  fec_sram_64x64 u_codeword_2_3 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][3]),
    .read_address(macro_read_address[2][3]),
    .read_data(macro_read_data[2][3]),
    .write_enable(macro_write_enable[2][3]),
    .write_address(macro_write_address[2][3]),
    .write_data(macro_write_data[2][3]),
    .write_mask(macro_write_mask[2][3]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[51])
  );

  fec_sram_64x64 u_codeword_2_4 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][4]),
    .read_address(macro_read_address[2][4]),
    .read_data(macro_read_data[2][4]),
    .write_enable(macro_write_enable[2][4]),
    .write_address(macro_write_address[2][4]),
    .write_data(macro_write_data[2][4]),
    .write_mask(macro_write_mask[2][4]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[52])
  );

  fec_sram_64x64 u_codeword_2_5 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][5]),
    .read_address(macro_read_address[2][5]),
    .read_data(macro_read_data[2][5]),
    .write_enable(macro_write_enable[2][5]),
    .write_address(macro_write_address[2][5]),
    .write_data(macro_write_data[2][5]),
    .write_mask(macro_write_mask[2][5]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[53])
  );

  fec_sram_64x64 u_codeword_2_6 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][6]),
    .read_address(macro_read_address[2][6]),
    .read_data(macro_read_data[2][6]),
    .write_enable(macro_write_enable[2][6]),
    .write_address(macro_write_address[2][6]),
    .write_data(macro_write_data[2][6]),
    .write_mask(macro_write_mask[2][6]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[54])
  );

  fec_sram_64x64 u_codeword_2_7 (
    .clk(core_clk),
    .read_enable(macro_read_enable[2][7]),
    .read_address(macro_read_address[2][7]),
    .read_data(macro_read_data[2][7]),
    .write_enable(macro_write_enable[2][7]),
    .write_address(macro_write_address[2][7]),
    .write_data(macro_write_data[2][7]),
    .write_mask(macro_write_mask[2][7]),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail[55])
  );

  // Output and status
  fec_output_stage u_output_stage (
    .clk(core_clk),
    .rst(rst),
    .readout_start(readout_start),
    .readout_base_set(readout_base_set),
    .readout_base_address(readout_base_address),
    .status_out(status_out),
    .status_word({lowpower_request, lowpower_active, power_state, counters}),
    .readout_valid(readout_valid),
    .readout_set(readout_set),
    .readout_address(readout_address),
    .read_data(macro_read_data),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sow(out_sow),
    .out_status(out_status)
  );

  fec_status u_status (
    .clk(core_clk),
    .rst(rst),
    .clear_counters(clear_counters),
    .window_event(window_event),
    .fail_event(fail_event),
    .framing_event(framing_event),
    .lane_commit(lane_commit),
    .lane_correct(lane_correct),
    .lane_withdraw(lane_withdraw),
    .skipped(skipped),
    .power_fault(power_fault),
    .full_windows(full_windows),
    .counters(counters)
  );

  // Power control
  fec_power_control u_power_control (
    .clk(core_clk),
    .rst(rst),
    .test_mode(test_mode),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_req(pwr_sw_req),
    .lowpower_request(lowpower_request),
    .frame_start(frame_start),
    .full_windows_busy(full_windows_busy),
    .lowpower_active(lowpower_active),
    .clamp_enable(clamp_enable),
    .switched_reset(switched_reset),
    .power_fault(power_fault),
    .power_state(power_state)
  );

  // Test access
  fec_test_control u_test_control (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .clk(core_clk),
    .rst(rst),
    .bist_active(bist_active),
    .bist_command(bist_command),
    .bist_fail(bist_fail)
  );

  // Scan chains 0 to 7 run through tiles 3, 2, 1 and 0 and then the top's
  // own flops, which the layout stitches in. Chains 8 to 15 run through tiles 7, 6, 5
  // and 4 alone and leave each switched tile through its clamp, which
  // test_mode holds open. Both groups end in row 0, next to the scan pins on
  // the south edge. The scan outputs are timed in shift only, since outside
  // shift the tester does not sample them and the constraints declare them false.
  assign scan_out[7:0] = tile_scan_out[0];
  assign scan_out[15:8] = scan_chain_out[4];

endmodule
