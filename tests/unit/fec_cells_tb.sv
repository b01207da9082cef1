// Unit testbench of the synchronizer, reset synchronizer, clamp and clock gate wrappers
module fec_cells_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Synchronizer
  logic       sync_rst;
  logic [2:0] sync_d;
  logic [2:0] sync_q;

  fec_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // Reset synchronizer
  logic rst_n_async;
  logic test_mode;
  logic reset_out;

  fec_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .test_mode   (test_mode),
    .rst         (reset_out)
  );

  // Clamp
  logic [7:0] clamp_in;
  logic       clamp_enable;
  logic [7:0] clamp_out;

  fec_clamp #(.WIDTH(8)) u_clamp (
    .data_in      (clamp_in),
    .clamp_enable (clamp_enable),
    .data_out     (clamp_out)
  );

  // Clock gate
  logic gate_enable;
  logic gate_test_enable;
  logic gated_clk;
  int   gated_edges = 0;

  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  task automatic test_sync();
    logic [2:0] value;
    logic [2:0] previous;
    @(negedge clk);
    sync_rst = 1'b1;
    sync_d = 3'b111;
    @(negedge clk);
    check(sync_q == 3'b000, "synchronizer output is zero after one reset edge");
    sync_rst = 1'b0;
    @(negedge clk);
    check(sync_q == 3'b000, "first edge after reset still shows zero");
    @(negedge clk);
    check(sync_q == 3'b111, "input appears at the second edge after reset");
    for (int trial = 0; trial < 20; trial++) begin
      previous = sync_q;
      value = 3'($urandom());
      sync_d = value;
      @(negedge clk);
      check(sync_q == previous, "output holds over the first edge");
      @(negedge clk);
      check(sync_q == value, $sformatf("output %b two edges after input %b", sync_q, value));
    end
  endtask

  task automatic test_reset_sync();
    test_mode = 1'b0;
    rst_n_async = 1'b1;
    repeat (3)
      @(negedge clk);
    check(reset_out == 1'b0, "reset synchronizer released after three edges high");

    // Assertion needs no clock edge
    #0.2ns;
    rst_n_async = 1'b0;
    #0.01ns;
    check(reset_out == 1'b1, "reset asserts without a clock edge");
    @(negedge clk);
    #0.2ns;
    rst_n_async = 1'b1;
    @(posedge clk);
    #0.01ns;
    check(reset_out == 1'b1, "reset still asserted after the first edge");
    @(posedge clk);
    #0.01ns;
    check(reset_out == 1'b0, "reset released at the second edge");

    // A pulse between edges still gives a full synchronized reset
    @(negedge clk);
    rst_n_async = 1'b0;
    #0.1ns;
    rst_n_async = 1'b1;
    check(reset_out == 1'b1, "a short pulse asserts the reset");
    @(posedge clk);
    #0.01ns;
    check(reset_out == 1'b1, "a short pulse holds the reset over the first edge");
    @(posedge clk);
    #0.01ns;
    check(reset_out == 1'b0, "a short pulse ends at the second edge");

    // Test mode passes the pin straight through
    test_mode = 1'b1;
    #0.1ns;
    rst_n_async = 1'b0;
    #0.01ns;
    check(reset_out == 1'b1, "test mode: reset follows the pin low");
    #0.1ns;
    rst_n_async = 1'b1;
    #0.01ns;
    check(reset_out == 1'b0, "test mode: reset follows the pin high at once");
    test_mode = 1'b0;
    #0.01ns;
    check(reset_out == 1'b1, "leaving test mode shows the synchronizer, still in reset");
    @(posedge clk);
    #0.01ns;
    check(reset_out == 1'b1, "synchronizer still in reset one edge after the pin rose");
    @(posedge clk);
    #0.01ns;
    check(reset_out == 1'b0, "synchronizer released two edges after the pin rose");
  endtask

  task automatic test_clamp();
    logic [7:0] value;
    clamp_enable = 1'b1;
    clamp_in = 8'bx1x0_x1x0;
    #0.1ns;
    check(clamp_out === 8'h00, $sformatf("closed clamp gives zero for unknown input (%b)", clamp_out));
    clamp_in = 8'hFF;
    #0.1ns;
    check(clamp_out === 8'h00, "closed clamp gives zero for ones");
    clamp_enable = 1'b0;
    for (int trial = 0; trial < 10; trial++) begin
      value = 8'($urandom());
      clamp_in = value;
      #0.1ns;
      check(clamp_out === value, $sformatf("open clamp passes %h", value));
    end
  endtask

  task automatic test_clock_gate();
    int start;
    gate_test_enable = 1'b0;
    gate_enable = 1'b0;
    @(negedge clk);
    start = gated_edges;
    repeat (5)
      @(negedge clk);
    check(gated_edges == start, "disabled gate gives no edges");
    gate_enable = 1'b1;
    start = gated_edges;
    repeat (5)
      @(negedge clk);
    check(gated_edges - start == 5, $sformatf("enabled gate gives every edge (%0d)", gated_edges - start));

    // Enable dropping while the clock is high cuts no pulse short
    @(posedge clk);
    #0.2ns;
    gate_enable = 1'b0;
    check(gated_clk == 1'b1, "gated clock stays high until the clock falls");
    start = gated_edges;
    repeat (4)
      @(negedge clk);
    check(gated_edges == start, "no edges after the enable falls");

    gate_test_enable = 1'b1;
    start = gated_edges;
    repeat (4)
      @(negedge clk);
    check(gated_edges - start == 4, "test enable opens the gate");
    gate_test_enable = 1'b0;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    sync_rst = 1'b1;
    sync_d = '0;
    rst_n_async = 1'b1;
    test_mode = 1'b0;
    clamp_in = '0;
    clamp_enable = 1'b1;
    gate_enable = 1'b0;
    gate_test_enable = 1'b0;
    #0.2ns;
    rst_n_async = 1'b0;

    test_sync();
    test_reset_sync();
    test_clamp();
    test_clock_gate();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fec_cells_tb failed");
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "fec_cells_tb watchdog");
  end
endmodule
