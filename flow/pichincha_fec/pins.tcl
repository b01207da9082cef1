# pichincha_fec pins: data west and east at the row of its slice, test, clock and power south

source flow/open.tcl
source flow/pin_layout.tcl
source flow/pichincha_fec/geometry.tcl

proc bus_slice {name first count} {
    set ports {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

# Slice t of each data bus enters and leaves at row t, within its tiles'
# band, and runs over the tiles on M6 to the registers in the centre column.
for {set row 0} {$row < 4} {incr row} {
    set low [expr {[band_bottom $row] + 2}]
    set high [expr {[band_bottom $row] + $tile_height - 2}]
    lay_edge west [bus_slice in_data [expr {128 * $row}] 128] $::env(PIN_LAYERS_DATA) south $low $high
    lay_edge east [bus_slice out_data [expr {128 * $row}] 128] $::env(PIN_LAYERS_DATA) south $low $high
}

# the framing bits in the channel at mid-height
set low [expr {[band_bottom 1] + $tile_height}]
set high [band_bottom 2]
lay_edge west {in_valid in_sow in_cfg} $::env(PIN_LAYERS_DATA) south $low $high
lay_edge east {out_valid out_sow out_status} $::env(PIN_LAYERS_DATA) south $low $high

# South, under the centre column: the clock in the middle, where its trunk
# starts up the column. Chains 0 to 7 start in the top and go on to the west
# tiles, chains 8 to 15 serve the east tiles, so each group sits on its side.
# Chains 0 to 7 leave tile 3, at the north end of the west column, so their
# outputs take the west end, nearest to it.
set middle [expr {($centre_left + $centre_right) / 2}]
lay_edge south {core_clk} $::env(PIN_LAYERS_SOUTH) west [expr {$middle - 0.5}] [expr {$middle + 0.5}]
lay_edge south [concat [bus_slice scan_out 0 8] [bus_slice scan_in 0 8] scan_en test_mode rst_n] \
    $::env(PIN_LAYERS_SOUTH) west $centre_left [expr {$middle - 2}]
lay_edge south [concat tck tms tdi tdo trst_n pwr_sw_req pwr_sw_good [bus_slice scan_in 8 8] [bus_slice scan_out 8 8]] \
    $::env(PIN_LAYERS_SOUTH) west [expr {$middle + 2}] $centre_right

save_stage
