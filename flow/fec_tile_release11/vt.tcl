# fec_tile release 1.1: threshold swaps on the routed ECO, on its extracted wires

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set reports [file rootname $::env(OUT_DB)]
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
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

# Extraction drops the router's patches from the database in memory, so the
# swaps are written out and made on a copy of the routed database by the next
# stage.
set swaps [open ${reports}_swaps.tcl w]
puts $swaps "# threshold swaps of the setup repair on the routed ECO"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
        puts $swaps [list swap_master $name $master]
        incr count
    }
}
close $swaps
puts "vt: $count cells swapped"
file copy -force $::env(IN_DB) $::env(OUT_DB)
file mtime $::env(OUT_DB) [clock seconds]
