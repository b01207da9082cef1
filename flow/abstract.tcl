# Abstract of a block for the level above: LEF, and a timing view of one corner

source flow/open.tcl
set base $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# Layers that the block routes on are closed whole, so the top routes over it only above them.
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $base.lef
}

# A routed block is timed on its extracted wires through its own tree, with the
# constraints read again so that the port budgets count from the tree.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# One corner a session, since with several loaded every view gets the slow clock-to-output.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) ${base}_$::env(VIEW_CORNER).lib
