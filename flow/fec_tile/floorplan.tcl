# fec_tile floorplan: square core at the starting utilization, scan flops in place

source flow/open.tcl

# scan flops first, since they are a quarter larger than the plain ones and count in the core's size
source flow/scan_swap.tcl

# square core from the cell area after the swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set side [expr {sqrt($cell_area / ($::env(CORE_UTILIZATION) / 100.0))}]
set rows [expr {int(ceil($side / $row_height))}]
set side [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, core %.2f um square (%d rows), die %.2f um" $cell_area $side $rows $die]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(MAKE_TRACKS)

save_stage
