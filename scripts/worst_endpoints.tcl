# Ten worst endpoints of a level's final layout by clock and path group, setup at the slow corner and hold at the fast one

set mode   $::env(TIMING_MODE)
set corner $::env(ENDPOINT_CORNER)
switch $corner {
    slow { set side max; set check setup }
    fast { set side min; set check hold }
    default { error "worst endpoints: corner $corner is neither slow nor fast" }
}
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

proc clock_name {clock} {
    expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}
}

proc pin_label {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "$name ([sta::pin_direction $pin])"
    }
    set cell [[$pin instance] liberty_cell]
    return "$name ([expr {$cell eq "NULL" ? "no view" : [get_name $cell]}])"
}

# every endpoint's worst path, sorted into lists
set lists {}
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set group [$end path_group_name]
    set launch [clock_name [$end startpoint_clock]]
    set capture [clock_name [$end target_clk]]
    set heading $group
    if {$launch ne $group || $capture ne $group} {
        append heading ", $launch to $capture"
    }
    dict lappend lists $heading [list [expr {[$end slack] * 1e12}] [expr {[$end data_required_time] * 1e12}] \
        [expr {[$end data_arrival_time] * 1e12}] [pin_label [$end pin]] [pin_label [get_property $end startpoint]]]
}
if {![dict size $lists]} {
    error "worst endpoints: no $check path in mode $mode"
}

set worst {}
dict for {heading rows} $lists {
    set rows [lsort -real -index 0 $rows]
    dict set lists $heading [lrange $rows 0 9]
    lappend worst [list $heading [lindex $rows 0 0]]
}

# Lists go worst first as well, so the first row of the report is the worst endpoint.
set out [open $::env(ENDPOINT_REPORT) w]
puts $out "$::env(DESIGN_NAME), mode $mode, $check at the $corner corner, wires $::env(FINAL_SPEF)"
foreach entry [lsort -real -index 1 $worst] {
    set heading [lindex $entry 0]
    puts $out "\npath group $heading"
    puts $out [format "%10s %10s %10s  %s" slack required arrival "endpoint, from startpoint"]
    foreach row [dict get $lists $heading] {
        lassign $row slack required arrival endpoint startpoint
        puts $out [format "%10.2f %10.2f %10.2f  %s, from %s" $slack $required $arrival $endpoint $startpoint]
    }
}
puts $out "\nend of report"
close $out
