# fec_tile pins: fold ports on the north edge, the rest on the edge facing the centre column

source flow/open.tcl
source flow/pin_layout.tcl

# The fold ports start at the corner next to the centre column, so the shortest
# wires go to the input stage and the fold combine.
lay_edge north [ports_of $bits $::env(PIN_NORTH)] $::env(PIN_VER_LAYERS) east
lay_edge east [ports_of $bits $::env(PIN_EAST)] $::env(PIN_HOR_LAYERS) south

save_stage
