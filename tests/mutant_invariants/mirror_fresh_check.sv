// Anchor mirror slots are read only after a clear that follows reset
//
// Bound into pichincha_fec. A clear counts when the schedule ordered it out of
// reset, that is when reset was low at the edge that set mirror_clear. The
// reads are the broadcast load at E2, the failure check and the bank engines'
// RMW writes, which copy two anchor bits of the slot into the bank word.
module mirror_fresh_check (
  input logic       clk,
  input logic       rst,
  input logic       mirror_clear,
  input logic [2:0] clear_slot,
  input logic       broadcast_load,
  input logic [2:0] broadcast_slot,
  input logic       fail_check,
  input logic [2:0] fail_slot
);
  logic [7:0] cleared;
  logic       reset_before;
  logic [31:0] rmw_read;
  logic [31:0][2:0] rmw_slot;
  int unsigned broadcasts = 0;
  int unsigned checks = 0;
  int unsigned flag_reads = 0;

  // RMW reads of every bank engine
  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    assign rmw_read[bank] = u_syndrome_store.g_engine[bank].u_engine.rmw_valid
                         && !u_syndrome_store.g_engine[bank].u_engine.fold_write;
    assign rmw_slot[bank] = u_syndrome_store.g_engine[bank].u_engine.rmw_slot;
  end

  always_ff @(posedge clk) begin
    reset_before <= rst;
    if (rst) begin
      cleared <= '0;
    end else if (mirror_clear && !reset_before) begin
      cleared[clear_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_load) begin
      broadcasts <= broadcasts + 1;
      assert (cleared[broadcast_slot])
        else $error("mirror_fresh_check: broadcast of slot %0d before its clear after reset", broadcast_slot);
    end
    if (fail_check && !rst) begin
      checks <= checks + 1;
      assert (cleared[fail_slot])
        else $error("mirror_fresh_check: failure check of slot %0d before its clear after reset", fail_slot);
    end
    flag_reads <= flag_reads + $countones(rmw_read);
    for (int bank = 0; bank < 32; bank++) begin
      if (rmw_read[bank]) begin
        assert (cleared[rmw_slot[bank]])
          else $error("mirror_fresh_check: bank %0d takes anchor flags of slot %0d before its clear after reset",
                      bank, rmw_slot[bank]);
      end
    end
  end

  final $display("mirror_fresh_check: checked %0d broadcast loads, %0d failure checks, %0d RMW flag reads",
                 broadcasts, checks, flag_reads);
endmodule
