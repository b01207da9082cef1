// Top-level testbench of pichincha_fec, one run per +test=NAME
module pichincha_fec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_LIMIT = 20;

  // TAP instructions and registers
  localparam int          IR_LENGTH      = 4;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [3:0]  MBIST_START    = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS   = 4'b1001;
  localparam logic [3:0]  BYPASS         = 4'b1111;
  localparam logic [3:0]  UNUSED_CODE    = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h0000_0001;
  localparam int          STATUS_LENGTH  = 58;
  localparam realtime     TAP_RESET_TIME = 40.0ns;
  localparam realtime     TCK_PERIOD     = 40.0ns;
  localparam int          BIST_CYCLES    = 645;
  localparam int          STATUS_CAPTURE = 13;
  localparam int          CORE_RESET     = 4;

  real   period_ns;
  string test_name;
  string case_root;
  int    bench_errors;
  bit    vectors_used;
  int    run_edges;

  logic core_clk;
  logic strobe;
  int   edge_number;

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
  logic         table_supply_good;
  logic         regulator_good;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         judge;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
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

  fec_expected_checker u_expected (
    .strobe      (strobe),
    .edge_number (edge_number),
    .judge       (judge),
    .out_valid   (out_valid),
    .out_sow     (out_sow),
    .out_status  (out_status),
    .pwr_sw_req  (pwr_sw_req),
    .out_data    (out_data)
  );

  fec_port_monitor u_monitor (
    .core_clk    (core_clk),
    .strobe      (strobe),
    .edge_number (edge_number),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sow      (in_sow),
    .in_cfg      (in_cfg),
    .in_data     (in_data),
    .pwr_sw_good (pwr_sw_good),
    .out_valid   (out_valid),
    .out_sow     (out_sow),
    .out_status  (out_status),
    .out_data    (out_data),
    .pwr_sw_req  (pwr_sw_req),
    .judge       (judge)
  );

  fec_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  assign scan_en     = 1'b0;
  assign test_mode   = 1'b0;
  assign scan_in     = '0;
  assign pwr_sw_good = vectors_used ? table_supply_good : regulator_good;

  // Core clock, with a strobe a quarter period after each rising edge
  initial begin
    core_clk    = 1'b0;
    strobe      = 1'b0;
    edge_number = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns * 0.5);
      edge_number++;
      core_clk = 1'b1;
      #(period_ns * 0.25);
      strobe = 1'b1;
      #(period_ns * 0.25);
      strobe   = 1'b0;
      core_clk = 1'b0;
    end
  end

  // Regulator for runs without a table: VDD_SW follows the request about 40 ns later
  initial regulator_good = 1'b0;
  always @(pwr_sw_req)
    regulator_good <= #40.3ns (pwr_sw_req === 1'b1);

  function automatic void fail(string text);
    bench_errors++;
    $display("bench: %s", text);
  endfunction

  function automatic int total_errors();
    return bench_errors + u_monitor.errors + u_expected.mismatches;
  endfunction

  // TAP checks

  task automatic read_idcode(string when);
    logic [63:0] captured;
    u_tap.clock_mode(1'b0);
    u_tap.shift_data('0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after %s, wanted %h", captured[31:0], when, IDCODE_VALUE));
  endtask

  // The TAP leaves reset at the third TCK edge after trst_n rises
  task automatic tap_reset();
    u_tap.pulse_reset(TAP_RESET_TIME);
    repeat (3)
      u_tap.clock_mode(1'b1);
  endtask

  task automatic tap_reset_and_read(string when);
    u_tap.pulse_reset(TAP_RESET_TIME);
    u_tap.clock_mode(1'b1);
    u_tap.clock_mode(1'b1);
    read_idcode(when);
  endtask

  // Edges of the table's traffic and of its core resets
  function automatic void traffic_span(output int first, output int last);
    first = -1;
    last  = -1;
    for (int n = 0; n < u_player.line_count(); n++) begin
      if (u_player.lines[n].valid === 1'b1) begin
        if (first < 0)
          first = n;
        last = n;
      end
    end
  endfunction

  function automatic int core_reset_start(int which);
    int seen = 0;
    for (int n = 1; n < u_player.line_count(); n++) begin
      if (u_player.lines[n].rst_n === 1'b0 && u_player.lines[n - 1].rst_n === 1'b1) begin
        if (seen == which)
          return n;
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic wait_edge(int number);
    while (edge_number < number)
      @(posedge core_clk);
  endtask

  // TAP resets in mid-traffic. The resets run also pulses trst_n with each rst_n and reads
  // IDCODE from the first TCK after one of them, while the next core reset goes by.
  task automatic tap_during_traffic();
    int first;
    int last;
    int resets[$];
    int start;

    #(period_ns * 0.37);
    tap_reset();

    traffic_span(first, last);
    if (first < 0)
      return;
    for (int which = 0; which < 8; which++) begin
      start = core_reset_start(which);
      if (start > 0)
        resets.push_back(start);
    end

    if (test_name != "resets" || resets.size() == 0) begin
      wait_edge(first + (last - first) / 2);
      #(period_ns * 0.29);
      tap_reset();
      return;
    end

    foreach (resets[i]) begin
      wait_edge(resets[i] - 1);
      #(period_ns * 0.6);
      if (i == 1 || resets.size() == 1) begin
        tap_reset_and_read("a TAP reset together with rst_n");
        break;
      end
      tap_reset();
      if (i + 1 < resets.size()) begin
        wait_edge((resets[i] + resets[i + 1]) / 2);
        #(period_ns * 0.29);
        tap_reset();
      end
    end
  endtask

  task automatic run_vectors();
    string folder;
    int    stimulus_lines;
    int    expected_lines;

    folder         = {case_root, "/", test_name};
    stimulus_lines = u_player.load({folder, "/stimulus.txt"});
    expected_lines = u_expected.load({folder, "/expected.txt"});
    if (stimulus_lines <= 0 || expected_lines <= 0) begin
      fail($sformatf("no vectors for run %s in %s", test_name, folder));
      return;
    end
    vectors_used = 1'b1;
    run_edges    = stimulus_lines > expected_lines ? stimulus_lines : expected_lines;
    u_player.start();

    fork
      tap_during_traffic();
      begin
        wait_edge(run_edges);
        while (u_monitor.last_due_edge() >= edge_number && total_errors() < ERROR_LIMIT)
          @(posedge core_clk);
      end
    join

    if (u_expected.compared == 0)
      fail("no cycle of expected.txt was compared");
  endtask

  // Run requirements that the traffic must meet for its checks to mean something
  function automatic void check_coverage();
    if (u_monitor.windows_out == 0 && u_monitor.status_out == 0)
      fail("no window or status word left the decoder");
    if (test_name == "resets" && u_monitor.first_edge_accepts == 0)
      fail("no frame was offered at the first edge after a reset");
    if (test_name == "framing" && u_monitor.framing_seen == 0)
      fail("the traffic holds no framing error");
    if (test_name == "lowpower" && u_monitor.lowpower_windows == 0)
      fail("no window ran in low-power mode");
    if (test_name == "powerfault" && u_monitor.power_faults == 0)
      fail("the supply never fell while tiles 4 to 7 were in use");
  endfunction

  function automatic void report_figures();
    real gbps;
    $display("FIGURE cycles %0d", edge_number + 1);
    if (u_monitor.windows_out > 0)
      $display("FIGURE latency_cycles %0d", u_monitor.latency_max);
    if (test_name == "workload" && u_monitor.payload_words > 0) begin
      gbps = u_monitor.payload_words * 512.0
             / ((u_monitor.payload_last - u_monitor.payload_first + 1) * period_ns);
      $display("FIGURE throughput_gbps %0.1f", gbps);
    end
    $display("bench: %0d windows out (%0d in low-power mode), %0d status words, latency %0d to %0d (low-power %0d)",
             u_monitor.windows_out, u_monitor.lowpower_windows, u_monitor.status_out,
             u_monitor.latency_min, u_monitor.latency_max, u_monitor.lowpower_latency_max);
    $display("bench: %0d framing errors, %0d power faults, %0d first-edge accepts, %0d decode counter checks",
             u_monitor.framing_seen, u_monitor.power_faults, u_monitor.first_edge_accepts,
             u_monitor.decode_checks);
  endfunction

  // Watchdog
  initial begin
    realtime limit;
    #1ns;
    limit = 80us;
    if (test_name != "mbist")
      limit = (run_edges + 2000) * period_ns * 1ns + 20us;
    #(limit);
    fail($sformatf("watchdog at cycle %0d", edge_number));
    finish_run();
  end

  // Ends early once errors pile up, so that a broken design costs little time
  always @(posedge core_clk)
    if (total_errors() >= ERROR_LIMIT) begin
      $display("bench: stopping after %0d errors", total_errors());
      finish_run();
    end

  function automatic void finish_run();
    int count;
    count = total_errors();
    if (count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors, run %s)", count, test_name);
      $stop;
    end
  endfunction

  initial begin
    bench_errors = 0;
    vectors_used = 1'b0;
    run_edges    = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clean";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";

    if (test_name == "mbist")
      run_mbist();
    else
      run_vectors();

    if (total_errors() == 0)
      check_coverage();
    report_figures();
    finish_run();
  end

  // Memory BIST through the TAP

  task automatic load_instruction(logic [3:0] code, int pause_at = -1);
    logic [63:0] captured;
    u_tap.shift_instruction({60'b0, code}, IR_LENGTH, captured, pause_at);
    if (captured[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, wanted %b", captured[3:0], IR_CAPTURE));
  endtask

  // BYPASS captures 0 and passes TDI on one TCK later
  task automatic check_bypass(logic [3:0] code, string name);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = 64'h0000_0000_0000_01b5;
    load_instruction(code, 2);
    u_tap.shift_data(pattern, 10, captured);
    if (captured[9:0] !== {pattern[8:0], 1'b0})
      fail($sformatf("%s: %b shifted out of %b", name, captured[9:0], pattern[9:0]));
  endtask

  // The other TAP paths: both bypass codes, Pause and Exit2, Test-Logic-Reset by TMS
  task automatic check_tap_paths();
    logic [63:0] captured;
    check_bypass(BYPASS, "BYPASS");
    check_bypass(UNUSED_CODE, "an unused instruction");
    u_tap.reset_by_mode();
    u_tap.shift_data('0, 32, captured, 13);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after Test-Logic-Reset by TMS and a pause, wanted %h",
                     captured[31:0], IDCODE_VALUE));
  endtask

  task automatic read_bist_status(output logic [57:0] status);
    logic [63:0] captured;
    load_instruction(MBIST_STATUS);
    u_tap.shift_data('0, STATUS_LENGTH, captured);
    status = captured[57:0];
  endtask

  // Seven cycles in Run-Test/Idle put the status capture 20 TCK edges after the start
  task automatic run_bist(string when);
    logic [57:0] status;
    load_instruction(MBIST_START);
    u_tap.idle(7);
    read_bist_status(status);
    check_bist(status, when);
  endtask

  // A status read straight after the start captures 13 TCK edges later. While that is
  // shorter than the run, done is low and the register reads zero, also when the run
  // before left done high.
  task automatic run_bist_read_early(string when);
    logic [57:0] status;
    load_instruction(MBIST_START);
    read_bist_status(status);
    if (STATUS_CAPTURE * TCK_PERIOD < BIST_CYCLES * period_ns * 1ns && status !== '0)
      fail($sformatf("BIST %s: status %h at a capture %0d TCK edges after the start, wanted zero",
                     when, status, STATUS_CAPTURE));
    read_bist_status(status);
    check_bist(status, when);
  endtask

  function automatic void check_bist(logic [57:0] status, string when);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST %s: not done at the first status read", when));
    else if (status[1] !== 1'b1 || status[57:2] !== '0)
      fail($sformatf("BIST %s: pass %b, fail map %h", when, status[1], status[57:2]));
    else
      $display("bench: BIST %s passed, fail map zero", when);
  endfunction

  // The table grows while the run goes on: idle up to the first line not yet driven, then
  // the new lines.
  function automatic void table_from_now();
    int next;
    next = edge_number + 2;
    if (u_player.line_count() < next)
      u_player.append_idle(next - u_player.line_count());
  endfunction

  function automatic void codeword_traffic(int windows);
    logic [511:0] words[32];
    for (int i = 0; i < windows; i++) begin
      foreach (words[w])
        words[w] = (i % 2 == 0) ? '0 : '1;
      u_player.append_window(words);
    end
    foreach (words[w])
      words[w] = {16{$urandom()}};
    u_player.append_window(words);
    u_player.append_config(512'h2);
  endfunction

  // Reset at its minimum length and a window at the first edge that can take it
  function automatic void core_reset_and_traffic();
    table_from_now();
    u_player.append_reset(CORE_RESET);
    u_player.append_idle(2);
    codeword_traffic(3);
  endfunction

  task automatic wait_traffic_done();
    wait_edge(u_player.line_count());
    while (u_monitor.last_due_edge() >= edge_number)
      @(posedge core_clk);
    repeat (4)
      @(posedge core_clk);
  endtask

  // Each new run needs MBIST_START loaded after another instruction, here MBIST_STATUS
  task automatic run_mbist();
    logic [57:0] status;

    u_player.append_reset(6);
    u_player.append_idle(94);
    codeword_traffic(4);
    u_player.start();

    #(period_ns * 0.37);
    tap_reset_and_read("power-up");
    read_bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST status %h before any run, wanted zero", status));
    check_tap_paths();
    wait_traffic_done();

    run_bist("after traffic");
    run_bist_read_early("read early");

    // A TAP reset in mid-run lets the run finish
    load_instruction(MBIST_START);
    u_tap.idle(3);
    tap_reset_and_read("a TAP reset during BIST");
    read_bist_status(status);
    check_bist(status, "across a TAP reset");

    // A core reset in mid-run drops it, and the run starts again since MBIST_START stays current
    load_instruction(MBIST_START);
    u_tap.idle(3);
    table_from_now();
    u_player.append_reset(CORE_RESET);
    u_player.append_idle(1);
    u_tap.idle(20);
    read_bist_status(status);
    check_bist(status, "restarted after a core reset");

    core_reset_and_traffic();
    wait_traffic_done();
  endtask

endmodule
