// Input register, frame grid, config words and frame records.
//
// The cycle counter G runs freely and is forced to zero by the first frame
// taken while the decoder is idle. Every frame start writes a record of the
// frame (window taken, its mode, status request) into slot F mod 8, and the
// schedule reads the records for the rest of each window's life. We also keep
// the count of full-mode windows in flight here, because the window taken at
// an edge must already be counted after that edge.
module fec_input_stage (
  input  logic         clk,
  input  logic         rst,

  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic         in_sow,
  input  logic         in_cfg,

  input  logic         lowpower_active,
  input  logic         retire_full,

  output logic [511:0] word_data,
  output logic         word_valid,
  output logic [4:0]   word_index,
  output logic [1:0]   word_set,
  output logic [5:0]   word_address,

  output logic [9:0]   cycle_next,
  output logic [1:0]   cycle_next_mod3,
  output logic         frame_start,

  output logic [7:0]   record_window,
  output logic [7:0]   record_lowpower,
  output logic [7:0]   record_status,

  output logic         lowpower_request,
  output logic         clear_counters,
  output logic         window_event,
  output logic         framing_event,
  output logic [2:0]   full_windows,
  output logic         full_windows_busy
);

  localparam logic [7:0] IDLE_EDGES = 8'd224;
  localparam logic [7:0] OPCODE_MODE = 8'h01;
  localparam logic [7:0] OPCODE_STATUS = 8'h02;
  localparam logic [7:0] OPCODE_CLEAR = 8'h03;

  logic [7:0] idle_count;
  logic       idle;
  logic       boundary;
  logic       single_flag;
  logic       accept;
  logic       accept_window;
  logic       accept_config;
  logic       restart;
  logic       taking;
  logic       framing;
  logic [9:0] cycle_now;
  logic [1:0] ring_set_next;
  logic [5:0] ring_address_next;
  logic [1:0] ring_set_now;
  logic [5:0] ring_address_now;
  logic       config_valid;
  logic [2:0] slot_now;
  logic       full_accept;
  logic [2:0] full_windows_now;

  // Acceptance and framing
  assign idle = idle_count == 8'd0;
  assign boundary = idle || cycle_next[4:0] == 5'd0;
  assign single_flag = in_sow ^ in_cfg;
  assign accept = in_valid && single_flag && boundary;
  assign accept_window = accept && in_sow;
  assign accept_config = accept && in_cfg;
  assign restart = accept && idle;
  assign taking = word_valid && word_index != 5'd31;

  always_comb begin
    if (taking) begin
      framing = !in_valid || in_sow || in_cfg;
    end else if (boundary) begin
      framing = in_valid && !single_flag;
    end else begin
      framing = in_valid;
    end
  end

  // Cycle counter and ring position of the coming edge
  assign cycle_now = restart ? 10'd0 : cycle_next;
  assign ring_set_now = restart ? 2'd0 : ring_set_next;
  assign ring_address_now = restart ? 6'd0 : ring_address_next;
  assign slot_now = cycle_now[7:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_next <= 10'd1;
      ring_set_next <= 2'd1;
      ring_address_next <= 6'd0;
      frame_start <= 1'b0;
    end else begin
      cycle_next <= (cycle_now == 10'd767) ? 10'd0 : cycle_now + 10'd1;
      if (ring_set_now == 2'd2) begin
        ring_set_next <= 2'd0;
        ring_address_next <= ring_address_now + 6'd1;
      end else begin
        ring_set_next <= ring_set_now + 2'd1;
        ring_address_next <= ring_address_now;
      end
      frame_start <= cycle_now[4:0] == 5'd0;
    end
  end

  assign cycle_next_mod3 = ring_set_next;

  // Idle rule
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 8'd0;
    end else if (accept) begin
      idle_count <= IDLE_EDGES;
    end else if (!idle) begin
      idle_count <= idle_count - 8'd1;
    end
  end

  // Input register. The word is sampled at every edge and word_valid or
  // config_valid qualifies it, so in_valid reaches a few control flops and
  // not 512 enables.
  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (accept || taking) begin
      word_set <= ring_set_now;
      word_address <= ring_address_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_index <= 5'd0;
      config_valid <= 1'b0;
    end else begin
      word_valid <= accept_window || taking;
      word_index <= accept_window ? 5'd0 : word_index + 5'd1;
      config_valid <= accept_config;
    end
  end

  // Frame records
  always_ff @(posedge clk) begin
    if (rst) begin
      record_window <= 8'd0;
      record_lowpower <= 8'd0;
      record_status <= 8'd0;
    end else begin
      if (idle) begin
        record_window <= 8'd0;
        record_lowpower <= 8'd0;
        record_status <= 8'd0;
      end
      if (cycle_now[4:0] == 5'd0) begin
        record_window[slot_now] <= accept_window;
        record_lowpower[slot_now] <= lowpower_active;
        record_status[slot_now] <= 1'b0;
      end
      if (config_valid && word_data[7:0] == OPCODE_STATUS) begin
        record_status[slot_now] <= 1'b1;
      end
    end
  end

  // Config words
  always_ff @(posedge clk) begin
    if (rst) begin
      lowpower_request <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      if (config_valid && word_data[7:0] == OPCODE_MODE) begin
        lowpower_request <= word_data[8];
      end
      clear_counters <= config_valid && word_data[7:0] == OPCODE_CLEAR;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      window_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      window_event <= accept_window;
      framing_event <= framing;
    end
  end

  // Full-mode windows in flight
  assign full_accept = accept_window && !lowpower_active;
  assign full_windows_now = full_windows + {2'd0, full_accept} - {2'd0, retire_full};

  always_ff @(posedge clk) begin
    if (rst) begin
      full_windows <= 3'd0;
      full_windows_busy <= 1'b0;
    end else begin
      full_windows <= full_windows_now;
      full_windows_busy <= full_windows_now != 3'd0;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(taking && accept));
  assert property (@(posedge clk) disable iff (rst) !(full_accept && retire_full));
  assert property (@(posedge clk) disable iff (rst) !(retire_full && full_windows == 3'd0));

endmodule
