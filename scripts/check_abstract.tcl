# Flat timing of the port arcs that scripts/check_abstract.py compares with a level's views

set_thread_count [expr {min($::env(NUM_CORES), 4)}]

set corner $::env(CHECK_CORNER)
set design $::env(DESIGN_NAME)

proc need {path} {
    if {![file isfile $path]} { error "check abstract: missing input $path" }
    return $path
}

# views of the corner
read_lef [need $::env(TECH_LEF)]
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef [need $lef]
}
set lib_files [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach lib [concat $lib_files $::env(MACRO_LIBS)] {
    read_liberty [need $lib]
}

# Netlists and wires as flat timing reads them: the level's own, and each
# copy of a hardened block as a module of its own with the block's wires.
# Linking names every copy after the first by its instance (fec_tile_u_tile1).
set block_module [expr {[info exists ::env(CHECK_BLOCK_MODULE)] ? $::env(CHECK_BLOCK_MODULE) : ""}]
if {$block_module ne ""} {
    read_verilog [need $::env(FLAT_TILE_NETLIST)]
}
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design -hier $design
set block [ord::get_db_block]
read_spef [need $::env(FLAT_TOP_SPEF)]
set copies {}
if {$block_module ne ""} {
    foreach inst [$block getModInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $block_module || $master eq "${block_module}_[$inst getName]"} {
            lappend copies [$inst getHierarchicalName]
        }
    }
    if {![llength $copies]} { error "check abstract: no copy of $block_module in $design" }
    foreach copy $copies {
        read_spef -path $copy [need $::env(FLAT_TILE_SPEF)]
    }
}
# Flat timing's own limit: wires on all but 1% of the drivers
set nets [llength [$block getNets]]
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    error "check abstract: no annotation count in: $annotation"
}
if {$unannotated > 0.01 * $nets} {
    error "check abstract: $unannotated of $nets drivers have no wires"
}

# Constraints as the views were written: no driving cells, port budgets from
# the tree, and the -to exceptions left out, as the model writer leaves them.
set ::env(VIEWS_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
unset_path_exceptions -to [all_outputs]

# The chip's receivers as in the constraints, stated here so that the
# comparison interpolates the views at the same load.
set load 5.0
set_load $load [all_outputs]

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Setup and hold of an input: the latest data arrival from the port, at time
# 0, less the capture clock's delay from its own port, plus the register's
# check (hold turns it round). A constraint is the worst over the ends.
proc check_arc {port clock transition side} {
    set worst ""
    foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side \
                          -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_output_delay] || [$path_end target_clk] eq "NULL" || [$path_end source_clk] eq "NULL"
            || [get_name [$path_end target_clk]] ne $clock || [get_name [$path_end source_clk]] ne $clock} continue
        set data [ps [$path_end data_arrival_time]]
        set latency [ps [$path_end target_clk_delay]]
        set margin [ps [$path_end margin]]
        set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

# Clock to output: the arrival at the port after the launching edge, over
# the paths that start at a register
proc delay_arc {port clock edge transition side} {
    set edge_time [ps [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set worst ""
    foreach path_end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 20] {
        if {[$path_end source_clk] eq "NULL" || [get_name [$path_end source_clk]] ne $clock
            || [get_ports -quiet [get_full_name [$path_end startpoint]]] ne ""} continue
        set value [expr {[ps [$path_end data_arrival_time]] - $edge_time}]
        if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
    }
    return $worst
}

# The views name a clock by its port.
set clock_of {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}

set arcs [open [need $::env(CHECK_ARCS)]]
set listed {}
while {[gets $arcs line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign $line kind port clock_port
    if {[get_ports -quiet $port] eq "" || ![dict exists $clock_of $clock_port]} {
        error "check abstract: no port $port, or no clock on $clock_port, in $design"
    }
    lappend listed $line
}
close $arcs

# Every listed port gets a delay of 0 from the clock of its arcs, in place of
# the budgets, all at once, since each change of a delay times the whole
# design again.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set delayed {}
foreach line $listed {
    lassign $line kind port clock_port
    set clock [dict get $clock_of $clock_port]
    if {[dict exists $delayed $port $clock]} continue
    set command [expr {$kind eq "delay" ? "set_output_delay" : "set_input_delay"}]
    $command 0 -clock $clock -add_delay [get_ports $port]
    dict set delayed $port $clock 1
}

# Setup and hold come first, with the constraints' derates, which the views
# hold inside those arcs. The views give clock to output without them, for
# the parent to derate with its own, so those arcs are timed without.
set out [open $::env(CHECK_OUT).part w]
puts $out "check abstract: flat timing of $design, corner $corner, mode $::env(TIMING_MODE)"
puts $out "copies: [llength $copies]"
puts $out "unannotated drivers: $unannotated of $nets"
puts $out "load: $load"
puts $out "clock to output: without derates"
set count 0
set started [clock seconds]
foreach pass {check delay} {
    if {$pass eq "delay"} {
        unset_timing_derate
    }
    foreach line $listed {
        lassign $line kind port clock_port edge transition side
        if {($kind eq "delay") != ($pass eq "delay")} continue
        set clock [dict get $clock_of $clock_port]
        if {$kind eq "delay"} {
            set value [delay_arc [get_ports $port] $clock $edge $transition $side]
        } else {
            set value [check_arc [get_ports $port] $clock $transition $side]
        }
        if {$value ne ""} {
            set value [format %.2f $value]
        } else {
            set value none
        }
        puts $out "$kind $port $clock_port $edge $transition $side $value"
        incr count
    }
}
puts $out "arcs: $count"
puts $out "end of measurements"
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
puts "check abstract: $count arcs of $design at $corner in [expr {[clock seconds] - $started}] s, wrote $::env(CHECK_OUT)"
