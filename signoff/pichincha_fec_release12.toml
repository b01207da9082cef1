# Release 1.2 of the top: a new layout around the release 1.1 tile
# (make LEVEL=pichincha_fec_release12), judged against the same limits
include = ["signoff/pichincha_fec.limits.toml", "signoff/pichincha_fec.power.toml"]
design = "designs/pichincha_fec_release12.json"

# Every tool's time-out, times 30. At its 20 s CPU limit each survivor proof of
# the mutant check stopped before the prover had begun (reading the 56,238-flop
# model and building the miter take about 25 s), and by hand one proof needed
# 528 s, so 30 would give each proof 600 s if its limit followed patience. It
# does not: the proofs kept 20 s (run record Sign-off mutants with patience).
# The factor stays for the tools' time-outs when the check runs alone at -j 1
# (make mutants-top), one tool at a time.
patience = 30

[vars]
results = "build/flow/pichincha_fec_release12"
tile = "build/flow/fec_tile_release11"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# the hardened release 1.1 tile, from its own run
[[macro]]
name = "fec_tile"
lef = "$tile/fec_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/fec_tile_slow.lib", typical = "$tile/fec_tile_typical.lib", fast = "$tile/fec_tile_fast.lib" }

# the kit's SRAMs, with our own models of their pins
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "full"
sdc = ["constraints/pichincha_fec.sdc"]
vars = { TIMING_MODE = "full" }

[[mode]]
name = "lowpower"
sdc = ["constraints/pichincha_fec.sdc"]
vars = { TIMING_MODE = "lowpower" }

[[mode]]
name = "shift"
sdc = ["constraints/pichincha_fec.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/pichincha_fec.sdc"]
vars = { TIMING_MODE = "mbist" }

# Power and IR at the peak workload, with the bumps of signoff/pichincha_fec.power.toml
# as sources (python3 scripts/bumps.py after the power grid stage).
[power]
mode = "full"

# Budgets of the ports and modes that the specification leaves open, as the
# constraints give them: scan ports outside shift, data ports in shift, the
# power switch request, and the drivers of clocks and asynchronous inputs.
[[timing.port]]
name = "scan_in*"
modes = ["full", "lowpower", "mbist"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["full", "lowpower", "mbist"]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pwr_sw_req"
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pwr_sw_good"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's core_clk flops for scan flops and stitches chains 0 to 7 through them after global placement"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode passes rst_n straight to the internal reset, around its synchronizer, and the tester drives it with the scan inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the TAP's reset, released on tck through its own synchronizer u_test_control.u_tap_reset_sync"

# asynchronous status
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "the regulator's supply status, through the two-flop synchronizer u_power_control.u_good_sync"

# tck and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.u_tap.mbist_run*", "u_test_control.u_tap_reset_sync.released*"]
to = ["u_test_control.u_request_sync.first*"]
reason = "the BIST start request and the TAP's reset, tck to core_clk through u_test_control.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.u_mbist.done*"]
to = ["u_test_control.u_done_sync.first*"]
reason = "BIST done, core_clk to tck through u_test_control.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_test_control.u_mbist.pass*", "u_test_control.u_mbist.fail_map*"]
reason = "the BIST result and fail map stay still while done is high, and the TAP captures them only once the synchronized done has risen"

# the bump map and pin list of the chip team's tables (make handoff-tables)
[[rebuilt]]
committed = "views/pichincha_fec_release12/bump_map.csv"
built = "build/handoff-tables/bump_map.csv"

[[rebuilt]]
committed = "views/pichincha_fec_release12/pin_list.csv"
built = "build/handoff-tables/pin_list.csv"

# the top's abstract for the chip (make LEVEL=pichincha_fec_release12 abstract copy-views)
[[rebuilt]]
committed = "views/pichincha_fec_release12/pichincha_fec.lef"
built = "$results/pichincha_fec.lef"

[[rebuilt]]
committed = "views/pichincha_fec_release12/pichincha_fec_slow.lib"
built = "$results/pichincha_fec_slow.lib"

[[rebuilt]]
committed = "views/pichincha_fec_release12/pichincha_fec_typical.lib"
built = "$results/pichincha_fec_typical.lib"

[[rebuilt]]
committed = "views/pichincha_fec_release12/pichincha_fec_fast.lib"
built = "$results/pichincha_fec_fast.lib"
