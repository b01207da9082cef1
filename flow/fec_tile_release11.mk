# fec_tile release 1.1: a functional ECO on the routed release 1.0 tile

include flow/fec_tile.mk

DESIGN_JSON = designs/fec_tile_release11.json
STAGES      = eco vt swap finish

# The ECO starts from the released tile's final database, and inserts the
# terms of eco/fec_tile_eco_terms.sv, synthesized alone, where the map says.
ECO_BASE    = build/flow/fec_tile
export ECO_BASE_DB = $(ECO_BASE)/2_finish.odb
export ECO_EDITS   = $(OUT)/eco_edits.tcl
STAGE_DEPENDS = $(ECO_BASE_DB) $(ECO_EDITS)

# Margins of the repair after the insertion, in ps. Sign-off read setup up to
# 21 ps and hold 16 ps worse than the router's session at the top, and the
# tile must keep 25 ps of setup and 5 of hold.
export ECO_SETUP_MARGIN = 40
export ECO_HOLD_MARGIN  = 20
FLOW_EXTRA  = flow/fec_tile/finish.tcl

# Hold margin on placement estimates for the released paths, whose wires are
# routed again: at 10 the fast corner's worst hold came out at 4.99 ps after
# routing, and at 20 hold repair added 1,190 buffers and took setup to +21 ps
export ECO_RELEASED_HOLD_MARGIN = 14
