# Abstract of a placed block for the level above: LEF, and a timing view of one corner

source flow/open.tcl
set base $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# Layers that the block routes on are closed whole, so the top routes over it only above them.
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $base.lef
}

# One corner a session, since with several loaded every view gets the slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) ${base}_$::env(VIEW_CORNER).lib
