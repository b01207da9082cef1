include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile.json"

[vars]
results = "build/flow/fec_tile"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "full"
sdc = ["constraints/fec_tile.sdc"]
vars = { TIMING_MODE = "full" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_tile.sdc"]
vars = { TIMING_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops after the floorplan and stitches eight chains after global placement"

# Port budgets of the tile within the top's cycle, as the constraints give them.
# Inputs come from the top's registers, read data straight from the bank macros.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "read_*"
input_ns = [0.02, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# outputs to the fold combine and, through the clamps, to the crossbars
[[timing.port]]
name = "ship_data*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "delta_*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flip_*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other input
[[timing.port]]
name = "*"
input_ns = [0.02, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
