// Flip registers of the 24 codeword macros and the time-slotted crossbar in front of them.
//
// Port 0 of a tile serves set S mod 3 and port 1 set (S + 2) mod 3, at macro
// (t + 2 ((S mod 12) div 3) + q) mod 8, so the sets are only reached in their
// RMW read slots and each tile meets each macro once in twelve edges.
module fec_flip_crossbar (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [1:0]             flip_phase,
  input  logic [1:0]             flip_column,
  input  logic [9:0]             cycle_next,

  input  logic [7:0][1:0]        port_valid,
  input  logic [7:0][11:0]       port_address,
  input  logic [7:0][11:0]       port_bit_a,
  input  logic [7:0][11:0]       port_bit_b,
  input  logic [7:0][1:0]        port_bit_b_valid,

  output logic [2:0][7:0]        flip_valid,
  output logic [2:0][7:0][5:0]   flip_address,
  output logic [2:0][7:0][5:0]   flip_bit_a,
  output logic [2:0][7:0][5:0]   flip_bit_b,
  output logic [2:0][7:0]        flip_bit_b_valid
);

  logic       take [0:2][0:7];
  logic       port [0:2][0:7];
  logic [2:0] source [0:2][0:7];

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      for (int macro = 0; macro < 8; macro++) begin
        port[set][macro] = flip_phase != 2'(set);
        take[set][macro] = flip_phase == 2'(set) || flip_phase == 2'((set + 1) % 3);
        source[set][macro] = 3'(macro) - {flip_column, 1'b0} - {2'd0, port[set][macro]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid <= '0;
    end else begin
      for (int set = 0; set < 3; set++) begin
        for (int macro = 0; macro < 8; macro++) begin
          flip_valid[set][macro] <= take[set][macro] && port_valid[source[set][macro]][port[set][macro]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 3; set++) begin
      for (int macro = 0; macro < 8; macro++) begin
        flip_address[set][macro] <= port_address[source[set][macro]][6 * port[set][macro] +: 6];
        flip_bit_a[set][macro] <= port_bit_a[source[set][macro]][6 * port[set][macro] +: 6];
        flip_bit_b[set][macro] <= port_bit_b[source[set][macro]][6 * port[set][macro] +: 6];
        flip_bit_b_valid[set][macro] <= port_bit_b_valid[source[set][macro]][port[set][macro]];
      end
    end
  end

  // Every flip record lands in the macro whose slot the tile had at this edge,
  // checked against the slot formula rather than the plan registers. The
  // check registers are read by the assertion alone.
  for (genvar tile = 0; tile < 8; tile++) begin : g_check_tile
    for (genvar port_index = 0; port_index < 2; port_index++) begin : g_check_port
      logic       sent;
      logic [1:0] target_set;
      logic [2:0] target_macro;
      logic [5:0] sent_address;
      logic [5:0] sent_bit;

      always_ff @(posedge clk) begin
        sent <= !rst && port_valid[tile][port_index];
        target_set <= 2'((int'(cycle_next) + 2 * port_index) % 3);
        target_macro <= 3'(tile + 2 * ((int'(cycle_next) % 12) / 3) + port_index);
        sent_address <= port_address[tile][6 * port_index +: 6];
        sent_bit <= port_bit_a[tile][6 * port_index +: 6];
      end

      assert property (@(posedge clk) disable iff (rst)
        sent |-> flip_valid[target_set][target_macro]
                 && flip_address[target_set][target_macro] == sent_address
                 && flip_bit_a[target_set][target_macro] == sent_bit);
    end
  end

endmodule
