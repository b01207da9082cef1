# Well taps and row ends

source flow/open.tcl

# The kit wants a tap within 30 um of every cell along both of its wells. At a
# distance of 40, each row has a tap every 80 um, staggered by 40 um from the
# rows beside it, which share its wells, so no cell is more than 20 um away.
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage
