# Release 1.1 of the tile: the functional ECO on the routed release 1.0 tile
# (make LEVEL=fec_tile_release11), judged against the same limits
include = "signoff/fec_tile.limits.toml"
design = "designs/fec_tile_release11.json"

[vars]
results = "build/flow/fec_tile_release11"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Each 46-bit bank word holds two entries of a 17-bit syndrome, the anchor flag
# and five spare bits. Decoding reads only the syndromes and takes anchors from
# the mirror (specification, section Syndrome store).
[[allow]]
what = "unread_input"
names = ["read_data_a[17]", "read_data_a[18]", "read_data_a[19]", "read_data_a[20]", "read_data_a[21]", "read_data_a[22]",
         "read_data_a[40]", "read_data_a[41]", "read_data_a[42]", "read_data_a[43]", "read_data_a[44]", "read_data_a[45]",
         "read_data_b[17]", "read_data_b[18]", "read_data_b[19]", "read_data_b[20]", "read_data_b[21]", "read_data_b[22]",
         "read_data_b[40]", "read_data_b[41]", "read_data_b[42]", "read_data_b[43]", "read_data_b[44]", "read_data_b[45]"]
reason = "anchor flags and spare bits of the bank entries, which decoding never reads"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take scan_en as their test enable, so test_mode has no load inside the tile"

# The bench is the top's, so it holds the kit's SRAMs, with our own models of their pins.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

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

# The ECO starts from the released tile's routed layout and keeps its ports,
# their pin shapes and order, the outline, and the place of every cell.
[frozen]
start = "build/flow/fec_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
