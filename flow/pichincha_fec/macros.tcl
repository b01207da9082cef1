# pichincha_fec macros: tiles in their columns, SRAMs by row in the centre column, clamp regions

source flow/open.tcl
source flow/pichincha_fec/geometry.tcl

# instances by kind, found by their masters and numbered by their names
set tiles {}
set banks {}
set codewords {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fec_tile {
            regexp {u_tile(\d+)} $name -> tile
            dict set tiles $tile $inst
        }
        fakeregfile_32x46 {
            regexp {u_bank_(\d+)} $name -> bank
            dict set banks $bank $inst
        }
        fakeregfile_64x64 {
            regexp {u_codeword_(\d+)_(\d+)} $name -> set macro
            dict set codewords $set,$macro $inst
        }
    }
}
if {[dict size $tiles] != 8 || [dict size $banks] != 32 || [dict size $codewords] != 24} {
    error "macros: found [dict size $tiles] tiles, [dict size $banks] banks and [dict size $codewords] codeword macros"
}

# Tiles 0 to 3 go west and 4 to 7 east, mirrored so that their pin edge faces
# the centre. A mirrored pin at x lands at the tile's east edge less x, so
# the mirrored tiles move west by the least amount that puts the tile's
# vertical pins back on the top's tracks of their layer. This works for one
# vertical pin layer only: the M3 and M5 lattices never agree once mirrored.
set pin_layers {}
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "VERTICAL"} {
                dict set pin_layers [$layer getName] $layer
            }
        }
    }
}
set east_edge [expr {round(($die_width - $margin) * $dbu)}]
set shift ""
for {set step 0} {$step < 1000 && $shift eq ""} {incr step} {
    set fits 1
    dict for {name layer} $pin_layers {
        set lines [[$block findTrackGrid $layer] getGridX]
        set origin [lindex $lines 0]
        set pitch [expr {[lindex $lines 1] - $origin}]
        if {($east_edge - $step - 2 * $origin) % $pitch != 0} {
            set fits 0
        }
    }
    if {$fits} {
        set shift $step
    }
}
if {$shift eq ""} {
    error "macros: no shift puts the mirrored tiles' [dict keys $pin_layers] pins on tracks"
}
puts "macros: mirrored tiles [expr {$shift / double($dbu)}] um west, [dict keys $pin_layers] pins on tracks"

for {set tile 0} {$tile < 8} {incr tile} {
    set row [expr {$tile % 4}]
    set name [[dict get $tiles $tile] getName]
    if {$tile < 4} {
        place_macro -macro_name $name -location [list $margin [band_bottom $row]] -orientation R0 -exact
    } else {
        set x [expr {$die_width - $margin - $tile_width - $shift / double($dbu)}]
        place_macro -macro_name $name -location [list $x [band_bottom $row]] -orientation MY -exact
    }
}

# Per row t, from west to east: bank group t with its pins to tile t, the
# codeword macros of bits 128t to 128t+127 in two columns whose pins face the
# logic between them, and bank group t + 4 with its pins to tile t + 4. Three
# equal logic lanes lie between the four macro columns.
set bank_master [[ord::get_db] findMaster fakeregfile_32x46]
set word_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set word_width [microns [$word_master getWidth]]
set word_height [microns [$word_master getHeight]]
set inset $::env(MACRO_INSET)
set lane [expr {($centre_right - $centre_left - 2 * ($inset + $bank_width) - 2 * $word_width) / 3}]
set column_x [list \
    [expr {$centre_left + $inset}] \
    [expr {$centre_left + $inset + $bank_width + $lane}] \
    [expr {$centre_right - $inset - $bank_width - $lane - $word_width}] \
    [expr {$centre_right - $inset - $bank_width}]]
set column_x [lmap x $column_x {snap_down $x 0.432}]
puts [format "macros: logic lanes of %.2f um between the SRAM columns" $lane]

# stacked from the top of the band down, one row halo apart, on the 2.16 um grid
set bank_step [snap_up [expr {$bank_height + 2 * $::env(MACRO_ROWS_HALO_Y)}] $grid]
set word_step [snap_up [expr {$word_height + 2 * $::env(MACRO_ROWS_HALO_Y)}] $grid]
proc slot_y {row slot step height} {
    global tile_height grid
    return [snap_down [expr {[band_bottom $row] + $tile_height - ($slot + 1) * $step + ($step - $height) / 2}] $grid]
}

