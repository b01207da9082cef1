// TAP, memory BIST controller and the crossings between tck and core_clk
module fec_test_control #(
  parameter logic [3:0]  IDCODE_VERSION      = 4'h0,
  parameter logic [15:0] IDCODE_PART         = 16'h0000,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk,
  input  logic        rst,
  output logic        bist_active,
  output logic [15:0] bist_command,
  input  logic [55:0] bist_fail
);
  logic        tap_reset;
  logic        run_request;
  logic        tap_reset_seen;
  logic        run_requested;
  logic        run;
  logic        done;
  logic        done_tck;
  logic        pass;
  logic [55:0] fail_map;

  // The TAP stays out of the scan chains, so its reset needs no test bypass
  fec_reset_sync u_tap_reset_sync (
    .clk         (tck),
    .rst_n_async (trst_n),
    .test_mode   (1'b0),
    .rst         (tap_reset)
  );

  fec_tap #(
    .IDCODE_VERSION      (IDCODE_VERSION),
    .IDCODE_PART         (IDCODE_PART),
    .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck            (tck),
    .rst            (tap_reset),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_run      (run_request),
    .mbist_done     (done_tck),
    .mbist_pass     (pass),
    .mbist_fail_map (fail_map)
  );

  // tck to core_clk. The TAP's registers reset only at tck edges, so a request
  // left by power-up or by a reset with tck stopped is ignored until the TAP
  // reset has ended, which it cannot do without two tck edges.
  fec_sync #(.WIDTH(2)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   ({tap_reset, run_request}),
    .q   ({tap_reset_seen, run_requested})
  );

  assign run = run_requested & ~tap_reset_seen;

  fec_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .bist_active  (bist_active),
    .bist_command (bist_command),
    .bist_fail    (bist_fail),
    .done         (done),
    .pass         (pass),
    .fail_map     (fail_map)
  );

  // core_clk to tck, with pass and the fail map held while done is high
  fec_sync #(.WIDTH(1)) u_done_sync (
    .clk (tck),
    .rst (tap_reset),
    .d   (done),
    .q   (done_tck)
  );
endmodule
