# Synthesis of one level: gatesyn tools/synth.tcl, settings from the environment

set top $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)
file mkdir $out $out/stages

set_thread_count $::env(NUM_CORES)

# libraries: standard cells first, since the first file sets the time unit
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# register names and polarity must survive for the RTL and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Kept modules stay whole in the netlist, so that layout can find their cells.
# A count by unit keeps every module instead, and writes the netlist with its hierarchy.
set by_unit [expr {[info exists ::env(SYNTH_COUNT_BY_UNIT)] && $::env(SYNTH_COUNT_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all
}
foreach name [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {}}] {
    set_keep_hierarchy $name
}

# sources
foreach name [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    read_rtl -blackbox $name
}
read_rtl -top $top {*}$::env(VERILOG_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

# flat, with the cells of kept modules named by their path (u_clamp_tile4._12_)
if {$by_unit} {
    write_netlist $out/units.v
} else {
    write_netlist -flat -paths $out/synth.v
}
report_results
report_design_area
report_worst_slack -max
report_tns
report_cell_usage -flat
