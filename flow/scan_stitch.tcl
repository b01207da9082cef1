# Scan stitch: the scan flops, placed roughly, are cut into chains by location

# Each chain k runs from port scan_in[k] through one band of the core and back,
# and then into whatever scan_in[k] drove before, or through a buffer to
# scan_out[k] where the RTL left that port tied. At the top the band comes
# last instead (SCAN_SEGMENT = end).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_in buffer_out
set buffer_master [$db findMaster $buffer_cell]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chains} {
    error "scan stitch: [llength $flops] scan flops for $chains chains"
}

# Chains are bands across the edge that holds the scan ports, so a chain leaves
# its port, runs away from the edge in one half of its band and comes back in the other.
set die [$block getDieArea]
set port_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set edge_distance [dict create \
    west [expr {[$port_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$port_box xMax]}] \
    south [expr {[$port_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$port_box yMax]}]]
set port_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
if {$port_edge in {east west}} {
    set across 2
    set along 1
} else {
    set across 1
    set along 2
}
set outward [expr {$port_edge in {east north} ? "-decreasing" : "-increasing"}]
set inward [expr {$port_edge in {east north} ? "-increasing" : "-decreasing"}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A driver left with no loads goes, and so does a tie or buffer behind it.
proc remove_if_unloaded {inst} {
    global block
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne ""} {
            remove_if_unloaded [$driver getInst]
        }
    }
}

set ordered [lsort -integer -index $across $flops]
set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
for {set k 0} {$k < $chains} {incr k} {
    set band [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer $outward -index $along [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer $inward -index $along [lrange $band $half end]]
    set chain [lmap entry [concat $out $back] {lindex $entry 0}]

    # With SCAN_SEGMENT = end, the band goes between whatever drives
    # scan_out[k] (a tile's chain at the top) and the port, so that no pin of
    # a block below is rewired. Otherwise it follows scan_in[k].
    set at_end [expr {[info exists ::env(SCAN_SEGMENT)] && $::env(SCAN_SEGMENT) eq "end"}]
    if {$at_end} {
        set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
        set driver [driver_of $scan_out]
        if {$driver eq "" || [llength [$scan_out getITerms]] != 1} {
            error "scan stitch: scan_out\[$k\] needs one driver and no other load"
        }
        $driver disconnect
        set previous [odb::dbNet_create $block "scan_head_$k"]
        $driver connect $previous
        set sinks {}
    } else {
        set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
        set sinks [$scan_in getITerms]
        foreach iterm $sinks {
            $iterm disconnect
        }
        set previous $scan_in
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set previous [$output getNet]
    }

    if {[llength $sinks]} {
        foreach iterm $sinks {
            $iterm connect $previous
        }
    } else {
        set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
        set driver [driver_of $scan_out]
        if {$driver ne ""} {
            $driver disconnect
            remove_if_unloaded [$driver getInst]
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
        [$buffer findITerm $buffer_in] connect $previous
        [$buffer findITerm $buffer_out] connect $scan_out
        set last [lindex $chain end]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "scan stitch: chain $k holds [llength $chain] flops"
}
