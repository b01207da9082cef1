# Open the design for a stage: the previous stage's database, or the netlist for the first

set_thread_count $::env(NUM_CORES)

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}

# Stages that repair hold time the slow and the fast corner together. A
# level whose blocks have a view for each corner names them in
# SLOW_ADDITIONAL_LIBS and FAST_ADDITIONAL_LIBS.
if {[info exists ::env(STAGE_CORNERS)]} {
    define_corners {*}$::env(STAGE_CORNERS)
    foreach corner $::env(STAGE_CORNERS) {
        set extra $::env(ADDITIONAL_LIBS)
        if {[info exists ::env([string toupper $corner]_ADDITIONAL_LIBS)]} {
            set extra $::env([string toupper $corner]_ADDITIONAL_LIBS)
        }
        foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $extra] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

if {![info exists ::env(IN_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# The platform takes clock wires at 51 ohm/um, but the trees run on M4 and M5
# (19 ohm/um). It gives M8 and M9 no resistance, which stops the drop analysis
# of the top's grid, so they take the extraction rules' values.
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# the stage writes its database, and a DEF for the open tools and the checks
proc save_stage {} {
    write_db $::env(OUT_DB)
    write_def [file rootname $::env(OUT_DB)].def
}
