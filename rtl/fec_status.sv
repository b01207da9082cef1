// Status counters. Every event is added two edges after the edge it belongs to.
//
// The first edge counts the four lane pulses of each tile, and the skipped
// reads, and the second adds the eight tile counts to the 32-bit counters.
// A tile count depends on one tile alone and can stand beside it, so the
// wires across the die fall to the second edge with the short sum.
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

  logic [7:0][2:0] commit_count;
  logic [7:0][2:0] correct_count;
  logic [7:0][2:0] withdraw_count;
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

  function automatic logic [2:0] tile_ones(input logic [3:0] pulses);
    tile_ones = {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]} + {2'd0, pulses[3]};
  endfunction

  function automatic logic [5:0] tile_sum(input logic [7:0][2:0] counts);
    logic [5:0] sum;
    sum = 6'd0;
    for (int tile = 0; tile < 8; tile++) begin
      sum = sum + {3'd0, counts[tile]};
    end
    tile_sum = sum;
  endfunction

  // First edge after the event
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= '0;
      correct_count <= '0;
      withdraw_count <= '0;
      skipped_count <= 6'd0;
      window_seen <= 1'b0;
      fail_seen <= 1'b0;
      framing_seen <= 1'b0;
      fault_windows <= 3'd0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        commit_count[tile] <= tile_ones(lane_commit[tile]);
        correct_count[tile] <= tile_ones(lane_correct[tile]);
        withdraw_count[tile] <= tile_ones(lane_withdraw[tile]);
      end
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
      corrections <= corrections + {26'd0, tile_sum(correct_count)};
      commits <= commits + {26'd0, tile_sum(commit_count)};
      withdrawals <= withdrawals + {26'd0, tile_sum(withdraw_count)};
      skips <= skips + {26'd0, skipped_count};
      framing_errors <= framing_errors + {31'd0, framing_seen};
      fault_count <= fault_count + {29'd0, fault_windows};
    end
  end

  assign counters = {fault_count, framing_errors, skips, withdrawals, commits, corrections, failed, windows};

endmodule
