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

  // Scan drives the reset pin directly
  assign rst = test_mode ? ~rst_n_async : ~released[1];
endmodule
