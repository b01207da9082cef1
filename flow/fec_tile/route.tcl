# fec_tile detailed route

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fillers and decaps go in before the router, so that it routes around them
# and no cell added later can break spacing to a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set reports [file rootname $::env(OUT_DB)]
detailed_route -output_drc ${reports}_drc.rpt -verbose 1

save_stage