dict for {bank inst} $banks {
    set group [expr {$bank / 4}]
    set row [expr {$group % 4}]
    set y [slot_y $row [expr {$bank % 4}] $bank_step $bank_height]
    if {$group < 4} {
        place_macro -macro_name [$inst getName] -location [list [lindex $column_x 0] $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [lindex $column_x 3] $y] -orientation MY -exact
    }
}
dict for {key inst} $codewords {
    lassign [split $key ,] set macro
    set row [expr {$macro / 2}]
    set y [slot_y $row $set $word_step $word_height]
    if {$macro % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list [lindex $column_x 1] $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [lindex $column_x 2] $y] -orientation R0 -exact
    }
}

# every macro inside the core and clear of the others
set core [$block getCoreArea]
set placed [concat [dict values $tiles] [dict values $banks] [dict values $codewords]]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    foreach other $placed {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep-outs: the rows are cut around each SRAM by its halo at the taps, and
# a placement blockage over the same ring keeps global placement out too.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [concat [dict values $banks] [dict values $codewords]] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# The clamp gates of tile k sit in always-on rows at the east edge of the
# centre column, beside tile k, where every output of the switched region
# enters. The wires from the tiles into the gates are not to be touched: a
# buffer there would sit on VDD with a floating input while VDD_SW is off, and
# repair could not fold a clamp gate into the logic behind it. The inverters
# of the clamp enable stay free, because repair rebuilds the enable's tree.
for {set tile 4} {$tile < 8} {incr tile} {
    set bottom [band_bottom [expr {$tile - 4}]]
    set region [odb::dbRegion_create $block clamp_tile$tile]
    odb::dbBox_create $region \
        [expr {round(($centre_right - $::env(CLAMP_WIDTH)) * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($centre_right * $dbu)}] [expr {round(($bottom + $tile_height) * $dbu)}]
    set group [odb::dbGroup_create $region clamp_tile$tile]
    set count 0
    set guarded 0
    foreach inst [$block getInsts] {
        if {![string match "u_clamp_tile$tile*" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach source [$net getITerms] {
                if {[$source isOutputSignal] && [[$source getInst] getName] eq "u_tile$tile"} {
                    $net setDoNotTouch 1
                    incr guarded
                    if {[$inst getGroup] eq "NULL"} {
                        $group addInst $inst
                        incr count
                    }
                }
            }
        }
    }
    if {$count == 0} {
        error "macros: no clamp cells of tile $tile"
    }
    puts "macros: $count clamp gates of tile $tile in region clamp_tile$tile, on $guarded wires from the tile kept as they are"
}

# The combine registers take the ship data of tiles 0 to 3, whose pins lie
# along the tiles' north edges, and feed banks of every row on both sides.
# They fill the gap between bank groups 1 and 2 across the west lane, from the
# centre column's edge to the codeword column's halo, halfway up the die. A
# strip beside the banks, a sixth of the size, left global route 24% short of
# tracks there.
set group_top 0
set group_bottom $die_height
dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {$bank / 4 == 1} {
        set group_top [expr {max($group_top, [microns [$box yMax]])}]
    } elseif {$bank / 4 == 2} {
        set group_bottom [expr {min($group_bottom, [microns [$box yMin]])}]
    }
}
set region [odb::dbRegion_create $block combine]
odb::dbBox_create $region \
    [expr {round($centre_left * $dbu)}] [expr {round(($group_top + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}] \
    [expr {round(([lindex $column_x 1] - $::env(MACRO_ROWS_HALO_X)) * $dbu)}] [expr {round(($group_bottom - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set group [odb::dbGroup_create $region combine]
set count 0
foreach inst [$block getInsts] {
    if {[string match u_fold_combine.combine* [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    error "macros: no combine registers"
}
puts [format "macros: %d combine registers in region combine, %.2f to %.2f um up" $count $group_top $group_bottom]

save_stage
