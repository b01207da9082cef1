// Anchor mirror: 128 anchor bits for each of the eight window slots.
//
// A commit pulse at E4 sets the bit of the component that the tile's lane
// decoded in that turn, one edge later at E5, and the window's X + 40 clears
// its slot. At E2 of every turn the slot is loaded into the broadcast register
// that all tiles sample at E3. The mirror has no reset because every slot is
// cleared before its window's first turn.
module fec_anchor_mirror (
  input  logic                clk,
  input  logic                rst,

  input  logic [7:0][3:0]     lane_commit,

  input  logic                commit_active,
  input  logic [2:0]          commit_slot,
  input  logic                commit_half,
  input  logic                commit_upper,
  input  logic                commit_lowpower,
  input  logic                commit_high,

  input  logic                broadcast_load,
  input  logic [2:0]          broadcast_slot,

  input  logic                mirror_clear,
  input  logic [2:0]          clear_slot,

  input  logic                fail_check,
  input  logic [2:0]          fail_slot,

  output logic [7:0][127:0]   anchor_mirror,
  output logic [127:0]        broadcast,
  output logic                fail_event
);

  logic [127:0] anchor_set;

  // Component k was decoded by tile k[4:2] (k[3:2] in low-power mode) in lane
  // 2 k[0] + k[5], in the turn whose h and v are k[1] and k[6].
  always_comb begin
    for (int component = 0; component < 128; component++) begin
      logic [6:0] k;
      logic       in_turn;
      logic [2:0] tile;
      logic [1:0] lane;
      k = 7'(component);
      lane = {k[0], k[5]};
      if (commit_lowpower) begin
        tile = {1'b0, k[3:2]};
        in_turn = k[1] == commit_half && k[6] == commit_upper && k[4] == commit_high;
      end else begin
        tile = k[4:2];
        in_turn = k[1] == commit_half && k[6] == commit_upper;
      end
      anchor_set[component] = commit_active && in_turn && lane_commit[tile][lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (mirror_clear && clear_slot == 3'(slot)) begin
        anchor_mirror[slot] <= 128'd0;
      end else if (commit_slot == 3'(slot)) begin
        anchor_mirror[slot] <= anchor_mirror[slot] | anchor_set;
      end
    end
  end

  // Broadcast at E2
  always_ff @(posedge clk) begin
    if (broadcast_load) begin
      broadcast <= anchor_mirror[broadcast_slot];
    end
  end

  // Failure check at X + 176
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_event <= 1'b0;
    end else begin
      fail_event <= fail_check && !(&anchor_mirror[fail_slot]);
    end
  end

endmodule
