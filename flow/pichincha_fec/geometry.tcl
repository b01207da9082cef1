# Sizes and places of the columns, from the tile's outline and the settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# The tiles' tracks line up with the top's when a tile's corner sits on a
# multiple of 2.16 um (rows of 0.27, M4 tracks of 0.048) up the die.
set grid 2.16
set tile_master [[ord::get_db] findMaster fec_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_pitch [snap_down [expr {$tile_height + $::env(TILE_CHANNEL)}] $grid]
set channel [expr {$tile_pitch - $tile_height}]

# Height from the tile column, width from the aspect ratio. The column holds
# three channels, between its four tiles; the north tiles end at the core's
# edge, since every tile pin faces east or west.
set margin $::env(CORE_MARGIN)
set core_height [expr {3 * $tile_pitch + $tile_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [snap_up [expr {$die_height / $::env(ASPECT_RATIO)}] $grid]
set centre_left [expr {$margin + $tile_width + $::env(WEST_GAP)}]
set centre_right [expr {$die_width - $margin - $tile_width - $::env(EAST_GAP)}]

# row t of the block (south to north) is the band of tiles t and t + 4
proc band_bottom {row} {
    global margin tile_pitch
    return [expr {$margin + $row * $tile_pitch}]
}
