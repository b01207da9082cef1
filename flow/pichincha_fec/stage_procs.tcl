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

# Each mode is timed from its own constraints alone. Reading one mode over
# another leaves what only the first one sets in place: shift's input delay
# on rst_n (4.5 ns on the reset paths in full mode), full mode's case
# analysis on the BIST selects (the BIST side of every SRAM input mux went
# untimed in shift), and the exceptions of the functional modes on rst_n and
# on the scan ports (no hold repair of rst_n in shift). All of those are
# taken off before the next mode is read. scripts/mode_constraints.tcl shows
# that every mode then reads as it does alone.
proc clear_mode_constants {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_case_analysis [get_pins -of_objects \
        [get_cells {u_bank_*.active* u_codeword_*.active* u_power_control.clamp_closed*}] -filter "direction == output"]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -from [get_ports {rst_n trst_n pwr_sw_good}]
    unset_path_exceptions -from [get_ports {trst_n pwr_sw_good}]
    unset_input_delay -clock core_clk [get_ports rst_n]
}

proc read_test_mode {mode} {
    clear_mode_constants
    read_mode $mode
}

proc read_full_mode {} {
    read_test_mode full
}

# Full and mbist modes differ only in the BIST selects. With the selects left
# free, one view times the functional and the BIST side of every SRAM input
# mux at 1 GHz, so hold repair puts a buffer behind a mux only where the setup
# of both sides allows it. Repaired in mbist mode alone, a chain of hold
# buffers on a bank's write enable took the functional path 31 ps past setup.
# The view is a union of the two modes, which reports never use.
proc read_repair_view {} {
    read_full_mode
    unset_case_analysis [get_pins -of_objects [get_cells {u_bank_*.active* u_codeword_*.active*}] -filter "direction == output"]
}
