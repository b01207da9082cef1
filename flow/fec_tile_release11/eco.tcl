# fec_tile release 1.1: the ECO terms inserted into the routed release 1.0 tile

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
set ::env(IN_DB) $::env(ECO_BASE_DB)
source flow/open.tcl
source flow/timing_modes.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing of the released layout, on its extracted wires
set reports [file rootname $::env(OUT_DB)]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${reports}_start.spef
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner ${reports}_start.spef
}
read_mode full
puts "eco: start"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set start_cells [count_cells]
set released {}
set released_places {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [[$inst getMaster] getName]
    dict set released_places [$inst getName] [$inst getLocation]
}

# Released cells that keep their size are locked while the new, resized and
# repair cells are legalised, so that only those move.
proc lock_released {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name] || [dict get $::released $name] ne [[$inst getMaster] getName]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    return $locked
}
# Setup repair shifted a few released cells by a site or two although it was
# told to move none; they go back to their places before each legalisation.
proc legalise {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::released_places $name]} continue
        if {[$inst getLocation] ne [dict get $::released_places $name]} {
            $inst setLocation {*}[dict get $::released_places $name]
            incr moved
        }
    }
    puts "eco: $moved released cells put back in place"
    set locked [lock_released]
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement
}

# The fillers give way to the new cells, and are placed again before routing
remove_fillers
global_route -start_incremental

# insertion
source $::env(ECO_EDITS)
global_connect

# Each new cell starts at the mean of the cells it connects to, new cells
# taking their neighbours' places in later passes, and is legalised into free
# sites with every released cell locked.
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach inst $eco_new {
    dict set placed $inst 0
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $eco_new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $placed $neighbour] && ![dict get $placed $neighbour]} continue
                lassign [eco_centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
set unplaced [llength [lmap inst $eco_new {expr {[dict get $placed $inst] ? [continue] : $inst}}]]
if {$unplaced} {
    error "eco: $unplaced new cells have no placed neighbour"
}

legalise

# Each new register takes the clock leaf and the scan enable net of the
# nearest released register on the ungated tree (its leaves end in _clk; the
# fold's gated branches end in the gate's net), so that no net of either tree
# gains more than a few loads
set leaves {}
foreach inst [$block getInsts] {
    if {[dict exists $placed $inst] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    set enable [$inst findITerm SE]
    if {$clock eq "NULL" || $enable eq "NULL" || [$clock getNet] eq "NULL" || [$enable getNet] eq "NULL"} continue
    if {![string match *_clk [[$clock getNet] getName]]} continue
    lappend leaves [list {*}[eco_centre $inst] [$clock getNet] [$enable getNet]]
}
# A scan enable net takes at most two new loads: one more than that took two
# released pins 5 ps over the slew limit after routing.
set enable_loads {}
foreach inst $eco_new {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    lassign [eco_centre $inst] x y
    set best_clock_distance inf
    set best_enable_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y clock_net enable_net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_clock_distance} {
            set best_clock_distance $distance
            set best_clock $clock_net
        }
        if {$distance < $best_enable_distance
            && (![dict exists $enable_loads $enable_net] || [dict get $enable_loads $enable_net] < 2)} {
            set best_enable_distance $distance
            set best_enable $enable_net
        }
    }
    $clock disconnect
    $clock connect $best_clock
    lappend eco_touched $best_clock
    set enable [$inst findITerm SE]
    if {$enable ne "NULL"} {
        $enable disconnect
        $enable connect $best_enable
        dict incr enable_loads $best_enable
        lappend eco_touched $best_enable
    }
}

# Nets that gained or lost a pin are routed again
set rerouted 0
foreach net [lsort -unique $eco_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [expr {[count_cells] - $start_cells}] cells inserted, wires of $rerouted nets removed"

# Repair on placement estimates, of the new cells and of the nets that the
# insertion touched only: the released cells and their other nets keep their
# sizes and wires.
estimate_parasitics -placement
read_mode full
report_worst_slack -max
report_worst_slack -min
set kept_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        lappend kept_cells [$inst getName]
    }
}
set touched_names [lsort -unique [lmap net $eco_touched {$net getName}]]
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match eco11_* [$net getName]]} continue
    if {[lsearch -sorted -exact $touched_names [$net getName]] < 0} {
        lappend kept_nets [$net getName]
    }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
repair_design
repair_timing -setup -skip_cell_moves -skip_placing_again -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
set before_hold [count_cells]
repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

# Every wire is routed again below, which moved the released paths' hold by up
# to 5 ps at the fast corner (run record Release 1.1 tile ECO), so the ends
# under the released margin may then be buffered too; released cells still
# keep their sizes.
unset_dont_touch [get_nets $kept_nets]
repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin $::env(ECO_RELEASED_HOLD_MARGIN) -hold_missed_only -setup_margin $::env(ECO_SETUP_MARGIN)
read_mode shift
repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin 10 -hold_missed_only -setup_margin $::env(ECO_SETUP_MARGIN)
read_mode full
puts "eco: hold repair added [expr {[count_cells] - $before_hold}] cells"
unset_dont_touch [get_cells $kept_cells]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end

legalise
global_route -end_incremental

# Incremental detailed routing left the untouched nets' wires short to the new
# cells and fillers, which only extraction saw (run record Release 1.1 tile
# ECO). Every signal wire is therefore routed again in detail, along the same
# global routes.
filler_placement $::env(FILL_CELLS)
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: wires of $rewired nets routed again"
global_connect
detailed_route -output_drc ${reports}_drc.rpt -verbose 1

puts "eco: [expr {[count_cells] - $start_cells}] cells more than the released tile"
save_stage
