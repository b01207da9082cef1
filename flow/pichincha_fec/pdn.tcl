# pichincha_fec power grid: VDD over the west and centre columns, VDD_SW over the east column

source flow/open.tcl
source flow/pichincha_fec/geometry.tcl

# supplies: tiles 4 to 7 take VDD_SW on their VDD pins
add_global_connection -net VDD -inst_pattern {^(?!u_tile[4-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_tile[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set switched_net [$block findNet VDD_SW]
foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL"} continue
    set switched [regexp {^u_tile[4-7]$} [$inst getName]]
    if {$switched != ([$pin getNet] eq $switched_net)} {
        error "pdn: [$inst getName] is on [[$pin getNet] getName]"
    }
}

# The switched region is the east column, from half a column gap east of
# the centre column's rows to the core's edge.
set switched_left [expr {$centre_right + $::env(EAST_GAP) / 2}]
create_voltage_domain SWITCHED -area [list $switched_left $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region SWITCHED -power VDD_SW -ground VSS

# Straps of a grid that starts at x put each rail on one lattice across the
# die, so the bumps of both domains keep one pitch.
proc lattice_offset {x base pitch} {
    global margin
    return [expr {$margin + $base + ceil(($x - $margin - $base) / $pitch - 1e-9) * $pitch - $x}]
}

# Straps, the same in both domains. M6 crosses the tiles' M5 straps every
# 8.64 um and feeds them, at 8% of the M6 tracks over a tile. M7 joins M6
# every 21.6 um. M8 and M9 carry only power, 2 um wide (the most the rules
# allow), each rail every 6.25 um, so that every eighth strap lies under a
# row or column of bumps and a bump's pad covers three straps of its rail.
# The upper layers all have about 0.4 ohm a square: with one 1.6 um strap a
# rail every 50 um the top dropped 11% at the workload, and 8% with 2 um
# every 12.5 um.
proc upper_straps {grid x {m6_pitch 8.64} {m6_offset 2.16} {m7_pitch 21.6}} {
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset [lattice_offset $x 5.4 $m7_pitch]
    add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 6.25
    add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset [lattice_offset $x 6.25 6.25]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# core domain: rails in the centre column's rows, M5 straps over the SRAMs
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
upper_straps core $margin

# switched domain: no rows, only the straps over tiles 4 to 7, as dense as
# the tile grids of the core domain below (a macro grid with straps of its
# own over a tile of this domain gets none), with the tiles' centre row
# between an M6 strap of each rail.
define_pdn_grid -name switched -voltage_domains SWITCHED -pins M9
set centre_pair [expr {$tile_height / 2 - 0.192}]
upper_straps switched $switched_left 4.32 [expr {$centre_pair - floor($centre_pair / 4.32) * 4.32}] 10.8

# Macro grids. An SRAM draws about 8 mA (5.5 mW at the workload) on a
# 6 x 17 um or 8 x 28 um outline, and over the core grid alone it dropped
# 8%: its current climbed through two 0.12 um M5 straps and two-cut V5
# vias (4 mA each) and ran up to 10 um along M6 to an M7 strap. Its own
# grid stacks wide straps over it from its M4 rails to the M8 straps, the
# M5 ones clear of the pin edges on either side.
proc sram_grid {name cell straps m7_straps} {
    define_pdn_grid -name $name -macro -cells $cell -voltage_domains CORE \
        -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    add_pdn_stripe -grid $name -layer M5 -width 0.216 -spacing 0.792 -pitch 2.016 -offset 0.9 -number_of_straps $straps
    add_pdn_stripe -grid $name -layer M6 -width 0.416 -spacing 1.744 -pitch 4.32 -offset 1.0
    add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 1.4 -number_of_straps $m7_straps
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8}
}
sram_grid sram_32x46 {^fakeregfile_32x46$} 2 1
sram_grid sram_64x64 {^fakeregfile_64x64$} 3 2

# Tiles join M6 from their M5 straps. The drop analysis hands a block's
# current to its pins at the block's centre row, so that row lies between
# an M6 strap of each rail; M6 crosses the tile every 4.32 um and M7 every
# 10.8 um, to carry the current up to M8.
proc tile_grid {name pattern domain} {
    set tile_height [microns [[[ord::get_db] findMaster fec_tile] getHeight]]
    set centre_pair [expr {$tile_height / 2 - 0.192}]
    define_pdn_grid -name $name -macro -instances $pattern -voltage_domains $domain
    add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 \
        -offset [expr {$centre_pair - floor($centre_pair / 4.32) * 4.32}]
    add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8}
}
tile_grid tiles {^u_tile[0-3]$} CORE
define_pdn_grid -name switched_tiles -macro -instances {^u_tile[4-7]$} -voltage_domains SWITCHED
add_pdn_connect -grid switched_tiles -layers {M5 M6}

pdngen

# The two domains' grids leave VSS in two pieces. Each VSS strap on M8 is
# carried across the region's edge to its twin on the other side.
set vss [$block findNet VSS]
set m8 [[ord::get_db_tech] findLayer M8]
set west_ends {}
set east_starts {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        set key [$box yMin],[$box yMax]
        if {[$box xMax] < round($switched_left * $dbu)} {
            dict set west_ends $key [$box xMax]
        } else {
            dict set east_starts $key [$box xMin]
        }
    }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set joined 0
dict for {key west} $west_ends {
    if {![dict exists $east_starts $key]} continue
    lassign [split $key ,] y_low y_high
    odb::dbSBox_create $bridge $m8 $west $y_low [dict get $east_starts $key] $y_high STRIPE
    incr joined
}
if {$joined == 0} {
    error "pdn: no VSS strap on M8 reaches both domains"
}
puts "pdn: VSS joined across the switched region's edge by $joined straps on M8"

foreach net {VDD VDD_SW VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        error "pdn: $net is not in one piece"
    }
}

save_stage
