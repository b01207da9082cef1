# The ten worst setup and hold endpoints of a level's final layout, one mode and one corner a session

set mode   $::env(TIMING_MODE)
set corner $::env(ENDPOINT_CORNER)
set ::env(STAGE_CORNERS) $corner
source flow/open.tcl
source flow/timing_modes.tcl
if {$::env(MODE_PROCS) ne ""} {
    source $::env(MODE_PROCS)
}

if {![file isfile $::env(FINAL_SPEF)]} {
    error "worst endpoints: missing $::env(FINAL_SPEF)"
}
read_spef -corner $corner $::env(FINAL_SPEF)
$::env(READ_MODE) $mode

set out [open $::env(ENDPOINT_REPORT) w]
puts $out "$::env(DESIGN_NAME), mode $mode, corner $corner, wires $::env(FINAL_SPEF)"
foreach side {max min} {
    puts $out "\nten worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end]
    puts $out $text
}
puts $out "end of report"
close $out
