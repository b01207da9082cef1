# fec_tile clock tree, then setup and hold repair on the placed wires

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own. The clock drives the tree's
# root, scan_en, held by case analysis, got its tree in placement, and
# test_mode has no load in the tile.
buffer_ports -inputs -outputs
detailed_placement

# tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# The budgets of the ports move with the tree, so the constraints are read
# again before any repair.
read_mode full
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup, then hold in both modes, since only shift times the chains
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before_hold [count_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_mode shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_mode full
puts "cts: hold repair added [expr {[count_cells] - $before_hold}] cells"

detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(STAGE_CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
read_mode shift
report_worst_slack -min
read_mode full

save_stage
