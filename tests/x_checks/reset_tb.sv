// Reset from power-up in four states: outputs and control registers known after the resets
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths of the specification
  localparam int      RESET_EDGES = 4;
  localparam realtime TAP_RESET_TIME = 40.0ns;

  // TAP figures of the test access document
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_0001;
  localparam logic [7:0]  OPCODE_STATUS = 8'h02;

  localparam realtime SUPPLY_DELAY = 20.0ns;
  localparam int      RUN_EDGES = 420;

  logic core_clk = 1'b0;
  logic strobe = 1'b0;
  int   edge_number = -1;

  logic         rst_n;
  logic [511:0] in_data;
  logic         in_valid;
  logic         in_sow;
  logic         in_cfg;
  logic [511:0] out_data;
  logic         out_valid;
  logic         out_sow;
  logic         out_status;
  logic         pwr_sw_req;
  logic         pwr_sw_good = 1'b0;
  logic         table_supply_good;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic [15:0]  scan_out;

  // Seen by the checker in the VCD: core and TAP registers are checked from the end of their own reset
  logic core_checking = 1'b0;
  logic tap_checking = 1'b0;
  logic finished = 1'b0;

  int errors = 0;
  int port_checks = 0;
  int tdo_bits = 0;
  int words_out = 0;
  int status_out = 0;
  bit tap_done = 1'b0;

  pichincha_fec dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_sow      (in_sow),
    .in_cfg      (in_cfg),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sow     (out_sow),
    .out_status  (out_status),
    .pwr_sw_req  (pwr_sw_req),
    .pwr_sw_good (pwr_sw_good),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  fec_stimulus_player u_player (
    .core_clk    (core_clk),
    .edge_number (edge_number),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sow      (in_sow),
    .in_cfg      (in_cfg),
    .pwr_sw_good (table_supply_good),
    .in_data     (in_data)
  );

  fec_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  always begin
    #0.5;
    edge_number++;
    core_clk = 1'b1;
    #0.25;
    strobe = 1'b1;
    #0.25;
    strobe = 1'b0;
    core_clk = 1'b0;
  end

  // Regulator: VDD_SW follows the request
  always @(pwr_sw_req)
    pwr_sw_good <= #(SUPPLY_DELAY) (pwr_sw_req === 1'b1);

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("reset_tb: %s", text);
  endfunction

  // Outputs at every edge from the first reset edge on
  always @(posedge strobe) begin
    if (edge_number >= 0) begin
      port_checks++;
      if ($isunknown({out_valid, out_sow, out_status, pwr_sw_req}))
        fail($sformatf("edge %0d: out_valid/sow/status/pwr_sw_req %b%b%b%b", edge_number,
                       out_valid, out_sow, out_status, pwr_sw_req));
      if ($isunknown(out_data))
        fail($sformatf("edge %0d: out_data unknown", edge_number));
      if ($isunknown(scan_out))
        fail($sformatf("edge %0d: scan_out %b", edge_number, scan_out));
      if (out_valid === 1'b1)
        words_out++;
      if (out_valid === 1'b1 && out_status === 1'b0 && out_data !== '0)
        fail($sformatf("edge %0d: window word left with %0d bits set", edge_number, $countones(out_data)));
      if (out_status === 1'b1)
        status_out++;
    end
    if (edge_number == RESET_EDGES - 1)
      core_checking = 1'b1;
  end

  // Traffic: a STATUS word at the first edge that can take one, then two windows
  // of the all-zero codeword with one bit in error
  task automatic build_table();
    logic [511:0] words[32];
    u_player.append_reset(RESET_EDGES);
    u_player.append_idle(2);
    u_player.append_config(512'(OPCODE_STATUS));
    for (int w = 0; w < 32; w++)
      words[w] = '0;
    words[3][200] = 1'b1;
    u_player.append_window(words);
    u_player.append_idle(32);
    u_player.append_window(words);
    u_player.append_idle(RUN_EDGES);
  endtask

  // TAP: reset, then capture and shift the instruction register and IDCODE
  task automatic run_tap();
    logic [63:0] captured;
    u_tap.pulse_reset(TAP_RESET_TIME);
    u_tap.reset_by_mode();
    tap_checking = 1'b1;

    u_tap.shift_instruction(64'(4'b0001), 4, captured);
    tdo_bits += 4;
    if ($isunknown(captured[3:0]) || captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register shifted out %b", captured[3:0]));

    u_tap.shift_data('0, 32, captured);
    tdo_bits += 32;
    if ($isunknown(captured[31:0]) || captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE shifted out %h", captured[31:0]));
    tap_done = 1'b1;
  endtask

  initial begin
    $dumpfile("reset.vcd");
    $dumpvars(0, core_checking, tap_checking, finished);
    $dumpvars(0, dut);

    // The player and the TAP driver clear their own state at time 0
    #0.1ns;
    build_table();
    u_player.start();

    fork
      run_tap();
      wait (edge_number == u_player.line_count());
    join
    wait (tap_done);
    @(negedge core_clk);
    finished = 1'b1;
    #1ns;

    if (status_out != 1)
      fail($sformatf("%0d status words left the decoder, wanted 1", status_out));
    if (words_out != 65)
      fail($sformatf("%0d valid words left the decoder, wanted 65", words_out));
    $display("reset_tb: %0d edges, outputs checked at %0d edges, %0d TDO bits, %0d words out",
             edge_number + 1, port_checks, tdo_bits, words_out);
    if (errors > 0) begin
      $display("RESET_TB FAIL (%0d errors)", errors);
      $fatal(1);
    end
    $display("RESET_TB PASS");
    $finish;
  end

endmodule
