// Reset synchronizer: asynchronous assertion, release two edges after the input rises
module fec_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);
  logic [1:0] released;

  always_ff @(posedge clk or negedge rst_n_async)
    if (!rst_n_async)
      released <= 2'b00;
    else
      released <= {released[0], 1'b1};

  // In test mode the reset follows rst_n. released[1] is low whenever
  // rst_n_async is, so gating the synchronizer's output gives ~rst_n_async
  // there. A mux is avoided because synthesis maps it hazard-free, with a term
  // that keeps rst_n sensitized while test_mode is low.
  assign rst = ~released[1] & ~(test_mode & rst_n_async);
endmodule
