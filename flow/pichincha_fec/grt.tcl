# pichincha_fec global route, with a repair on the routed estimates

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl
source flow/pichincha_fec/stage_procs.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The detailed router reaches only part of each layer's tracks in the
# crowded west of the centre column, so global route plans with less.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# A register that drives an output port through buffers and inverters alone
# moves, with those cells, to the core's edge beside its pin. Left where
# placement put it, the register of pwr_sw_req sat in the middle of the die,
# 256 um from its pin on the south edge, and the path from its clock pin to
# the port took 371 ps at SS, which left flat timing 10.7 ps of the port's
# setup, where 25 are kept. The register takes its clock from a buffer of its
# own beside it, fed from the input of the nearest leaf buffer of the tree, as
# the SRAMs do (cts.tcl): hung on that leaf's output 81 um away, its clock pin
# saw 62 ps of slew at TT, where sign-off allows 60. This is done before
# global route, on the placement and tree of the earlier stages, so that the
# repairs here and in the ECO stage see the moved cells on routed estimates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_cells {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        error "grt: $port is no output port"
    }
    set cells {}
    set net [$bterm getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "grt: no driver on [$net getName] behind $port"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lappend cells $inst
        if {[$master isSequential]} {
            return $cells
        }
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            error "grt: $port is driven through [$master getName] ([$inst getName]), not a register"
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc clock_leaves {clock} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            set master [$inst getMaster]
            if {[string match $::env(CTS_BUFFER) [$master getName]] && [$sink getMTerm] eq [$master findMTerm A]} {
                set out [[$inst findITerm Y] getNet]
                lappend nets $out
                foreach load [$out getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isSequential] && ![$load_master isBlock]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return $leaves
}
set leaves [clock_leaves core_clk]
foreach port {pwr_sw_req} {
    set cells [port_cells $port]
    set register [lindex $cells end]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {[$pin_box yMin] > [[$block getDieArea] yMin]} {
        error "grt: $port is not on the south edge"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + round(1.08 * $dbu)}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set clock_pin [$register findITerm CLK]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $leaf
            set nearest $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFER)] clkbuf_port_$port]
    set clock_net [odb::dbNet_create $block clknet_port_$port]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $clock_pin disconnect
    $clock_pin connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells clkbuf_port_$port]
    puts [format "grt: %s and %d cells after it moved beside pin %s, clocked by a buffer of its own from the input of %s, %.1f um away" \
        [$register getName] [expr {[llength $cells] - 1}] $port [$best getName] [expr {$nearest / double($dbu)}]]
}

detailed_placement
check_placement

set reports [file rootname $::env(OUT_DB)]
global_route -congestion_report_file ${reports}_congestion.rpt -verbose

estimate_parasitics -global_routing
read_full_mode
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair, with the new and moved cells routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
set before_hold [count_cells]
read_repair_view
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
read_test_mode shift
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
read_full_mode
puts "grt: hold repair added [expr {[count_cells] - $before_hold}] cells"
release_groups
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(STAGE_CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_test_mode shift
report_worst_slack -min
read_full_mode

save_stage
