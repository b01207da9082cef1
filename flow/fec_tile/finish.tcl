# fec_tile final database, extraction, reports and netlist

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl

set final [file dirname $::env(OUT_DB)]/6_final

check_antennas

# The database and the DEF are written ahead of the extraction, which drops
# the router's patches.
save_stage
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v

# parasitics, one rules file for both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $final.spef
}

# reports
read_mode full
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(STAGE_CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format slack_only
    report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} > ${final}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} > ${final}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_mode shift
report_worst_slack -min
report_tns -min
