# pichincha_fec global route, with a repair on the routed estimates

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl
source flow/pichincha_fec/stage_procs.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The detailed router reaches only part of each layer's tracks in the
# crowded west of the centre column, so global route plans with less.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

set reports [file rootname $::env(OUT_DB)]
global_route -congestion_report_file ${reports}_congestion.rpt -verbose

estimate_parasitics -global_routing
read_full_mode
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair, with the new and moved cells routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
set before_hold [count_cells]
read_repair_view
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
read_test_mode shift
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
read_full_mode
puts "grt: hold repair added [expr {[count_cells] - $before_hold}] cells"
release_groups
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(STAGE_CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_test_mode shift
report_worst_slack -min
read_full_mode

save_stage
