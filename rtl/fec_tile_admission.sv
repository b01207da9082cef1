// Admission of the lanes of a turn, in lane order: a lane that could
// take its registers is admitted unless a lane ahead of it was admitted with a
// bank or codeword macro in common. The pulses leave registered at E4.
module fec_tile_admission #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    clean,
  input  logic [LANES-1:0]    candidate,
  input  logic [LANES-1:0]    eligible,
  input  logic [32*LANES-1:0] need_bank,
  input  logic [24*LANES-1:0] need_flip,
  output logic [LANES-1:0]    admit,
  output logic [LANES-1:0]    lane_commit,
  output logic [LANES-1:0]    lane_correct,
  output logic [LANES-1:0]    lane_withdraw
);

  // Shared registers between lane pairs
  logic [LANES-1:0] conflict [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < LANES; j++)
        conflict[l][j] = (|(need_bank[32 * j +: 32] & need_bank[32 * l +: 32]))
                         | (|(need_flip[24 * j +: 24] & need_flip[24 * l +: 24]));
    end
  end

  // Lane order
  for (genvar l = 0; l < LANES; l++) begin : g_order
    logic [LANES-1:0] blocked_by;

    for (genvar j = 0; j < LANES; j++) begin : g_ahead
      if (j < l) begin : g_earlier
        assign blocked_by[j] = admit[j] & conflict[l][j];
      end else begin : g_later
        assign blocked_by[j] = 1'b0;
      end
    end

    assign admit[l] = eligible[l] & ~(|blocked_by);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_commit <= '0;
      lane_correct <= '0;
      lane_withdraw <= '0;
    end else begin
      lane_commit <= clean | admit;
      lane_correct <= admit;
      lane_withdraw <= candidate & ~admit;
    end
  end

endmodule
