// Checkers of the invariants that hide sign-off mutants 7 and 19
bind pichincha_fec mirror_fresh_check u_mirror_fresh_check (
  .clk(core_clk),
  .rst(rst),
  .mirror_clear(mirror_clear),
  .clear_slot(clear_slot),
  .broadcast_load(broadcast_load),
  .broadcast_slot(broadcast_slot),
  .fail_check(fail_check),
  .fail_slot(fail_slot)
);

bind fec_sram_32x46 bist_flag_check u_bist_flag_check (.*);
