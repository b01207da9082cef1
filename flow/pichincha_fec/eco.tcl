# pichincha_fec timing ECO on the routed database, with extracted wires

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl
source flow/pichincha_fec/stage_procs.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# Routed wires, read for each corner as the final reports read them. Read
# once after the extraction, the fast corner's hold came out 60 ps worse.
set reports [file rootname $::env(OUT_DB)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${reports}.spef
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner ${reports}.spef
}
read_full_mode
report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
global_route -start_incremental

# Slew and load limits hold in every mode, so they are repaired with no
# mode's constants set. Full mode holds the BIST selects at 1, which stops
# the SRAM write-mask nets, and their 0.40 ns slew at the slow corner was
# never seen here. The ECO's own wires are routed again after this repair,
# and on the layout of commit 547afe0 one SRAM data net then reached 0.3221
# ns of slew at SS, where sign-off allows 0.32, so 5% is kept in hand.
clear_mode_constants
repair_design -slew_margin 5
read_full_mode

# The hold repair of the earlier stages, on estimated wires, left some input
# paths over 100 ps longer than hold at the fast corner needs, and that length
# misses setup at the slow corner. Setup repair may take such buffers out
# again, and hold is then repaired in the functional and BIST view and in shift.
# Sign-off read setup up to 21 ps and hold 16 ps worse than this session, and
# must keep 25 ps of setup and 5 of hold, so the ECO aims at 40 ps of setup
# and 20 of hold. Hold repair keeps the setup margin too.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
set before_hold [count_cells]
read_repair_view
# Flat timing counts the port budgets from the register nearest the mean clock
# arrival of all registers, the tiles' included, and the tiles' registers are
# clocked earlier than the top's own, whose mean this session counts from (32
# ps on average at the fast corner on the layout of commit ce33043; run record
# Release 1.2). In_data paths that this session read as met by 40 ps or more
# missed hold in flat timing by up to 6.8 ps in shift and 0.9 ps in full mode.
# In both views here the minimum delay of in_data counts 55 ps earlier, so that
# repair pads those paths by that much more.
set in_data_hold_offset 55
set_input_delay {*}[at_mean_arrival core_clk] -min -$in_data_hold_offset [get_ports {in_data[*]}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

# Shift runs at 10 ns, so its hold repair sees no setup limit on the D pins
# that the functional view left short of the margin, and padding them there
# took an input path 64 ps past setup at 1 GHz. In shift only the ends that
# miss the smaller shift margin are repaired, with nothing kept in hand.
read_test_mode shift
set_input_delay {*}[at_mean_arrival core_clk] -min -$in_data_hold_offset [get_ports {in_data[*]}]
set shift_hold_margin 10
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only -setup_margin $::env(ECO_SETUP_MARGIN)
read_full_mode
puts "eco: hold repair added [expr {[count_cells] - $before_hold}] cells"
release_groups
detailed_placement
check_placement
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc ${reports}_drc.rpt -verbose 1

save_stage
