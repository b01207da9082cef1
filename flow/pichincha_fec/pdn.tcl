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
# every 21.6 um. M8 and M9 carry only power, 2 um wide (the most the rules allow), each rail every
# 12.5 um, so every fourth strap lies under a row or column of bumps. With
# one 1.6 um strap a rail every 50 um the top dropped 11% at the workload,
# because the upper layers all have about 0.4 ohm a square.
proc upper_straps {grid x} {
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset [lattice_offset $x 5.4 21.6]
    add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 12.5
    add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset [lattice_offset $x 12.5 12.5]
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

# switched domain: no rows, only the straps over tiles 4 to 7
define_pdn_grid -name switched -voltage_domains SWITCHED -pins M9
upper_straps switched $switched_left

# macro grids: SRAMs join the M5 straps from their M4 rails, tiles join M6 from their M5 straps
define_pdn_grid -name sram -macro -cells {^fakeregfile_} -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -name tiles -macro -instances {^u_tile[0-3]$} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}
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
