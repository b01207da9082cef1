// Fixed schedule of the top, derived from the cycle counter and the frame records.
//
// Every event of a window sits at a fixed frame offset of a fixed later frame,
// and every edge belongs to exactly one turn of the phase (G - 2) mod 4, so the
// plan for an edge is a function of G alone. The plan registers are loaded one
// edge ahead and drive the macros, crossbars and tile ports directly. The turn
// pipeline then carries each turn to E1 (mirror broadcast) and E4 (mirror set).
module fec_schedule (
  input  logic       clk,
  input  logic       rst,

  input  logic [9:0] cycle_next,
  input  logic [1:0] cycle_next_mod3,
  input  logic [7:0] record_window,
  input  logic [7:0] record_lowpower,
  input  logic [7:0] record_status,

  // lane reads at E0
  output logic [31:0] lane_request,
  output logic [3:0]  lane_address,
  output logic        lane_half,
  output logic        lane_high,
  output logic [7:0]  lane_tile,

  // tile turn ports, registered at E0
  output logic [7:0] turn_valid,
  output logic [4:0] turn_index,
  output logic [4:0] turn_frame,
  output logic       turn_lowpower,

  // turn at E1 and E4
  output logic       broadcast_load,
  output logic [2:0] broadcast_slot,
  output logic       commit_active,
  output logic [2:0] commit_slot,
  output logic       commit_half,
  output logic       commit_upper,
  output logic       commit_lowpower,
  output logic       commit_high,

  // crossbar slots
  output logic [2:0] delta_rotate,
  output logic [1:0] flip_phase,
  output logic [1:0] flip_column,

  // fold combine and fold writes
  output logic       combine_load,
  output logic       save_load,
  output logic       fold_write,
  output logic [3:0] fold_address,
  output logic       write_reserved,

  // mirror clear and failure check
  output logic       mirror_clear,
  output logic [2:0] clear_slot,
  output logic       fail_check,
  output logic [2:0] fail_slot,

  // readout, status word and full-mode windows
  output logic       readout_start,
  output logic [1:0] readout_set,
  output logic [5:0] readout_address,
  output logic       status_out,
  output logic       retire_full
);

  logic [9:0] cycle_ahead;
  logic [4:0] offset;
  logic [4:0] frame;
  logic [2:0] slot;
  logic [2:0] previous_slot;
  logic [2:0] late_slot;
  logic       previous_window;
  logic       late_window;

  logic [9:0] turn_time;
  logic [1:0] phase;
  logic [7:0] quarter;
  logic [4:0] index;
  logic [4:0] window_frame;
  logic [2:0] window_slot;
  logic       window_active;
  logic       window_lowpower;

  logic [1:0] mod3_ahead;
  logic [3:0] mod12_ahead;
  logic [2:0] late_ring;

  // G of the edge after the coming one
  assign cycle_ahead = (cycle_next == 10'd767) ? 10'd0 : cycle_next + 10'd1;
  assign offset = cycle_ahead[4:0];
  assign frame = cycle_ahead[9:5];
  assign slot = cycle_ahead[7:5];
  assign previous_slot = slot - 3'd1;
  assign late_slot = slot + 3'd3;
  assign previous_window = record_window[previous_slot];
  assign late_window = record_window[late_slot];

  // Turn at that edge. A turn of phase p falls at G = 32 F + 42 + p + 4 i, so
  // G - 42 holds the phase in its two low bits and 8 F + i above them.
  assign turn_time = (cycle_ahead >= 10'd42) ? cycle_ahead - 10'd42 : cycle_ahead + 10'd726;
  assign phase = turn_time[1:0];
  assign quarter = turn_time[9:2];
  assign index = quarter[4:0] - {phase, 3'd0};
  assign window_frame = (quarter[7:3] >= {3'd0, index[4:3]})
                      ? quarter[7:3] - {3'd0, index[4:3]}
                      : quarter[7:3] + 5'd24 - {3'd0, index[4:3]};
  assign window_slot = window_frame[2:0];
  assign window_active = record_window[window_slot];
  assign window_lowpower = record_lowpower[window_slot];

  // Crossbar slot arithmetic
  assign mod3_ahead = (cycle_next_mod3 == 2'd2) ? 2'd0 : cycle_next_mod3 + 2'd1;
  assign mod12_ahead = mod12(cycle_ahead[1:0], mod3_ahead);

  // Ring position of word 0 of the window that started five frames earlier,
  // from (F - 5) mod 6, which equals (F + 1) mod 6
  assign late_ring = mod6(frame + 5'd1);

  function automatic logic [3:0] mod12(input logic [1:0] mod4, input logic [1:0] mod3);
    logic [5:0] sum;
    sum = 6'd9 * {4'd0, mod4} + 6'd4 * {4'd0, mod3};
    if (sum >= 6'd24) begin
      sum = sum - 6'd24;
    end else if (sum >= 6'd12) begin
      sum = sum - 6'd12;
    end
    mod12 = sum[3:0];
  endfunction

  function automatic logic [2:0] mod6(input logic [4:0] value);
    logic [4:0] rest;
    rest = value;
    if (rest >= 5'd24) begin
      rest = rest - 5'd24;
    end
    if (rest >= 5'd12) begin
      rest = rest - 5'd12;
    end
    if (rest >= 5'd6) begin
      rest = rest - 5'd6;
    end
    mod6 = rest[2:0];
  endfunction

  // Plan registers for the coming edge. The crossbar slots reset to those of
  // G = 1, the first edge after reset.
  logic       plan_active;
  logic [2:0] plan_slot;
  logic [4:0] plan_index;
  logic [4:0] plan_frame;
  logic       plan_lowpower;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_active <= 1'b0;
      lane_request <= 32'd0;
      lane_tile <= 8'd0;
      combine_load <= 1'b0;
      save_load <= 1'b0;
      fold_write <= 1'b0;
      write_reserved <= 1'b0;
      mirror_clear <= 1'b0;
      fail_check <= 1'b0;
      readout_start <= 1'b0;
      status_out <= 1'b0;
      retire_full <= 1'b0;
      delta_rotate <= 3'd7;
      flip_phase <= 2'd1;
      flip_column <= 2'd0;
    end else begin
      plan_active <= window_active;
      for (int bank = 0; bank < 32; bank++) begin
        lane_request[bank] <= window_active && bank[1] == index[0] && (!window_lowpower || bank[4] == index[2]);
      end
      for (int tile = 0; tile < 8; tile++) begin
        lane_tile[tile] <= window_active && (tile < 4 || !window_lowpower);
      end
      combine_load <= previous_window && offset >= 5'd4 && offset <= 5'd7;
      save_load <= previous_window && (offset == 5'd5 || offset == 5'd7);
      fold_write <= previous_window && (offset == 5'd6 || offset == 5'd8);
      write_reserved <= offset == 5'd6 || offset == 5'd8;
      mirror_clear <= offset == 5'd8;
      fail_check <= late_window && offset == 5'd16;
      readout_start <= late_window && offset == 5'd28;
      status_out <= record_status[late_slot] && offset == 5'd30;
      retire_full <= late_window && !record_lowpower[late_slot] && offset == 5'd30;
      delta_rotate <= 3'd0 - cycle_ahead[2:0] - cycle_ahead[7:5];
      flip_phase <= mod3_ahead;
      flip_column <= (mod12_ahead >= 4'd9) ? 2'd3 : (mod12_ahead >= 4'd6) ? 2'd2 : (mod12_ahead >= 4'd3) ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    plan_slot <= window_slot;
    plan_index <= index;
    plan_frame <= window_frame;
    plan_lowpower <= window_lowpower;
    lane_address <= {window_slot, index[1]};
    lane_half <= index[0];
    lane_high <= window_lowpower && index[2];
    fold_address <= {previous_slot, offset[3]};
    clear_slot <= previous_slot;
    fail_slot <= late_slot;
    readout_set <= ring_base_set(late_ring);
    readout_address <= ring_base_address(late_ring);
  end

  // Set and address of ring position 32 r, r = 0 to 5
  function automatic logic [1:0] ring_base_set(input logic [2:0] base);
    case (base)
      3'd1: ring_base_set = 2'd2;
      3'd2: ring_base_set = 2'd1;
      3'd4: ring_base_set = 2'd2;
      3'd5: ring_base_set = 2'd1;
      default: ring_base_set = 2'd0;
    endcase
  endfunction

  function automatic logic [5:0] ring_base_address(input logic [2:0] base);
    case (base)
      3'd1: ring_base_address = 6'd10;
      3'd2: ring_base_address = 6'd21;
      3'd3: ring_base_address = 6'd32;
      3'd4: ring_base_address = 6'd42;
      3'd5: ring_base_address = 6'd53;
      default: ring_base_address = 6'd0;
    endcase
  endfunction

  // Turn registers at E0 and the turn pipeline to E4
  logic       stage_active [0:4];
  logic [2:0] stage_slot [0:4];
  logic       stage_half [0:4];
  logic       stage_upper [0:4];
  logic       stage_lowpower [0:4];
  logic       stage_high [0:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_valid <= 8'd0;
      for (int stage = 0; stage < 5; stage++) begin
        stage_active[stage] <= 1'b0;
      end
    end else begin
      turn_valid <= lane_tile;
      stage_active[0] <= plan_active;
      for (int stage = 1; stage < 5; stage++) begin
        stage_active[stage] <= stage_active[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    turn_index <= plan_index;
    turn_frame <= plan_frame;
    turn_lowpower <= plan_lowpower;
    stage_slot[0] <= plan_slot;
    stage_half[0] <= plan_index[0];
    stage_upper[0] <= plan_index[1];
    stage_lowpower[0] <= plan_lowpower;
    stage_high[0] <= plan_lowpower && plan_index[2];
    for (int stage = 1; stage < 5; stage++) begin
      stage_slot[stage] <= stage_slot[stage - 1];
      stage_half[stage] <= stage_half[stage - 1];
      stage_upper[stage] <= stage_upper[stage - 1];
      stage_lowpower[stage] <= stage_lowpower[stage - 1];
      stage_high[stage] <= stage_high[stage - 1];
    end
  end

  assign broadcast_load = stage_active[1];
  assign broadcast_slot = stage_slot[1];
  assign commit_active = stage_active[4];
  assign commit_slot = stage_slot[4];
  assign commit_half = stage_half[4];
  assign commit_upper = stage_upper[4];
  assign commit_lowpower = stage_lowpower[4];
  assign commit_high = stage_high[4];

endmodule
