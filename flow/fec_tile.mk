# fec_tile settings, by stage

export DESIGN_NAME = fec_tile
export SDC_FILE    = constraints/fec_tile.sdc
DESIGN_JSON        = designs/fec_tile.json
STAGES             = floorplan tapcell pdn pins place cts grt route finish

# synthesis: the whole tile, flat
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
export SYNTH_BLACKBOXES =
export SYNTH_KEEP_MODULES =

# floorplan
export CORE_UTILIZATION = 56
export CORE_MARGIN      = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# scan: chains 0 to 7 of the tile, on core_clk only
export SCAN_CHAINS  = 8
export SCAN_CLOCK   = core_clk
export SCAN_EXCLUDE =

# taps
export TAPCELL_DISTANCE = 40
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Pins: every port on the edge that faces the centre column, on M4, with the
# fold ports at the north end. With the fold ports on the north
# edge, their wires crowded out of the channels round the tiles' corners, and
# detailed routing at the top did not close.
export PIN_HOR_LAYERS = M4
export PIN_VER_LAYERS =
export PIN_NORTH =
export PIN_EAST  = rst scan_en test_mode scan_in scan_out tile_id fold_enable \
                   cycle_count turn_valid turn_index turn_frame turn_lowpower anchor_mirror \
                   read_valid_a read_data_a clk read_valid_b read_data_b \
                   delta_valid delta_word delta_data \
                   flip_valid flip_address flip_bit_a flip_bit_b flip_bit_b_valid \
                   lane_commit lane_correct lane_withdraw \
                   fold_valid fold_word fold_data ship_data

# global placement
export PLACE_DENSITY = 0.64
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Stages from the clock tree on time the slow and fast corners together. The
# stage scripts set STAGE_CORNERS from ROUTE_CORNERS themselves: as a
# target's own setting, make handed it down to placement whenever placement
# was built on the way to a later stage, and the tile then came out of
# 'make gds' placed on two corners and out of 'make place' on one.
export ROUTE_CORNERS = slow fast

# clock tree: BUFx12 on M4 and M5
export CTS_BUFFER   = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 70

# repair margins, in ps
export SETUP_MARGIN = 10
export HOLD_MARGIN  = 10

# abstract: from the finished tile and its extracted wires
ABSTRACT_STAGE = finish
ABSTRACT_SPEF  = $(OUT)/6_final.spef
