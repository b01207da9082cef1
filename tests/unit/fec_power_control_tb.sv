// Unit testbench of the power sequencer: every output change at its edge
module fec_power_control_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] ON_WAIT = 3'd0;
  localparam logic [2:0] RESET_HOLD = 3'd1;
  localparam logic [2:0] ARM = 3'd2;
  localparam logic [2:0] FULL = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] OFF_WAIT = 3'd5;
  localparam logic [2:0] OFF = 3'd6;

  // Figures of the power control document
  localparam int SYNC_EDGES = 2;
  localparam int RESET_EDGES = 16;
  localparam int OFF_EDGES = 64;
  localparam int FRAME = 32;

  logic       clk = 1'b0;
  logic       rst;
  logic       test_mode;
  logic       pwr_sw_good;
  logic       pwr_sw_req;
  logic       lowpower_request;
  logic       frame_start;
  logic       full_windows_busy;
  logic       lowpower_active;
  logic       clamp_enable;
  logic       switched_reset;
  logic       power_fault;
  logic [2:0] power_state;

  always #0.5 clk = ~clk;

  fec_power_control u_dut (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .pwr_sw_good       (pwr_sw_good),
    .pwr_sw_req        (pwr_sw_req),
    .lowpower_request  (lowpower_request),
    .frame_start       (frame_start),
    .full_windows_busy (full_windows_busy),
    .lowpower_active   (lowpower_active),
    .clamp_enable      (clamp_enable),
    .switched_reset    (switched_reset),
    .power_fault       (power_fault),
    .power_state       (power_state)
  );

  int passed = 0;
  int failed = 0;
  int seed = 1;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", cycle, what);
    end
  endtask

  // Edges are counted from the first; frame starts fall on multiples of 32
  always @(posedge clk)
    cycle <= cycle + 1;

  bit frames_on = 1'b0;

  always @(negedge clk)
    frame_start <= frames_on && (cycle + 1) % FRAME == 0;

  // Every output change is logged with the edge after which it was seen
  typedef struct {
    string name;
    int    value;
    int    at;
  } change_t;

  change_t changes[$];
  logic [7:0] last_outputs;

  function automatic logic [7:0] outputs();
    return {pwr_sw_req, lowpower_active, clamp_enable, switched_reset, power_fault, power_state};
  endfunction

  always @(negedge clk) begin
    logic [7:0] now;
    now = outputs();
    if (now[7] !== last_outputs[7])
      changes.push_back('{"pwr_sw_req", int'(now[7]), cycle});
    if (now[6] !== last_outputs[6])
      changes.push_back('{"lowpower_active", int'(now[6]), cycle});
    if (now[5] !== last_outputs[5])
      changes.push_back('{"clamp_enable", int'(now[5]), cycle});
    if (now[4] !== last_outputs[4])
      changes.push_back('{"switched_reset", int'(now[4]), cycle});
    if (now[3] !== last_outputs[3])
      changes.push_back('{"power_fault", int'(now[3]), cycle});
    if (now[2:0] !== last_outputs[2:0])
      changes.push_back('{"power_state", int'(now[2:0]), cycle});
    last_outputs = now;
  end

  // The next change of a signal at or after an edge must have this value at this edge
  task automatic expect_change(string name, int value, int at, int from);
    int seen;
    int seen_value;
    seen = -1;
    seen_value = -1;
    foreach (changes[i])
      if (seen < 0 && changes[i].name == name && changes[i].at >= from) begin
        seen = changes[i].at;
        seen_value = changes[i].value;
      end
    check(seen == at && seen_value == value,
          $sformatf("%s to %0d at edge %0d (seen %0d at edge %0d, looked from %0d)", name, value, at, seen_value, seen, from));
  endtask

  task automatic expect_quiet(string name, int from, int to);
    int count;
    count = 0;
    foreach (changes[i])
      if (changes[i].name == name && changes[i].at >= from && changes[i].at <= to)
        count++;
    check(count == 0, $sformatf("%s steady from edge %0d to %0d (%0d changes)", name, from, to, count));
  endtask

  task automatic wait_until(int edge_number);
    while (cycle < edge_number)
      @(negedge clk);
  endtask

  // pwr_sw_good changes just after an edge; the synchronizer output follows two edges later
  task automatic set_good(logic value, output int output_edge);
    @(posedge clk);
    #0.2;
    pwr_sw_good = value;
    output_edge = cycle + SYNC_EDGES;
  endtask

  // A level driven at the falling edge is first seen at the returned edge
  task automatic drive_at_next_edge(ref logic signal, input logic value, output int seen_at);
    @(negedge clk);
    signal = value;
    seen_at = cycle + 1;
  endtask

  function automatic int next_frame(int after);
    return (after / FRAME + 1) * FRAME;
  endfunction

  task automatic apply_reset(int edges, output int last_edge);
    @(negedge clk);
    rst = 1'b1;
    repeat (edges)
      @(negedge clk);
    rst = 1'b0;
    last_edge = cycle;
  endtask

  // From rst to FULL, with VDD_SW already good
  task automatic power_up_from_reset(string name);
    int last_reset;
    int output_edge;
    int arm_edge;
    int full_edge;
    apply_reset(1, last_reset);
    check(power_state == ON_WAIT && pwr_sw_req && clamp_enable && switched_reset && lowpower_active && !power_fault,
          $sformatf("%s: outputs after a one-edge reset", name));
    output_edge = last_reset + SYNC_EDGES;
    arm_edge = output_edge + 1 + RESET_EDGES;
    full_edge = next_frame(arm_edge);
    wait_until(full_edge + 2);
    expect_change("power_state", RESET_HOLD, output_edge + 1, last_reset + 1);
    expect_change("power_state", ARM, arm_edge, output_edge + 2);
    expect_change("switched_reset", 0, arm_edge, last_reset + 1);
    expect_change("clamp_enable", 0, arm_edge, last_reset + 1);
    expect_change("power_state", FULL, full_edge, arm_edge + 1);
    expect_change("lowpower_active", 0, full_edge, last_reset + 1);
  endtask

  // ON_WAIT at on_edge after OFF at off_edge, with VDD_SW still on: no wait for the supply
  task automatic expect_restart(int off_edge, int on_edge, int from);
    int arm_edge;
    int full_edge;
    arm_edge = on_edge + 1 + RESET_EDGES;
    full_edge = next_frame(arm_edge);
    wait_until(full_edge + 2);
    expect_change("power_state", ON_WAIT, on_edge, off_edge + 1);
    expect_change("pwr_sw_req", 1, on_edge, from);
    expect_change("power_state", RESET_HOLD, on_edge + 1, on_edge + 1);
    expect_change("power_state", ARM, arm_edge, on_edge + 2);
    expect_change("switched_reset", 0, arm_edge, from);
    expect_change("clamp_enable", 0, arm_edge, from);
    expect_change("power_state", FULL, full_edge, arm_edge + 1);
    expect_change("lowpower_active", 0, full_edge, from);
  endtask

  initial begin
    int output_edge;
    int edge_number;
    int last_reset;
    int hold_edge;
    int arm_edge;
    int full_edge;
    int drain_edge;
    int off_edge;
    int blip_edge;
    int wait_edge;
    int rise_edge;

    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));

    rst = 1'b1;
    test_mode = 1'b0;
    pwr_sw_good = 1'b0;
    lowpower_request = 1'b0;
    full_windows_busy = 1'b0;
    frame_start = 1'b0;
    repeat (3)
      @(negedge clk);
    rst = 1'b0;
    last_reset = cycle;
    @(negedge clk);

    // After reset
    check(!$isunknown(outputs()), "no output unknown after reset");
    check(power_state == ON_WAIT, "reset state is ON_WAIT");
    check(pwr_sw_req == 1'b1, "reset requests VDD_SW");
    check(clamp_enable == 1'b1, "reset closes the clamps");
    check(switched_reset == 1'b1, "reset holds the switched reset");
    check(lowpower_active == 1'b1, "reset starts in low-power mode");
    check(power_fault == 1'b0, "no power fault after reset");
    repeat (20)
      @(negedge clk);
    expect_quiet("power_state", last_reset + 1, cycle);

    // Power-up: RESET_HOLD, 16 edges of switched reset, ARM, FULL at the next frame
    frames_on = 1'b1;
    set_good(1'b1, output_edge);
    hold_edge = output_edge + 1;
    arm_edge = hold_edge + RESET_EDGES;
    full_edge = next_frame(arm_edge);
    wait_until(full_edge + 40);
    expect_change("power_state", RESET_HOLD, hold_edge, output_edge - 1);
    expect_change("power_state", ARM, arm_edge, hold_edge + 1);
    expect_change("switched_reset", 0, arm_edge, output_edge - 1);
    expect_change("clamp_enable", 0, arm_edge, output_edge - 1);
    expect_change("power_state", FULL, full_edge, arm_edge + 1);
    expect_change("lowpower_active", 0, full_edge, output_edge - 1);
    expect_quiet("pwr_sw_req", last_reset + 1, cycle);
    expect_quiet("power_state", full_edge + 1, cycle);

    // Entry: DRAIN at a frame start, OFF_WAIT when no full window is left
    full_windows_busy = 1'b1;
    drive_at_next_edge(lowpower_request, 1'b1, edge_number);
    drain_edge = next_frame(edge_number - 1);
    wait_until(drain_edge + $urandom_range(3, 80));
    expect_change("power_state", DRAIN, drain_edge, edge_number);
    expect_change("lowpower_active", 1, drain_edge, edge_number);
    drive_at_next_edge(full_windows_busy, 1'b0, edge_number);
    wait_until(edge_number + 10);
    expect_change("power_state", OFF_WAIT, edge_number, drain_edge + 1);
    expect_change("clamp_enable", 1, edge_number, drain_edge + 1);
    expect_change("switched_reset", 1, edge_number, drain_edge + 1);
    expect_change("pwr_sw_req", 0, edge_number, drain_edge + 1);
    expect_quiet("power_fault", full_edge, cycle);

    // Minimum off time counts from the synchronizer output. The wait keeps its
    // fall within 63 edges of OFF_WAIT, because 64 edges at the high level also end it.
    repeat ($urandom_range(1, 50))
      @(negedge clk);
    set_good(1'b0, output_edge);
    off_edge = output_edge + OFF_EDGES;
    wait_until(off_edge + 40);
    expect_change("power_state", OFF, off_edge, edge_number + 1);

    // Exit when the request falls
    drive_at_next_edge(lowpower_request, 1'b0, edge_number);
    wait_until(edge_number + 2);
    expect_change("pwr_sw_req", 1, edge_number, off_edge + 1);
    expect_change("power_state", ON_WAIT, edge_number, off_edge + 1);
    repeat ($urandom_range(1, 40))
      @(negedge clk);
    set_good(1'b1, output_edge);
    hold_edge = output_edge + 1;
    arm_edge = hold_edge + RESET_EDGES;
    full_edge = next_frame(arm_edge);
    wait_until(full_edge + 40);
    expect_change("power_state", RESET_HOLD, hold_edge, edge_number + 1);
    expect_change("switched_reset", 0, arm_edge, edge_number + 1);
    expect_change("power_state", FULL, full_edge, arm_edge + 1);

    // Unexpected fall in FULL
    set_good(1'b0, output_edge);
    wait_until(output_edge + OFF_EDGES + 10);
    expect_change("clamp_enable", 1, output_edge, full_edge + 1);
    expect_change("power_state", OFF_WAIT, output_edge + 1, full_edge + 1);
    expect_change("power_fault", 1, output_edge + 1, full_edge + 1);
    expect_change("power_fault", 0, output_edge + 2, output_edge + 2);
    expect_change("switched_reset", 1, output_edge + 1, full_edge + 1);
    expect_change("pwr_sw_req", 0, output_edge + 1, full_edge + 1);
    expect_change("lowpower_active", 1, output_edge + 1, full_edge + 1);
    expect_change("power_state", OFF, output_edge + OFF_EDGES, output_edge + 2);
    expect_change("power_state", ON_WAIT, output_edge + OFF_EDGES + 1, output_edge + OFF_EDGES + 1);
    expect_change("pwr_sw_req", 1, output_edge + OFF_EDGES + 1, output_edge + 2);

    // Fall during RESET_HOLD: no fault
    set_good(1'b1, output_edge);
    hold_edge = output_edge + 1;
    wait_until(hold_edge + $urandom_range(0, 12));
    set_good(1'b0, output_edge);
    wait_until(output_edge + 5);
    expect_change("power_state", OFF_WAIT, output_edge + 1, hold_edge + 1);
    expect_change("pwr_sw_req", 0, output_edge + 1, hold_edge + 1);
    expect_quiet("power_fault", hold_edge, cycle);
    expect_quiet("clamp_enable", hold_edge, cycle);
    expect_quiet("switched_reset", hold_edge, cycle);
    wait_until(output_edge + OFF_EDGES + 5);
    expect_change("power_state", OFF, output_edge + OFF_EDGES, output_edge + 2);
    expect_change("power_state", ON_WAIT, output_edge + OFF_EDGES + 1, output_edge + OFF_EDGES + 1);

    // Fall during ARM: the clamps close again, no fault
    frames_on = 1'b0;
    set_good(1'b1, output_edge);
    arm_edge = output_edge + 1 + RESET_EDGES;
    wait_until(arm_edge + 10);
    check(power_state == ARM, "ARM waits for a frame start");
    set_good(1'b0, output_edge);
    wait_until(output_edge + 5);
    expect_change("clamp_enable", 1, output_edge, arm_edge + 1);
    expect_change("switched_reset", 1, output_edge + 1, arm_edge + 1);
    expect_change("power_state", OFF_WAIT, output_edge + 1, arm_edge + 1);
    expect_quiet("power_fault", arm_edge, cycle);
    wait_until(output_edge + OFF_EDGES + 5);

    // Fall during DRAIN: fault
    frames_on = 1'b1;
    full_windows_busy = 1'b1;
    set_good(1'b1, output_edge);
    full_edge = next_frame(output_edge + 1 + RESET_EDGES);
    wait_until(full_edge + 3);
    check(power_state == FULL, "FULL after ARM");
    drive_at_next_edge(lowpower_request, 1'b1, edge_number);
    drain_edge = next_frame(edge_number - 1);
    wait_until(drain_edge + 7);
    check(power_state == DRAIN, "DRAIN while full windows are busy");
    set_good(1'b0, output_edge);
    wait_until(output_edge + 5);
    expect_change("clamp_enable", 1, output_edge, drain_edge + 1);
    expect_change("power_fault", 1, output_edge + 1, drain_edge + 1);
    expect_change("power_state", OFF_WAIT, output_edge + 1, drain_edge + 1);

    // A blip of VDD_SW in OFF_WAIT starts the off time again
    full_windows_busy = 1'b0;
    wait_until(output_edge + $urandom_range(2, 60));
    set_good(1'b1, blip_edge);
    wait_until(blip_edge + 3);
    set_good(1'b0, output_edge);
    wait_until(output_edge + OFF_EDGES + 5);
    expect_change("power_state", OFF, output_edge + OFF_EDGES, blip_edge);
    check(power_state == OFF, "OFF holds while low power is requested");

    // Test mode opens the clamps and passes rst to the switched reset
    @(negedge clk);
    test_mode = 1'b1;
    #0.1;
    check(clamp_enable == 1'b0, "test mode opens the clamps");
    check(switched_reset == 1'b0, "test mode: switched reset follows rst low");
    rst = 1'b1;
    #0.1;
    check(switched_reset == 1'b1, "test mode: switched reset follows rst high");
    @(negedge clk);
    rst = 1'b0;
    #0.1;
    check(switched_reset == 1'b0, "test mode: switched reset follows rst again");
    check(clamp_enable == 1'b0, "test mode keeps the clamps open after reset");
    test_mode = 1'b0;
    #0.1;
    check(clamp_enable == 1'b1, "clamps close when test mode ends");

    // A one-edge reset in FULL, and the power-up after it
    lowpower_request = 1'b0;
    set_good(1'b1, output_edge);
    wait_until(output_edge + 1);
    power_up_from_reset("power-up");
    power_up_from_reset("reset in FULL");

    // From here the regulator leaves VDD_SW on after the request falls (pwr_sw_good stays 1)

    // Low power requested: OFF after 64 edges at the high level, held while requested
    full_windows_busy = 1'b1;
    drive_at_next_edge(lowpower_request, 1'b1, edge_number);
    drain_edge = next_frame(edge_number - 1);
    wait_until(drain_edge + $urandom_range(1, 40));
    drive_at_next_edge(full_windows_busy, 1'b0, wait_edge);
    off_edge = wait_edge + OFF_EDGES;
    wait_until(off_edge + $urandom_range(2, 50));
    expect_change("power_state", DRAIN, drain_edge, edge_number);
    expect_change("power_state", OFF_WAIT, wait_edge, drain_edge + 1);
    expect_change("pwr_sw_req", 0, wait_edge, drain_edge + 1);
    expect_change("clamp_enable", 1, wait_edge, drain_edge + 1);
    expect_change("switched_reset", 1, wait_edge, drain_edge + 1);
    expect_change("power_state", OFF, off_edge, wait_edge + 1);
    expect_quiet("pwr_sw_req", wait_edge + 1, off_edge);
    expect_quiet("lowpower_active", wait_edge + 1, off_edge);
    expect_quiet("clamp_enable", wait_edge + 1, off_edge);
    expect_quiet("switched_reset", wait_edge + 1, off_edge);
    expect_quiet("power_fault", drain_edge, off_edge);
    check(power_state == OFF && !pwr_sw_req, "OFF holds with VDD_SW on while low power is requested");
    drive_at_next_edge(lowpower_request, 1'b0, edge_number);
    expect_restart(off_edge, edge_number, wait_edge + 1);

    // Request withdrawn in OFF_WAIT: OFF still 64 edges after OFF_WAIT, then ON_WAIT
    full_windows_busy = 1'b1;
    drive_at_next_edge(lowpower_request, 1'b1, edge_number);
    drain_edge = next_frame(edge_number - 1);
    wait_until(drain_edge + $urandom_range(1, 40));
    drive_at_next_edge(full_windows_busy, 1'b0, wait_edge);
    off_edge = wait_edge + OFF_EDGES;
    wait_until(wait_edge + $urandom_range(1, 61));
    drive_at_next_edge(lowpower_request, 1'b0, edge_number);
    expect_restart(off_edge, off_edge + 1, wait_edge + 1);
    expect_change("power_state", OFF_WAIT, wait_edge, drain_edge + 1);
    expect_change("power_state", OFF, off_edge, wait_edge + 1);
    expect_change("pwr_sw_req", 0, wait_edge, drain_edge + 1);

    // Short fall in FULL that the regulator does not follow: the supply is switched back on
    full_windows_busy = 1'b1;
    wait_until(cycle + $urandom_range(1, 40));
    set_good(1'b0, output_edge);
    repeat ($urandom_range(0, 2))
      @(posedge clk);
    set_good(1'b1, rise_edge);
    off_edge = rise_edge + OFF_EDGES;
    full_windows_busy = 1'b0;
    expect_restart(off_edge, off_edge + 1, output_edge + 2);
    expect_change("clamp_enable", 1, output_edge, output_edge - 2);
    expect_change("power_state", OFF_WAIT, output_edge + 1, output_edge - 2);
    expect_change("power_fault", 1, output_edge + 1, output_edge - 2);
    expect_change("power_fault", 0, output_edge + 2, output_edge + 2);
    expect_change("pwr_sw_req", 0, output_edge + 1, output_edge - 2);
    expect_change("switched_reset", 1, output_edge + 1, output_edge - 2);
    expect_change("lowpower_active", 1, output_edge + 1, output_edge - 2);
    expect_change("power_state", OFF, off_edge, output_edge + 2);
    expect_quiet("power_fault", output_edge + 3, cycle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fec_power_control_tb failed");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "fec_power_control_tb watchdog");
  end
endmodule
