# fec_tile global route, with a repair on the routed estimates

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports [file rootname $::env(OUT_DB)]
global_route -congestion_report_file ${reports}_congestion.rpt -verbose

estimate_parasitics -global_routing
read_mode full
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair, with the new and moved cells routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before_hold [count_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_mode shift
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_mode full
puts "grt: hold repair added [expr {[count_cells] - $before_hold}] cells"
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
read_mode shift
report_worst_slack -min
read_mode full

save_stage
