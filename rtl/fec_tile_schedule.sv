// Crossbar calendar of one tile. From G of the edge before, it works out
// which bank and which codeword macros this tile reaches at the next two
// edges and which delta slots have a usable send edge in the following eight,
// one cycle ahead, so that admission sees them as register outputs. It counts
// on G advancing by one, which holds whenever a turn is in flight.
module fec_tile_schedule (
  input  logic        clk,
  input  logic [2:0]  tile_id,
  input  logic [9:0]  cycle,
  output logic [31:0] bank_send_now,
  output logic [7:0]  slot_usable,
  output logic [7:0]  next_slot,
  output logic        next_usable,
  output logic [23:0] flip_send_now,
  output logic [23:0] next_flip_0,
  output logic [23:0] next_flip_1
);

  // Delta crossbar: slot and usability of the edges 2 to 10 after cycle
  logic [7:0] slot_of [2:10];
  logic       usable  [2:10];

  always_comb begin
    for (int n = 2; n <= 10; n++) begin
      logic [7:0] edge_count;
      edge_count = cycle[7:0] + n[7:0];
      slot_of[n] = 8'h01 << ((edge_count[2:0] + edge_count[7:5] + tile_id) & 3'd7);
      usable[n] = (edge_count[4:0] != 5'd4) && (edge_count[4:0] != 5'd6);
    end
  end

  logic [7:0] usable_later;

  always_comb begin
    usable_later = '0;
    for (int n = 3; n <= 10; n++)
      usable_later = usable_later | (usable[n] ? slot_of[n] : 8'd0);
  end

  // Flip crossbar: port q at an edge with G mod 12 = a serves set
  // (a + 2q) mod 3 and macro (t + 2 (a div 3) + q) mod 8
  logic [3:0]  cycle_mod12;
  logic [23:0] flip_target [2:3][2];

  assign cycle_mod12 = 4'(cycle % 10'd12);

  always_comb begin
    for (int n = 2; n <= 3; n++) begin
      logic [4:0] phase;
      logic [3:0] edge_mod12;
      phase = {1'b0, cycle_mod12} + n[4:0];
      edge_mod12 = (phase >= 5'd12) ? 4'(phase - 5'd12) : phase[3:0];
      for (int q = 0; q < 2; q++) begin
        logic [1:0] flip_set;
        logic [1:0] quarter;
        logic [2:0] macro;
        flip_set = 2'((edge_mod12 + 4'(2 * q)) % 4'd3);
        quarter = 2'(edge_mod12 / 4'd3);
        macro = tile_id + {quarter, 1'b0} + 3'(q);
        flip_target[n][q] = 24'd1 << (8 * flip_set + macro);
      end
    end
  end

  // Registered for the cycle before the edge n = 2. They need no reset,
  // because nothing is busy and no lane is active until they hold values.
  always_ff @(posedge clk) begin
    bank_send_now <= usable[2] ? {4{slot_of[2]}} : 32'd0;
    slot_usable <= usable_later;
    next_slot <= slot_of[3];
    next_usable <= usable[3];
    flip_send_now <= flip_target[2][0] | flip_target[2][1];
    next_flip_0 <= flip_target[3][0];
    next_flip_1 <= flip_target[3][1];
  end

endmodule
