// Delta registers of the 32 banks and the time-slotted crossbar in front of them.
//
// At edge S the register of bank b samples port b div 8 of tile
// (b mod 8 - S - F(S)) mod 8, so each tile reaches each bank once in eight
// edges and no arbitration is needed. The rotation is a plan register, which
// leaves only the mux between the tile port registers and these registers.
module fec_delta_crossbar (
  input  logic                clk,
  input  logic                rst,

  input  logic [2:0]          delta_rotate,
  // Only the slot check below reads the cycle counter.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]          cycle_next,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [7:0][3:0]     port_valid,
  input  logic [7:0][15:0]    port_word,
  input  logic [7:0][135:0]   port_data,

  output logic [31:0]         delta_valid,
  output logic [31:0][3:0]    delta_address,
  output logic [31:0][33:0]   delta_data
);

  logic [2:0] source [0:31];

  always_comb begin
    for (int bank = 0; bank < 32; bank++) begin
      source[bank] = 3'(bank) + delta_rotate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_valid <= 32'd0;
    end else begin
      for (int bank = 0; bank < 32; bank++) begin
        delta_valid[bank] <= port_valid[source[bank]][bank / 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 32; bank++) begin
      delta_address[bank] <= port_word[source[bank]][4 * (bank / 8) +: 4];
      delta_data[bank] <= port_data[source[bank]][34 * (bank / 8) +: 34];
    end
  end

  // Every update lands in the bank whose slot the tile had at this edge,
  // checked against the slot formula rather than the rotation register. The
  // check registers are read by the assertion alone.
  for (genvar tile = 0; tile < 8; tile++) begin : g_check_tile
    for (genvar port = 0; port < 4; port++) begin : g_check_port
      logic        sent;
      logic [4:0]  target;
      logic [3:0]  sent_word;
      logic [33:0] sent_data;

      always_ff @(posedge clk) begin
        sent <= !rst && port_valid[tile][port];
        target <= {2'(port), 3'(tile) + cycle_next[2:0] + cycle_next[7:5]};
        sent_word <= port_word[tile][4 * port +: 4];
        sent_data <= port_data[tile][34 * port +: 34];
      end

      assert property (@(posedge clk) disable iff (rst)
        sent |-> delta_valid[target] && delta_address[target] == sent_word && delta_data[target] == sent_data);
    end
  end

endmodule
