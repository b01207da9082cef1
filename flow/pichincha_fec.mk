# pichincha_fec settings, by stage

export DESIGN_NAME = pichincha_fec
export SDC_FILE    = constraints/pichincha_fec.sdc
DESIGN_JSON        = design.json
STAGES             = floorplan macros tapcell pdn pins place cts grt route eco finish

# the tile's views from its own run
TILE_DIR = build/flow/fec_tile$(if $(FLOW_VARIANT),-$(FLOW_VARIANT))
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(TILE_DIR)/fec_tile.lef
export ADDITIONAL_LIBS = $(TILE_DIR)/fec_tile_slow.lib $(MACRO_LIBS)
SYNTH_DEPENDS = $(TILE_DIR)/fec_tile_slow.lib
STAGE_DEPENDS = $(TILE_DIR)/fec_tile.lef

# GDS: the tile's own layout goes in, and the SRAMs, which have only an
# abstract, stay empty cells
GDS_FILES += $(TILE_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile_.*

# synthesis: the tile is hardened once and placed eight times
export SYNTH_BLACKBOXES = fec_tile

# The clamps stay modules of their own, so that no clamp gate merges into the
# always-on logic behind it and the layout can find them by name. The reset
# synchronizers stay whole too, so that the gates behind them cannot take in
# the test bypass. Merged there, it leaves paths from rst_n into the
# synchronous resets that case analysis on test_mode cannot cut.
export SYNTH_KEEP_MODULES = fec_clamp fec_reset_sync

# floorplan: tile columns west and east, the centre column between them
export CORE_MARGIN   = 2.16
export ASPECT_RATIO  = 1.2
export TILE_CHANNEL  = 12
export WEST_GAP      = 4.32
export EAST_GAP      = 4.32
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan: chains 0 to 7 end in the top, without the synchronizers and the TAP
export SCAN_CHAINS  = 8
export SCAN_CLOCK   = core_clk
export SCAN_EXCLUDE = *_sync*
# The top's flops end chains 0 to 7, after tile 0, so that only the scan_out
# ports are rewired. Put ahead of tile 3, they changed tile 3's scan inputs,
# which sign-off's equivalence check cannot set aside.
export SCAN_SEGMENT = end

# macros: SRAMs and their keep-out
export MACRO_INSET      = 12.96
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export CLAMP_WIDTH      = 6.48

# taps
export TAPCELL_DISTANCE = 40

# pins: data west and east at their slice's row, test and power south
export PIN_LAYERS_DATA  = M6
export PIN_LAYERS_SOUTH = M5 M7

# global placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Wires between the tile columns, the centre column and the pins run 150 to
# 450 um. Those of over 100 um keep to M4 to M7, off the thin lower layers.
# Held to M6 and M7 alone (12 ohm/um), 6,800 of them left global route 5,000
# tracks short on M6 around the fold combine, and detailed routing did not
# close; on M4 to M7 it closed in nine iterations.
export UPPER_LAYERS       = M4-M7
export UPPER_LAYER_LENGTH = 100

# Stages from the clock tree on time the slow and fast corners together,
# with the tile's fast view at the fast corner, since its slow one hides hold
# misses into the top. The stage scripts set STAGE_CORNERS from
# ROUTE_CORNERS themselves: make would hand a stage's own setting down to
# the earlier stages that it builds, placement included.
export ROUTE_CORNERS = slow fast
export SLOW_ADDITIONAL_LIBS = $(TILE_DIR)/fec_tile_slow.lib $(MACRO_LIBS)
export FAST_ADDITIONAL_LIBS = $(TILE_DIR)/fec_tile_fast.lib $(MACRO_LIBS)

# global route: a share of each layer's tracks held back for the detailed router
export ROUTING_LAYER_ADJUSTMENT = 0.4

# clock tree: BUFx12 on M4 and M5, as in the tile
export CTS_BUFFER   = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 70

# Repair margins, in ps. Repair reads SETUP_MARGIN and HOLD_MARGIN from the
# environment at every stage, placement included, so the top names its own.
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN  = 10
export ECO_SETUP_MARGIN    = 40
export ECO_HOLD_MARGIN     = 20
