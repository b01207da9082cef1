// Isolation check: the switched tiles' outputs go unknown while they are off
module isolation_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] ON_WAIT = 3'd0;
  localparam logic [2:0] RESET_HOLD = 3'd1;
  localparam logic [2:0] FULL = 3'd3;
  localparam logic [2:0] OFF_WAIT = 3'd5;
  localparam logic [2:0] OFF = 3'd6;

  // Edges run after the table, so that the last words and the status leave
  localparam int TAIL_EDGES = 240;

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
  logic         pwr_sw_good;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic [15:0]  scan_out;

  // Seen by the checker in the VCD
  logic checking = 1'b0;
  logic finished = 1'b0;

  string stimulus;
  string mode;
  string expected;
  int    table_lines;
  bit    full_seen = 1'b0;
  bit    forced = 1'b0;
  int    force_count = 0;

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
    .pwr_sw_good (pwr_sw_good),
    .in_data     (in_data)
  );

  fec_expected_checker u_expected (
    .strobe      (strobe),
    .edge_number (edge_number),
    .judge       (1'b1),
    .out_valid   (out_valid),
    .out_sow     (out_sow),
    .out_status  (out_status),
    .pwr_sw_req  (pwr_sw_req),
    .out_data    (out_data)
  );

  xcheck_probes u_probes ();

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

  // TAP held in Test-Logic-Reset with its clock running
  initial begin
    #100ns;
    trst_n = 1'b1;
  end

  always #20ns tck = ~tck;

  // The supply is off, or not yet good again, once the block has left full mode
  function automatic bit supply_off();
    return full_seen && dut.clamp_enable === 1'b1
           && (dut.power_state === OFF_WAIT || dut.power_state === OFF || dut.power_state === ON_WAIT);
  endfunction

  // Forces go on and off at falling edges, away from the registers' edges.
  // Modes: lowpower forces unknown values while the supply is off, full forces
  // them in full mode to show that the check can fail, ones forces ones and
  // reference forces nothing. The last two are compared register by register,
  // because an unknown value in a condition can look like 0 in RTL simulation.
  function automatic bit forcing();
    return mode == "lowpower" || mode == "ones";
  endfunction

  always @(negedge core_clk) begin
    if (dut.power_state === FULL)
      full_seen = 1'b1;
    if (mode == "full") begin
      if (!forced && dut.power_state === FULL && dut.full_windows_busy === 1'b1) begin
        u_probes.force_switched_outputs();
        forced = 1'b1;
        force_count++;
        checking = 1'b1;
        $display("isolation_tb: switched outputs forced in full mode after edge %0d", edge_number);
      end
    end else if (!forced && supply_off()) begin
      if (forcing())
        u_probes.force_switched_outputs();
      forced = 1'b1;
      force_count++;
      checking = 1'b1;
      $display("isolation_tb: supply off, check opened after edge %0d", edge_number);
    end else if (forced && dut.power_state === RESET_HOLD) begin
      if (forcing())
        u_probes.release_switched_outputs();
      forced = 1'b0;
      $display("isolation_tb: supply good, forces released after edge %0d", edge_number);
    end else if (!forced) begin
      checking = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("isolation_tb: no +stimulus=FILE");
      $fatal(1);
    end
    if (!$value$plusargs("mode=%s", mode))
      mode = "lowpower";
    if (mode != "lowpower" && mode != "full" && mode != "ones" && mode != "reference") begin
      $display("isolation_tb: unknown mode %s", mode);
      $fatal(1);
    end
    if (mode == "ones")
      u_probes.fill = 1'b1;

    $dumpfile("isolation.vcd");
    $dumpvars(0, checking, finished);
    u_probes.dump_design();

    // The player and the checker clear their own state at time 0
    #0.1ns;
    table_lines = u_player.load(stimulus);
    if (table_lines <= 0)
      $fatal(1);
    if ($value$plusargs("expected=%s", expected) && u_expected.load(expected) <= 0)
      $fatal(1);
    u_player.start();

    wait (edge_number == table_lines + TAIL_EDGES);
    @(negedge core_clk);
    finished = 1'b1;
    #1ns;
    if (force_count == 0) begin
      $display("isolation_tb: the supply never went off");
      $fatal(1);
    end
    $display("isolation_tb: %0d edges, %0d checked periods, mode %s, forced value %b", edge_number + 1,
             force_count, mode, u_probes.fill);
    if (u_expected.loaded)
      $display("isolation_tb: outputs against the model: %0d edges compared, %0d differ",
               u_expected.compared, u_expected.mismatches);
    $finish;
  end

endmodule
