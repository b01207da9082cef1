// XOR of the fold shipments of tiles 0 to 3 into the initial bank entries.
//
// The combine register holds components 32q to 32q + 31 after X + 36 + q. The
// save register keeps quarters 0 and 2 for one more edge, so that the fold
// writes at X + 38 and X + 40 each carry two quarters, one per entry.
module fec_fold_combine (
  input  logic                clk,

  input  logic [3:0][543:0]   ship_data,
  input  logic                combine_load,
  input  logic                save_load,

  output logic [31:0][16:0]   fold_low,
  output logic [31:0][16:0]   fold_high
);

  logic [543:0] combine;
  logic [543:0] save;

  always_ff @(posedge clk) begin
    if (combine_load) begin
      combine <= ship_data[0] ^ ship_data[1] ^ ship_data[2] ^ ship_data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (save_load) begin
      save <= combine;
    end
  end

  assign fold_low = save;
  assign fold_high = combine;

endmodule
