// Read-modify-write engine of one syndrome bank.
//
// A delta register hit at S reads the word at S + 1, taking the read port from
// any lane read, and writes it back at S + 2 with both syndromes XORed with
// their deltas and the anchor flags taken from the mirror. The fold writes own
// the write port at frame offsets 6 and 8, where the slot calendar never puts
// an RMW write.
module fec_bank_engine #(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  lane_request,
  input  logic [3:0]            lane_address,

  input  logic                  delta_valid,
  input  logic [3:0]            delta_address,
  input  logic [33:0]           delta_data,

  input  logic                  fold_write,
  input  logic [3:0]            fold_address,
  input  logic [16:0]           fold_low,
  input  logic [16:0]           fold_high,
  input  logic                  write_reserved,

  input  logic [7:0][127:0]     anchor_mirror,

  output logic                  read_enable,
  output logic [4:0]            read_address,
  // The anchor flags and spare bits of the read word are rewritten, not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [45:0]           read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  write_enable,
  output logic [4:0]            write_address,
  output logic [45:0]           write_data,
  output logic [45:0]           write_mask
);

  localparam logic [4:0] BANK_BITS = 5'(BANK);

  logic        rmw_valid;
  logic [3:0]  rmw_address;
  logic [33:0] rmw_delta;
  logic        written_valid;
  logic [3:0]  written_address;
  logic [33:0] written_syndromes;
  logic [33:0] base;
  logic [2:0]  rmw_slot;
  logic        rmw_upper;
  logic        anchor_low;
  logic        anchor_high;
  logic [45:0] rmw_word;
  logic [3:0]  write_word;

  // Read port, RMW first
  assign read_enable = delta_valid || lane_request;
  assign read_address = {1'b0, delta_valid ? delta_address : lane_address};

  // RMW stage
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_valid <= 1'b0;
    end else begin
      rmw_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    rmw_address <= delta_address;
    rmw_delta <= delta_data;
  end

  // The macro returns the old word for a read at the edge of a write, so the
  // word written at the previous edge is forwarded.
  assign base = (written_valid && written_address == rmw_address)
              ? written_syndromes
              : {read_data[39:23], read_data[16:0]};

  assign rmw_slot = rmw_address[3:1];
  assign rmw_upper = rmw_address[0];
  assign anchor_low = anchor_mirror[rmw_slot][{rmw_upper, 1'b0, BANK_BITS}];
  assign anchor_high = anchor_mirror[rmw_slot][{rmw_upper, 1'b1, BANK_BITS}];

  assign rmw_word = {5'd0, anchor_high, base[33:17] ^ rmw_delta[33:17],
                     5'd0, anchor_low, base[16:0] ^ rmw_delta[16:0]};

  // Write port
  assign write_enable = fold_write || rmw_valid;
  assign write_word = fold_write ? fold_address : rmw_address;
  assign write_address = {1'b0, write_word};
  assign write_data = fold_write ? {6'd0, fold_high, 6'd0, fold_low} : rmw_word;
  assign write_mask = {46{1'b1}};

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    written_address <= write_word;
    written_syndromes <= {write_data[39:23], write_data[16:0]};
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !(rmw_valid && write_reserved));
  assert property (@(posedge clk) disable iff (rst) !(rmw_valid && fold_write));

endmodule
