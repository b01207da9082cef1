// Unit testbench of the TAP and memory BIST, with all 56 wrappers and macro models
module fec_test_control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Instructions and figures of the test access document
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int STATUS_LENGTH = 58;
  localparam int COMMANDS = 641;
  localparam int DONE_EDGE = 645;
  localparam int RUN_SYNC_EDGES = 3;
  localparam int READ_IDLE = 7;
  localparam int READ_EARLY_IDLE = 4;
  localparam realtime TRST_LOW = 40.0ns;

  // IDCODE fields for this bench only, to see each field land in its place
  localparam logic [3:0] VERSION = 4'hA;
  localparam logic [15:0] PART = 16'h5C3E;
  localparam logic [10:0] MANUFACTURER = 11'h4B7;

  realtime tck_half = 20.0ns;

  logic clk = 1'b0;
  logic rst;
  logic tck = 1'b0;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic bist_active;
  logic [15:0] bist_command;
  logic [55:0] bist_fail;

  always #0.5 clk = ~clk;

  fec_test_control #(
    .IDCODE_VERSION      (VERSION),
    .IDCODE_PART         (PART),
    .IDCODE_MANUFACTURER (MANUFACTURER)
  ) u_test_control (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk),
    .rst          (rst),
    .bist_active  (bist_active),
    .bist_command (bist_command),
    .bist_fail    (bist_fail)
  );

  // Memories with idle functional ports
  for (genvar b = 0; b < 32; b++) begin : gen_bank
    logic [45:0] read_data;
    fec_sram_32x46 u_bank (
      .clk           (clk),
      .read_enable   (1'b0),
      .read_address  (5'd0),
      .read_data     (read_data),
      .write_enable  (1'b0),
      .write_address (5'd0),
      .write_data    (46'd0),
      .write_mask    (46'd0),
      .bist_active   (bist_active),
      .bist_command  (bist_command),
      .bist_fail     (bist_fail[b])
    );
  end

  for (genvar c = 0; c < 24; c++) begin : gen_codeword
    logic [63:0] read_data;
    fec_sram_64x64 u_codeword (
      .clk           (clk),
      .read_enable   (1'b0),
      .read_address  (6'd0),
      .read_data     (read_data),
      .write_enable  (1'b0),
      .write_address (6'd0),
      .write_data    (64'd0),
      .write_mask    (64'd0),
      .bist_active   (bist_active),
      .bist_command  (bist_command),
      .bist_fail     (bist_fail[32 + c])
    );
  end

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

  // Core edges and BIST activity
  int cycle = 0;
  int active_rise = -1;
  int active_fall = -1;
  int done_rise = -1;
  logic [15:0] commands[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bist_active)
      commands.push_back(bist_command);
  end

  logic last_active = 1'b0;
  logic last_done = 1'b0;

  always @(negedge clk) begin
    if (bist_active === 1'b1 && last_active !== 1'b1)
      active_rise = cycle;
    if (bist_active === 1'b0 && last_active === 1'b1)
      active_fall = cycle;
    if (u_test_control.u_mbist.done === 1'b1 && last_done !== 1'b1)
      done_rise = cycle;
    last_active = bist_active;
    last_done = u_test_control.u_mbist.done;
  end

  // Expected command of march step n, from the element table of the document
  function automatic logic [15:0] march_command(int n);
    int element;
    int index;
    bit descending;
    bit read;
    bit write;
    bit polarity;
    bit stripe;
    bit mask_stripe;
    bit mask_odd;
    logic [15:0] word;
    element = n / 64;
    index = n % 64;
    descending = element == 3 || element == 4;
    read = element != 0;
    write = element != 9;
    polarity = element inside {0, 2, 4, 6, 7, 8};
    stripe = element inside {6, 8};
    mask_stripe = element inside {5, 6, 7, 8};
    mask_odd = element inside {6, 7};
    word = '0;
    word[5:0] = 6'(descending ? 63 - index : index);
    word[6] = read;
    word[7] = write;
    word[8] = polarity;
    word[9] = stripe;
    word[10] = mask_stripe;
    word[11] = mask_odd;
    return word;
  endfunction

  // TAP host: TMS and TDI change while TCK is low, TDO is taken before the rise
  task automatic tap_cycle(input logic mode, input logic data, output logic sampled);
    tms = mode;
    tdi = data;
    #(tck_half);
    sampled = tdo;
    tck = 1'b1;
    #(tck_half);
    tck = 1'b0;
  endtask

  task automatic tap_mode(input logic mode);
    logic unused;
    tap_cycle(mode, 1'b0, unused);
  endtask

  task automatic tap_idle(int cycles);
    repeat (cycles)
      tap_mode(1'b0);
  endtask

  task automatic tap_reset_by_mode();
    repeat (5)
      tap_mode(1'b1);
    tap_mode(1'b0);
  endtask

  // From Run-Test/Idle through a scan back to Run-Test/Idle, least significant bit first
  task automatic tap_scan(input bit instruction, input logic [63:0] data_in, input int length,
                          output logic [63:0] data_out);
    logic sampled;
    data_out = '0;
    tap_mode(1'b1);
    if (instruction)
      tap_mode(1'b1);
    tap_mode(1'b0);
    tap_mode(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_mode(1'b1);
    tap_mode(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out_bits;
    tap_scan(1'b1, 64'(code), 4, out_bits);
    captured = out_bits[3:0];
  endtask

  task automatic read_status(output logic done, output logic pass, output logic [55:0] fail_map);
    logic [3:0] captured;
    logic [63:0] out_bits;
    load_instruction(MBIST_STATUS, captured);
    tap_scan(1'b0, '0, STATUS_LENGTH, out_bits);
    done = out_bits[0];
    pass = out_bits[1];
    fail_map = out_bits[57:2];
  endtask

  task automatic read_idcode(output logic [31:0] value);
    logic [63:0] out_bits;
    tap_scan(1'b0, '0, 32, out_bits);
    value = out_bits[31:0];
  endtask

  task automatic start_bist();
    logic [3:0] captured;
    commands.delete();
    active_rise = -1;
    active_fall = -1;
    done_rise = -1;
    load_instruction(MBIST_START, captured);
  endtask

  // A run takes 645 core cycles, about 17 tck cycles
  task automatic wait_bist();
    tap_idle(20);
  endtask

  task automatic check_run(string name, logic [55:0] expected_map);
    logic done;
    logic pass;
    logic [55:0] fail_map;
    bit stream_ok;
    read_status(done, pass, fail_map);
    check(done === 1'b1, $sformatf("%s: done", name));
    check(pass === (expected_map == '0), $sformatf("%s: pass is %0b", name, expected_map == '0));
    check(fail_map === expected_map, $sformatf("%s: fail map %h (expected %h)", name, fail_map, expected_map));
    check(active_fall - active_rise == COMMANDS, $sformatf("%s: BIST active for %0d edges", name, active_fall - active_rise));
    check(done_rise - active_rise == DONE_EDGE, $sformatf("%s: done %0d edges after the start", name, done_rise - active_rise));
    stream_ok = commands.size() == COMMANDS && commands[0] == 16'h1000;
    for (int n = 0; n < COMMANDS - 1 && stream_ok; n++)
      if (commands[n + 1] != march_command(n)) begin
        stream_ok = 1'b0;
        $display("command %0d is %h, expected %h", n, commands[n + 1], march_command(n));
      end
    check(stream_ok, $sformatf("%s: command stream of %0d words follows the march table", name, commands.size()));
  endtask

  task automatic core_reset(int edges);
    @(negedge clk);
    rst = 1'b1;
    repeat (edges)
      @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    logic [31:0] idcode_value;
    logic [63:0] out_bits;
    logic [3:0] captured;
    logic done;
    logic pass;
    logic [55:0] fail_map;
    int reset_edge;

    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));

    // Power-up with both resets, tck stopped and a stray request in the TAP.
    // trst_n falls after time 0 so that a simulation from a random start sees an edge.
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    rst = 1'b1;
    #0.1ns;
    trst_n = 1'b0;
    u_test_control.u_tap.mbist_run = 1'b1;
    #(0.01ns * $urandom_range(60));
    repeat (4)
      @(negedge clk);
    commands.delete();
    rst = 1'b0;
    repeat (100)
      @(negedge clk);
    check(bist_active === 1'b0 && commands.size() == 0, "no BIST from a stray request while trst_n is low");
    trst_n = 1'b1;
    repeat (100)
      @(negedge clk);
    check(bist_active === 1'b0 && commands.size() == 0, "no BIST from a stray request before tck runs");
    repeat (2)
      tap_mode(1'b1);
    tap_mode(1'b0);
    check(u_test_control.run_request === 1'b0, "two tck edges clear the stray request");
    check(!$isunknown({tdo, bist_active, bist_command}), "no control output unknown after reset");
    check(bist_active === 1'b0 && bist_command === 16'd0, "BIST idle after reset");

    // IDCODE is the instruction after reset
    read_idcode(idcode_value);
    check(idcode_value === {VERSION, PART, MANUFACTURER, 1'b1}, $sformatf("IDCODE %h", idcode_value));

    // Instruction capture and BYPASS
    load_instruction(BYPASS, captured);
    check(captured === IR_CAPTURE, $sformatf("IR captures %b", captured));
    tap_scan(1'b0, 64'hDEAD_BEEF_0123_4567, 40, out_bits);
    check(out_bits[39:0] === {64'hDEAD_BEEF_0123_4567, 1'b0}[39:0], "BYPASS delays by one bit after a captured 0");
    load_instruction(4'b0110, captured);
    tap_scan(1'b0, 64'h0F0F, 16, out_bits);
    check(out_bits[15:0] === 16'h1E1E, "an unused code selects the bypass register");

    // Status before any run
    read_status(done, pass, fail_map);
    check(done === 1'b0 && pass === 1'b0 && fail_map === '0, "status is zero before the first run");

    // A clean run
    start_bist();
    wait_bist();
    check_run("clean run", '0);

    // Capture-DR of the status 17 tck edges after the start is too early, 20 is enough
    start_bist();
    tap_idle(READ_EARLY_IDLE);
    read_status(done, pass, fail_map);
    check(done === 1'b0, "status 17 edges after the start shows no result yet");
    tap_idle(20);
    start_bist();
    tap_idle(READ_IDLE);
    read_status(done, pass, fail_map);
    check(done === 1'b1 && pass === 1'b1, "status 20 edges after the start shows the result");

    // MBIST_START left current runs once, and a status read in between allows the next run
    start_bist();
    wait_bist();
    check(active_rise >= 0, "a new MBIST_START after a status read starts a run");
    tap_idle(40);
    check(commands.size() == COMMANDS, "a current MBIST_START runs only once");
    read_status(done, pass, fail_map);
    check(done === 1'b1 && pass === 1'b1, "status after the second run");

    // Faults: a corrupted bank word, a codeword mask stuck at one, a bank mask bit stuck at zero
    start_bist();
    wait (active_rise >= 0);
    wait (cycle == active_rise + 70);
    gen_bank[5].u_bank.u_macro.memory[17][9] = 1'b1;
    force gen_codeword[13].u_codeword.u_macro.wmask_in = '1;
    force gen_bank[30].u_bank.u_macro.wmask_in = 46'h3FFF_FFFF_FF7F;
    wait_bist();
    release gen_codeword[13].u_codeword.u_macro.wmask_in;
    release gen_bank[30].u_bank.u_macro.wmask_in;
    check_run("faulty run", (56'd1 << 5) | (56'd1 << 30) | (56'd1 << 45));

    // The next run clears the flags
    start_bist();
    wait_bist();
    check_run("clean run after faults", '0);

    // Core reset in mid-run: the run stops, then starts again from the pending request
    start_bist();
    wait (active_rise >= 0);
    wait (cycle == active_rise + 300);
    core_reset(1);
    reset_edge = cycle;
    @(negedge clk);
    check(bist_active === 1'b0 && bist_command === 16'd0, "a one-cycle core reset stops BIST at its edge");
    check(u_test_control.u_mbist.done === 1'b0, "core reset clears done");
    active_rise = -1;
    commands.delete();
    wait (active_rise >= 0);
    check(active_rise == reset_edge + RUN_SYNC_EDGES,
          $sformatf("BIST starts again %0d edges after the reset edge", active_rise - reset_edge));
    wait_bist();
    check_run("run after a core reset", '0);

    // TAP reset in mid-run: the run finishes, the TAP answers from the third tck edge
    start_bist();
    wait (active_rise >= 0);
    #2ns;
    trst_n = 1'b0;
    #(TRST_LOW);
    trst_n = 1'b1;
    tap_mode(1'b0);
    tap_mode(1'b1);
    tap_mode(1'b0);
    read_idcode(idcode_value);
    check(idcode_value === {VERSION, PART, MANUFACTURER, 1'b1}, "IDCODE in the first scan after a minimum TAP reset");
    wait_bist();
    check_run("run across a TAP reset", '0);

    // Five TMS ones reset the TAP and withdraw the request
    load_instruction(BYPASS, captured);
    start_bist();
    wait (active_rise >= 0);
    tap_reset_by_mode();
    check(u_test_control.run_request === 1'b0, "Test-Logic-Reset withdraws the run request");
    wait_bist();
    check_run("run across Test-Logic-Reset", '0);

    // Both resets together in mid-run, each at its minimum
    start_bist();
    wait (active_rise >= 0);
    wait (cycle == active_rise + 100);
    trst_n = 1'b0;
    fork
      core_reset(1);
      #(TRST_LOW);
    join
    trst_n = 1'b1;
    commands.delete();
    tap_mode(1'b0);
    tap_mode(1'b0);
    tap_mode(1'b0);
    tap_idle(40);
    check(bist_active === 1'b0 && commands.size() == 0, "both resets stop BIST and withdraw the request");
    read_status(done, pass, fail_map);
    check(done === 1'b0, "status shows no result after both resets");
    start_bist();
    wait_bist();
    check_run("run after both resets", '0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fec_test_control_tb failed");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "fec_test_control_tb watchdog");
  end
endmodule
