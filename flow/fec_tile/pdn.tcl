# fec_tile power grid: rails on M1 and M2, straps on M5 as the block's pins

source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# A VDD and VSS pair every 4.32 um (90 M5 tracks) takes 7% of M5, the tile's
# top signal layer, and keeps the rail drop far below the tile's 0.4% share.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        error "pdn: $net is not in one piece"
    }
}

save_stage
