# fec_tile pins on the edge facing the centre column, and on the north edge if any are named there

source flow/open.tcl
source flow/pin_layout.tcl

if {[llength $::env(PIN_NORTH)]} {
    lay_edge north [ports_of $bits $::env(PIN_NORTH)] $::env(PIN_VER_LAYERS) east
}
# The east edge holds every pin, one on every second free M4 track.
lay_edge east [ports_of $bits $::env(PIN_EAST)] $::env(PIN_HOR_LAYERS) south "" "" 2

save_stage
