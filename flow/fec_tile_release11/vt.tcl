# fec_tile release 1.1: threshold swaps on the routed ECO, on its extracted wires

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set reports [file rootname $::env(OUT_DB)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${reports}.spef
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner ${reports}.spef
}
read_mode full
report_worst_slack -max
report_worst_slack -min
report_tns

# A swap keeps the cell's footprint and pins, so no cell moves and no wire
# changes. The margin is the ECO's, since sign-off reads setup up to 21 ps
# worse than the router's session.
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(STAGE_CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end
}
read_mode shift
report_worst_slack -min

save_stage
