# laypnr: a level's long wires of few pins go on its upper layers, whose lower
# resistance repair and timing then count on. Wide nets (resets, enables)
# keep their trees. Nets that repair puts behind new buffers keep the layers.
if {[info exists ::env(UPPER_LAYERS)]} {
    set block [ord::get_db_block]
    set reach [expr {$::env(UPPER_LAYER_LENGTH) * [$block getDbUnitsPerMicron]}]
    set long {}
    foreach net [$block getNets] {
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[$net getSigType] ne "SIGNAL" || [llength $pins] > 8} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $reach} {
            lappend long [$net getName]
        }
    }
    if {[llength $long]} {
        set_net_routing -layers $::env(UPPER_LAYERS) [get_nets $long]
    }
    puts "place: [llength $long] wires over $::env(UPPER_LAYER_LENGTH) um on $::env(UPPER_LAYERS)"
}
