# Constraints of one mode, read over the standing ones once the clock tree is built

# The port budgets then count from the tree's mean arrival (a -reference_pin),
# and the SDC's mode comes from TIMING_MODE, as sign-off sets it.
proc read_mode {mode} {
    set ::clock_tree_built 1
    set ::env(TIMING_MODE) $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc count_cells {} {
    llength [[ord::get_db_block] getInsts]
}
