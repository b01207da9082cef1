# Pin placement on the die's edges, for the pin scripts of both levels

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# port bits by name, lowest index first
set bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend bits $base [list $index $name]
    } else {
        dict lappend bits $name [list 0 $name]
    }
}
proc ports_of {bits names} {
    set ports {}
    foreach base $names {
        foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

# Tracks on which a pin may sit: inside the edge less its corners, and clear of
# the power straps on the same layer with their spacing.
proc free_tracks {layer_name low high} {
    global block tech dbu
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set coords [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {$vertical} {
                    lappend straps [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
                } else {
                    lappend straps [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
                }
            }
        }
    }
    set free {}
    foreach coord $coords {
        if {$coord < $low || $coord > $high} continue
        set blocked 0
        foreach strap $straps {
            if {$coord >= [lindex $strap 0] && $coord <= [lindex $strap 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free [list $coord $layer_name]
        }
    }
    return $free
}

# Spread the ports evenly over the free tracks of the edge's layers between
# low and high (um, the whole edge less 2 um at each corner if not given), in
# the order given, starting from the end named by from.
proc lay_edge {edge ports layers from {low ""} {high ""} {share 3}} {
    global die dbu
    set corner [expr {int(2.0 * $dbu)}]
    if {$low ne ""} {
        set low [expr {round($low * $dbu)}]
        set high [expr {round($high * $dbu)}]
    } elseif {$edge in {north south}} {
        set low [expr {[$die xMin] + $corner}]
        set high [expr {[$die xMax] - $corner}]
    } else {
        set low [expr {[$die yMin] + $corner}]
        set high [expr {[$die yMax] - $corner}]
    }
    set slots {}
    foreach layer $layers {
        set slots [concat $slots [free_tracks $layer $low $high]]
    }
    set slots [lsort -integer -index 0 $slots]
    if {$from in {east north}} {
        set slots [lreverse $slots]
    }
    set count [llength $ports]
    set room [llength $slots]
    if {$count * $share > $room} {
        error "pins: $count pins need $share times as many free tracks on the $edge edge, which has $room"
    }
    set step [expr {double($room) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] coord layer
        set at [expr {double($coord) / $dbu}]
        switch $edge {
            north { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $at [expr {double([$die yMin]) / $dbu}]] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $at] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
    puts "pins: [llength $ports] on the $edge edge over [llength $slots] free tracks"
}

