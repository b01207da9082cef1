# pichincha_fec clock tree, then setup and hold repair on the placed wires

set ::env(STAGE_CORNERS) $::env(ROUTE_CORNERS)
source flow/open.tcl
source flow/timing_modes.tcl
source flow/pichincha_fec/stage_procs.tcl
if {[info exists ::env(PRE_REPAIR_TCL)]} {
    source $::env(PRE_REPAIR_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs
release_groups
detailed_placement

# The tree builder puts the SRAMs on the tiles' tree, away from their
# registers, so their clock pins leave the net while the tree is built.
set block [ord::get_db_block]
set srams {}
set sram_roots {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        foreach pin {wclk rclk} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend srams $iterm
                lappend sram_roots [$net getName]
                $iterm disconnect
            }
        }
    }
}
set sram_roots [lsort -unique $sram_roots]
if {[llength $sram_roots] != 1} {
    error "cts: the SRAM clock pins are on [llength $sram_roots] nets: $sram_roots"
}
puts "cts: [llength $srams] SRAM clock pins held off the tree of [lindex $sram_roots 0]"

# tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the input of the nearest leaf buffer of the register tree. Hung straight on
# leaf nets, the SRAMs of a column loaded one net with 300 fF of wire and
# were clocked 300 ps after their registers. Only the buffers below the
# SRAMs' own clock net count, since the TAP's tck tree has leaves nearby too.
set tree_buffers {}
set nets [list [$block findNet [lindex $sram_roots 0]]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[string match $::env(CTS_BUFFER) [[$inst getMaster] getName]] && [$sink getMTerm] eq [[$inst getMaster] findMTerm A]} {
            lappend tree_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
set leaves {}
foreach inst $tree_buffers {
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend leaves [[$inst findITerm A] getNet] [$inst getLocation]
            break
        }
    }
}
if {![llength $leaves]} {
    error "cts: no leaf buffer below [lindex $sram_roots 0]"
}
set sram_buffer [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set sram_buffers {}
foreach inst [lsort -unique [lmap iterm $srams {$iterm getInst}]] {
    set pin [$inst findITerm rclk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set nearest 0
    foreach {net location} $leaves {
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    set name clkbuf_sram_[llength $sram_buffers]
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set clock_net [odb::dbNet_create $block clknet_sram_[llength $sram_buffers]]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    foreach iterm $srams {
        if {[$iterm getInst] eq $inst} {
            $iterm connect $clock_net
        }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $name
}
detailed_placement
set_dont_touch [get_cells $sram_buffers]
puts "cts: [llength $sram_buffers] SRAM clock buffers on [expr {[llength $leaves] / 2}] leaf inputs"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# port budgets follow the tree
read_full_mode
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup, then hold in the functional and BIST view and in shift
repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
set before_hold [count_cells]
read_repair_view
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
read_test_mode shift
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
read_full_mode
puts "cts: hold repair added [expr {[count_cells] - $before_hold}] cells"

# Setup repair may take out an input port's own buffer (trst_n lost it once),
# and sign-off wants a buffer or inverter between every port and its logic. A new one is
# kept from later repairs.
set port_buffer ""
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    set buffered [expr {[llength $loads] > 0}]
    foreach load $loads {
        if {![regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {!$buffered && [llength $loads]} {
        lappend unbuffered $net
    } elseif {$port_buffer eq "" && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_buffer [[[lindex $loads 0] getInst] getMaster]
    }
}
foreach net $unbuffered {
    set buffer [insert_buffer -net [$net getName] -buffer_cell [$port_buffer getName] -buffer_name port_buffer]
    set_dont_touch $buffer
    puts "cts: buffer [$buffer getName] put back on input port [$net getName]"
}

release_groups
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $::env(STAGE_CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format slack_only
}
read_test_mode shift
report_worst_slack -min
read_full_mode

save_stage
