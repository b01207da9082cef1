// Status counters. Every event is added two edges after the edge it belongs to.
module fec_status (
  input  logic            clk,
  input  logic            rst,

  input  logic            clear_counters,
  input  logic            window_event,
  input  logic            fail_event,
  input  logic            framing_event,
  input  logic [7:0][3:0] lane_commit,
  input  logic [7:0][3:0] lane_correct,
  input  logic [7:0][3:0] lane_withdraw,
  input  logic [31:0]     skipped,
  input  logic            power_fault,
  input  logic [2:0]      full_windows,

  output logic [255:0]    counters
);

  logic [31:0] commit_seen;
  logic [31:0] correct_seen;
  logic [31:0] withdraw_seen;
  logic [5:0]  skipped_count;
  logic        window_seen;
  logic        fail_seen;
  logic        framing_seen;
  logic [2:0]  fault_windows;

  logic [31:0] windows;
  logic [31:0] failed;
  logic [31:0] corrections;
  logic [31:0] commits;
  logic [31:0] withdrawals;
  logic [31:0] skips;
  logic [31:0] framing_errors;
  logic [31:0] fault_count;

  function automatic logic [5:0] ones(input logic [31:0] bits);
    logic [5:0] sum;
    sum = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      sum = sum + {5'd0, bits[bit_index]};
    end
    ones = sum;
  endfunction

  // First edge after the event
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_seen <= 32'd0;
      correct_seen <= 32'd0;
      withdraw_seen <= 32'd0;
      skipped_count <= 6'd0;
      window_seen <= 1'b0;
      fail_seen <= 1'b0;
      framing_seen <= 1'b0;
      fault_windows <= 3'd0;
    end else begin
      commit_seen <= lane_commit;
      correct_seen <= lane_correct;
      withdraw_seen <= lane_withdraw;
      skipped_count <= ones(skipped);
      window_seen <= window_event;
      fail_seen <= fail_event;
      framing_seen <= framing_event;
      fault_windows <= power_fault ? full_windows : 3'd0;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      windows <= 32'd0;
      failed <= 32'd0;
      corrections <= 32'd0;
      commits <= 32'd0;
      withdrawals <= 32'd0;
      skips <= 32'd0;
      framing_errors <= 32'd0;
      fault_count <= 32'd0;
    end else begin
      windows <= windows + {31'd0, window_seen};
      failed <= failed + {31'd0, fail_seen};
      corrections <= corrections + {26'd0, ones(correct_seen)};
      commits <= commits + {26'd0, ones(commit_seen)};
      withdrawals <= withdrawals + {26'd0, ones(withdraw_seen)};
      skips <= skips + {26'd0, skipped_count};
      framing_errors <= framing_errors + {31'd0, framing_seen};
      fault_count <= fault_count + {29'd0, fault_windows};
    end
  end

  assign counters = {fault_count, framing_errors, skips, withdrawals, commits, corrections, failed, windows};

endmodule
