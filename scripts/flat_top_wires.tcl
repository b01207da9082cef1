# Wires of the placed top, estimated from its placement, for flat timing until the top is routed

set_thread_count [expr {min($::env(NUM_CORES), 4)}]

read_db $::env(FLAT_TOP_DB)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(FLAT_TILE_LIB)] {
    read_liberty $lib
}
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set estimate $::env(FLAT_DIR)/top_estimate.spef
estimate_parasitics -placement -spef_file $estimate

# The top has no clock tree yet, so its clock nets are left out of the file
# and stay ideal in the flat run. Estimated as one wire to every register,
# they would put nanoseconds into each clock path.
set clock_nets {}
foreach port {core_clk tck} {
    lappend clock_nets [get_full_name [get_nets -of_objects [get_ports $port]]]
}
set in [open $estimate]
set out [open $::env(FLAT_TOP_SPEF_OUT) w]
set names {}
set skip 0
while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        dict set names *$index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
        set skip [expr {[dict exists $names $net] ? [dict get $names $net] in $clock_nets : $net in $clock_nets}]
    }
    if {!$skip} { puts $out $line }
    if {$skip && [string match "\*END*" $line]} { set skip 0 }
}
close $in
close $out
puts "top wires: [llength $clock_nets] clock nets left out of $::env(FLAT_TOP_SPEF_OUT)"
