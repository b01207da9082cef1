# One mode's constraints as the stages read them, written out for comparison
#
# MODE_ORDER lists the modes read one after the other; the constraints are
# written after the last. READ_MODE names the procedure that the level's
# stages use to switch modes.

set modes $::env(MODE_ORDER)
set ::env(TIMING_MODE) [lindex $modes 0]
source flow/open.tcl
source flow/timing_modes.tcl
if {[info exists ::env(MODE_PROCS)] && $::env(MODE_PROCS) ne ""} {
    source $::env(MODE_PROCS)
}

foreach mode $modes {
    $::env(READ_MODE) $mode
}
write_sdc -no_timestamp $::env(SDC_OUT)
