// Behavioural model of the ASAP7 fakeregfile_32x46 macro, with the LEF's pins
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);
  logic [45:0] memory [32];

  // A read at the edge of a write to the same word returns the old word.
  // An unknown enable gives an unknown word, so that a four-state run shows it.
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= 'x;
endmodule
