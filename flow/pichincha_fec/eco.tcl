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

# A register that drives an output port through buffers and inverters alone
# moves, with those cells, to the core's edge beside its pin, and takes its
# clock from the leaf of the tree nearest to it there. Left where placement
# put it, the register of pwr_sw_req sat in the middle of the die, 256 um from
# its pin on the south edge, and the path from its clock pin to the port took
# 371 ps at SS, which left flat timing 10.7 ps of the port's setup, where 25
# are kept. The nets of the moved cells lose their wires and are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_cells {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        error "eco: $port is no output port"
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
            error "eco: no driver on [$net getName] behind $port"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lappend cells $inst
        if {[$master isSequential]} {
            return $cells
        }
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            error "eco: $port is driven through [$master getName] ([$inst getName]), not a register"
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
        error "eco: $port is not on the south edge"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + round(1.08 * $dbu)}]
    set nets {}
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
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
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    lappend nets [[$best findITerm Y] getNet]
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "eco: %s and %d cells after it moved beside pin %s, clocked from %s %.1f um away" \
        [$register getName] [expr {[llength $cells] - 1}] $port [$best getName] [expr {$nearest / double($dbu)}]]
}

# Slew and load limits hold in every mode, so they are repaired with no
# mode's constants set. Full mode holds the BIST selects at 1, which stops
# the SRAM write-mask nets, and their 0.40 ns slew at the slow corner was
# never seen here.
clear_mode_constants
repair_design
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
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

# Shift runs at 10 ns, so its hold repair sees no setup limit on the D pins
# that the functional view left short of the margin, and padding them there
# took an input path 64 ps past setup at 1 GHz. In shift only the ends that
# miss the smaller shift margin are repaired, with nothing kept in hand.
read_test_mode shift
# Flat timing counts the port budgets from the register nearest the mean clock
# arrival of all registers, the tiles' included, and the tiles' registers are
# clocked earlier than the top's own, whose mean this session counts from: 32
# ps on average at the fast corner, with the tiles as netlists (run record
# Release 1.2). Shift has 8 ps of clock uncertainty, and there an input from
# the west reached u_input_stage 2.9 ps after hold in flat timing. Here the
# data inputs' minimum delay counts 40 ps earlier, so that repair pads those
# paths by that much more.
set_input_delay {*}[at_mean_arrival core_clk] -min -40 [get_ports {in_data[*]}]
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
