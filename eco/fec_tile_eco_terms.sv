// Terms that the release 1.1 ECO adds to the routed release 1.0 tile: the
// second flip register, its admission terms and its term in the flip ports,
// as eco/release11.patch describes them in the RTL. Inputs are nets of the
// released layout (register outputs come from their QN pins, so inverted);
// outputs take the place of the nets that eco/fec_tile_release11.json names.
// It is synthesized alone, and the ECO stage inserts its cells.
module fec_tile_eco_terms #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  // registers of the tile, inverted
  input  logic [4:0]          turn_index_e1_n,
  input  logic [23:0]         next_flip_0_n,
  input  logic [23:0]         next_flip_1_n,

  // Lane registers at E3, inverted: active_e3, valid_e3[1], and for each flip
  // word_e3, macro_e3 and word_mod3_e3
  input  logic [1:0]          frame_mod3_n,
  input  logic [127:0]        mirror_n,
  input  logic [5*LANES-1:0]  turn_bits_n,
  input  logic [LANES-1:0]    active_n,
  input  logic [LANES-1:0]    valid_a_n,
  input  logic [LANES-1:0]    valid_b_n,
  input  logic [10*LANES-1:0] flip_a_n,
  input  logic [10*LANES-1:0] flip_b_n,

  // Where the split test reaches each lane's admission in the released
  // netlist: in lane 0 the net of its word test, and a net of reasons that
  // withhold the lane, in lanes 1 to 3 their macro_clash nets (lane 1's
  // inverted)
  input  logic                word_differs_0,
  input  logic                withheld_0,
  input  logic                macro_clash_n_1,
  input  logic                macro_clash_2,
  input  logic                macro_clash_3,
  input  logic [LANES-1:0]    admit,
  input  logic [5*LANES-1:0]  key_b,
  input  logic [6*LANES-1:0]  address_b,
  input  logic [6*LANES-1:0]  bit_b,

  // the flip ports, ahead of their output buffers
  input  logic [1:0]          port_valid,
  input  logic [11:0]         port_address,
  input  logic [11:0]         port_bit_a,
  input  logic [11:0]         port_bit_b,
  input  logic [1:0]          port_bit_b_valid,

  output logic                word_differs_0_withdrawn,
  output logic                withheld_0_eco,
  output logic                macro_clash_n_1_withdrawn,
  output logic                macro_clash_2_withdrawn,
  output logic                macro_clash_3_withdrawn,
  output logic [1:0]          port_valid_eco,
  output logic [11:0]         port_address_eco,
  output logic [11:0]         port_bit_a_eco,
  output logic [11:0]         port_bit_b_eco,
  output logic [1:0]          port_bit_b_valid_eco
);

  logic [4:0]  turn_index_e1;
  logic [23:0] next_flip_0;
  logic [23:0] next_flip_1;

  assign turn_index_e1 = ~turn_index_e1_n;
  assign next_flip_0 = ~next_flip_0_n;
  assign next_flip_1 = ~next_flip_1_n;

  // Turns 29 to 31, which admit no second flip
  logic late_e2;
  logic late_e3;

  always_ff @(posedge clk) begin
    late_e2 <= turn_index_e1 > 5'd28;
    late_e3 <= late_e2;
  end

  // Each lane's split test, from its registers, ahead of the netlist's own;
  // a lane whose component is an anchor (mirror bit set) needs nothing
  logic [LANES-1:0] clash;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [9:0] flip_a;
      logic [9:0] flip_b;
      logic [4:0] turn_bits;
      logic [6:0] component;
      flip_a = ~flip_a_n[10 * l +: 10];
      flip_b = ~flip_b_n[10 * l +: 10];
      turn_bits = ~turn_bits_n[5 * l +: 5];
      component = {turn_bits[4], 1'(l % 2), turn_bits[3:0], 1'(l / 2)};
      clash[l] = ~active_n[l] & ~valid_b_n[l] & (flip_a[9:5] == flip_b[9:5]) & (flip_a[4:0] != flip_b[4:0])
                 & mirror_n[component];
    end
  end

  // Second flip register
  logic       second_valid;
  logic       second_armed;
  logic [4:0] second_key;
  logic [5:0] second_address;
  logic [5:0] second_bit;

  // Grant: the first active lane that needs the register, if it is free and
  // the turn is not among the last three
  logic [LANES-1:0] claimed_ahead;
  logic [LANES-1:0] second_ok;
  logic [LANES-1:0] second_grant;

  always_comb begin
    claimed_ahead[0] = 1'b0;
    for (int l = 1; l < LANES; l++)
      claimed_ahead[l] = claimed_ahead[l - 1] | clash[l - 1];
    for (int l = 0; l < LANES; l++) begin
      second_ok[l] = ~second_valid & ~claimed_ahead[l] & ~late_e3;
      second_grant[l] = clash[l] & second_ok[l];
    end
  end

  // While the second register holds a flip for macro m, the flip register of
  // m counts as taken, so a lane that needs m is withheld. The lanes look up
  // macros by (w mod 3, m) as the released resource test does.
  logic [LANES-1:0] held_macro;

  always_comb begin
    logic [1:0] frame_mod3;
    frame_mod3 = ~frame_mod3_n;
    for (int l = 0; l < LANES; l++) begin
      logic [9:0] flip [2];
      logic       on [2];
      flip[0] = ~flip_a_n[10 * l +: 10];
      flip[1] = ~flip_b_n[10 * l +: 10];
      on[0] = ~active_n[l] & ~valid_a_n[l];
      on[1] = ~active_n[l] & ~valid_b_n[l];
      held_macro[l] = 1'b0;
      for (int f = 0; f < 2; f++) begin
        logic [1:0] flip_set;
        // a word key of 3 has no flip register, and a set of 3 holds none
        flip_set = 2'((int'(frame_mod3) + int'(flip[f][9:8])) % 3);
        held_macro[l] = held_macro[l] | (second_valid & on[f] & (flip[f][9:8] != 2'd3) & (second_key[4:3] != 2'd3)
                                         & (flip_set == second_key[4:3]) & (flip[f][7:5] == second_key[2:0]));
      end
    end
  end

  assign word_differs_0_withdrawn = word_differs_0 & ~second_ok[0];
  assign withheld_0_eco = withheld_0 | held_macro[0];
  assign macro_clash_n_1_withdrawn = (macro_clash_n_1 | second_ok[1]) & ~held_macro[1];
  assign macro_clash_2_withdrawn = (macro_clash_2 & ~second_ok[2]) | held_macro[2];
  assign macro_clash_3_withdrawn = (macro_clash_3 & ~second_ok[3]) | held_macro[3];

  // Load: the granted lane's flip is copied at once, the valid bit waits for
  // its admission
  logic [LANES-1:0] second_take;
  logic             second_load;
  logic [4:0]       grant_key;
  logic [5:0]       grant_address;
  logic [5:0]       grant_bit;

  always_comb begin
    grant_key = '0;
    grant_address = '0;
    grant_bit = '0;
    for (int l = 0; l < LANES; l++) begin
      second_take[l] = admit[l] & second_grant[l];
      grant_key = grant_key | (second_grant[l] ? key_b[5 * l +: 5] : 5'd0);
      grant_address = grant_address | (second_grant[l] ? address_b[6 * l +: 6] : 6'd0);
      grant_bit = grant_bit | (second_grant[l] ? bit_b[6 * l +: 6] : 6'd0);
    end
  end

  assign second_load = |second_take;

  // Slots of the held macro. A grant arms the register as if its lane were
  // admitted, since the register stays invalid if it is not; only the valid
  // bit and the port's second-bit mask wait for admission.
  logic [1:0] second_send;
  logic [1:0] held_first;
  logic [1:0] grant_first;
  logic [1:0] second_first;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [31:0] next_by_key;
      next_by_key = {8'b0, (q == 0) ? next_flip_0 : next_flip_1};
      second_send[q] = second_valid & second_armed & next_by_key[second_key];
      held_first[q] = second_valid & ~second_armed & next_by_key[second_key];
      grant_first[q] = 1'b0;
      second_first[q] = held_first[q];
      for (int l = 0; l < LANES; l++) begin
        grant_first[q] = grant_first[q] | (second_grant[l] & next_by_key[key_b[5 * l +: 5]]);
        second_first[q] = second_first[q] | (second_take[l] & next_by_key[key_b[5 * l +: 5]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_armed <= 1'b0;
    end else begin
      second_valid <= second_load | (second_valid & ~(|second_send));
      second_armed <= (|second_grant) ? |grant_first : second_armed | (|held_first);
    end
  end

  always_ff @(posedge clk) begin
    if (|second_grant) begin
      second_key <= grant_key;
      second_address <= grant_address;
      second_bit <= grant_bit;
    end
  end

  // The second register's port registers, merged into the flip ports
  logic [1:0]  second_port_valid;
  logic [11:0] second_port_address;
  logic [11:0] second_port_bit_a;
  logic [1:0]  second_port_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_port_valid <= '0;
      second_port_address <= '0;
      second_port_bit_a <= '0;
      second_port_mask <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        second_port_valid[q] <= second_send[q];
        second_port_address[6 * q +: 6] <= second_send[q] ? second_address : 6'd0;
        second_port_bit_a[6 * q +: 6] <= second_send[q] ? second_bit : 6'd0;
        second_port_mask[q] <= second_first[q];
      end
    end
  end

  assign port_valid_eco = port_valid | second_port_valid;
  assign port_address_eco = port_address | second_port_address;
  assign port_bit_a_eco = port_bit_a | second_port_bit_a;
  assign port_bit_b_eco = port_bit_b & ~{{6{second_port_mask[1]}}, {6{second_port_mask[0]}}};
  assign port_bit_b_valid_eco = port_bit_b_valid & ~second_port_mask;

endmodule
