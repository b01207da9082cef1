# pichincha_fec floorplan: a column of four tiles on each side and the centre column between them

source flow/open.tcl
source flow/scan_swap.tcl

source flow/pichincha_fec/geometry.tcl

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# Rows only in the centre column: the tile columns hold tiles and plain
# channels, with nothing placed between them.
set low [expr {round($centre_left * $dbu)}]
set high [expr {round($centre_right * $dbu)}]
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set first [expr {$x + int(ceil(double($low - $x) / $site_width)) * $site_width}]
    set count [expr {($high - $first) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $site_width
}

# how full the centre column starts, with the top's cells and the SRAMs
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "fec_tile"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set centre_area [expr {($centre_right - $centre_left) * $core_height}]
puts [format "floorplan: die %.2f x %.2f um, tiles %.2f x %.2f um with %.2f um channels" \
    $die_width $die_height $tile_width $tile_height $channel]
puts [format "floorplan: centre column %.2f um wide, %.0f um2 of cells and %.0f um2 of SRAM in %.0f um2 (%.1f%%)" \
    [expr {$centre_right - $centre_left}] $cell_area $macro_area $centre_area \
    [expr {100 * ($cell_area + $macro_area) / $centre_area}]]

save_stage
