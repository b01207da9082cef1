# Global placement, with the scan chains stitched between two passes, then legal places

source flow/open.tcl
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
    source $::env(PRE_GLOBAL_PLACE_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Repairs put a new buffer into the group of the cell that it buffers, and
# legalization then pulls it into that group's region, far from its loads.
# Only the cells that the floorplan grouped stay in the groups.
set grouped {}
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        dict set grouped $inst 1
    }
}
proc release_groups {} {
    global grouped
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {![dict exists $grouped $inst]} {
                $group removeInst $inst
            }
        }
    }
}

# a quick pass by wire length gives the flops places to chain by
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# the router's layers for the long wires, before the timed pass buffers them
if {[info exists ::env(PRE_TIMING_PLACE_TCL)]} {
    source $::env(PRE_TIMING_PLACE_TCL)
}

global_placement -density $::env(PLACE_DENSITY) -incremental -timing_driven -routability_driven
release_groups

# electrical repair, which also gives scan_en and the resets their buffer trees,
# then setup repair on the placed wires, then rows
estimate_parasitics -placement
repair_design
repair_timing -setup
release_groups
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# The stage fails on a gap in the constraints or on a supply pin off its grid.
set report [file rootname $::env(OUT_DB)]_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks > $report
set gaps [regexp -all -line {^Warning: There (is|are) } [read [open $report]]]
if {$gaps} {
    error "place: check_setup finds $gaps kinds of gap in the constraints, listed in $report"
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![check_power_grid -net [$net getName]]} {
        error "place: [$net getName] leaves supply pins off its grid"
    }
}

save_stage
# netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells $::env(TAP_CELL_NAME) [file rootname $::env(OUT_DB)].v
