# Helpers of the top's stages from the clock tree on

# Repairs put a new buffer into the group of the cell that it buffers, and
# legalization then pulls it into that group's region, far from its loads.
# Only the cells that the floorplan grouped stay in the groups.

set grouped {}
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        dict set grouped $inst 1
    }
}

proc release_groups {} {
    global grouped
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {![dict exists $grouped $inst]} {
                $group removeInst $inst
            }
        }
    }
}

# Shift mode times rst_n as a scan input, and reading the full mode over it
# leaves that input delay behind, which puts 4.5 ns on the reset paths. It is
# removed on the way back.
proc read_full_mode {} {
    read_mode full
    unset_input_delay -clock core_clk [get_ports rst_n]
}

# Reading one mode over another leaves the first one's case analysis in
# place. Shift sets nothing on the BIST selects, so after full mode it kept
# them at 1, and the BIST side of every SRAM input mux went untimed. The
# constants of every mode are taken off before the next mode is read, and
# so are the exceptions on the scan ports that only the other modes have.
proc clear_mode_constants {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins -of_objects \
        [get_cells {u_bank_*.active* u_codeword_*.active* u_power_control.clamp_closed*}] -filter "direction == output"]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
}

proc read_test_mode {mode} {
    clear_mode_constants
    read_mode $mode
}
