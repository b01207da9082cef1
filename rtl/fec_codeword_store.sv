// Codeword store logic: input writes, readout and masked flip RMWs of the 24 macros.
//
// Set X takes input writes at edges with G = X + 1 (mod 3) and is read out at
// G = X, and the flip crossbar only reaches a set at the other two edges, so
// the ports never collide. A flip RMW writes the inverted read bits under a
// mask of the flipped bits alone, which lets two RMWs to one word on
// consecutive edges go without forwarding as long as they flip different bits.
module fec_codeword_store (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   word_valid,
  input  logic [1:0]             word_set,
  input  logic [5:0]             word_address,
  input  logic [511:0]           word_data,

  input  logic                   readout_valid,
  input  logic [1:0]             readout_set,
  input  logic [5:0]             readout_address,

  input  logic [2:0][7:0]        flip_valid,
  input  logic [2:0][7:0][5:0]   flip_address,
  input  logic [2:0][7:0][5:0]   flip_bit_a,
  input  logic [2:0][7:0][5:0]   flip_bit_b,
  input  logic [2:0][7:0]        flip_bit_b_valid,

  output logic [2:0][7:0]        macro_read_enable,
  output logic [2:0][7:0][5:0]   macro_read_address,
  input  logic [2:0][7:0][63:0]  macro_read_data,
  output logic [2:0][7:0]        macro_write_enable,
  output logic [2:0][7:0][5:0]   macro_write_address,
  output logic [2:0][7:0][63:0]  macro_write_data,
  output logic [2:0][7:0][63:0]  macro_write_mask
);

  logic [2:0][7:0]       rmw_valid;
  logic [2:0][7:0][5:0]  rmw_address;
  logic [2:0][7:0][5:0]  rmw_bit_a;
  logic [2:0][7:0][5:0]  rmw_bit_b;
  logic [2:0][7:0]       rmw_bit_b_valid;
  logic [2:0][7:0][63:0] rmw_mask;
  logic [2:0][7:0][63:0] next_mask;
  logic [2:0]            input_write;
  logic [2:0]            readout;

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      input_write[set] = word_valid && word_set == 2'(set);
      readout[set] = readout_valid && readout_set == 2'(set);
    end
  end

  // Flip RMW stage
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_valid <= '0;
    end else begin
      rmw_valid <= flip_valid;
    end
  end

  always_ff @(posedge clk) begin
    rmw_address <= flip_address;
    rmw_bit_a <= flip_bit_a;
    rmw_bit_b <= flip_bit_b;
    rmw_bit_b_valid <= flip_bit_b_valid;
  end

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      for (int macro = 0; macro < 8; macro++) begin
        rmw_mask[set][macro] = (64'd1 << rmw_bit_a[set][macro])
                             | ({63'd0, rmw_bit_b_valid[set][macro]} << rmw_bit_b[set][macro]);
        next_mask[set][macro] = (64'd1 << flip_bit_a[set][macro])
                              | ({63'd0, flip_bit_b_valid[set][macro]} << flip_bit_b[set][macro]);
      end
    end
  end

  // Macro ports
  always_comb begin
    for (int set = 0; set < 3; set++) begin
      for (int macro = 0; macro < 8; macro++) begin
        macro_read_enable[set][macro] = flip_valid[set][macro] || readout[set];
        macro_read_address[set][macro] = flip_valid[set][macro] ? flip_address[set][macro] : readout_address;
        macro_write_enable[set][macro] = input_write[set] || rmw_valid[set][macro];
        macro_write_address[set][macro] = input_write[set] ? word_address : rmw_address[set][macro];
        macro_write_data[set][macro] = input_write[set] ? word_data[64 * macro +: 64] : ~macro_read_data[set][macro];
        macro_write_mask[set][macro] = input_write[set] ? {64{1'b1}} : rmw_mask[set][macro];
      end
    end
  end

  // Checks
  for (genvar set = 0; set < 3; set++) begin : g_check_set
    for (genvar macro = 0; macro < 8; macro++) begin : g_check_macro
      assert property (@(posedge clk) disable iff (rst) !(flip_valid[set][macro] && readout[set]));
      assert property (@(posedge clk) disable iff (rst) !(rmw_valid[set][macro] && input_write[set]));
      assert property (@(posedge clk) disable iff (rst)
        !(rmw_valid[set][macro] && flip_valid[set][macro]
          && rmw_address[set][macro] == flip_address[set][macro]
          && (rmw_mask[set][macro] & next_mask[set][macro]) != 64'd0));
    end
  end

  // Ring occupancy: a word written by the input must be read out before the
  // next input write to its address.
  logic [2:0][63:0] unread;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      for (int set = 0; set < 3; set++) begin
        if (readout[set]) begin
          unread[set][readout_address] <= 1'b0;
        end
        if (input_write[set]) begin
          unread[set][word_address] <= 1'b1;
        end
      end
    end
  end

  for (genvar set = 0; set < 3; set++) begin : g_check_ring
    assert property (@(posedge clk) disable iff (rst) input_write[set] |-> !unread[set][word_address]);
    assert property (@(posedge clk) disable iff (rst) readout[set] |-> unread[set][readout_address]);
  end

endmodule
