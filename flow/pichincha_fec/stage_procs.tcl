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
