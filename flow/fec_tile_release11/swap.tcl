# fec_tile release 1.1: the threshold swaps of the vt stage, on the routed database

source flow/open.tcl

proc swap_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        error "swap: no instance $name or cell $master"
    }
    $inst swapMaster $cell
}

source [file rootname $::env(IN_DB)]_swaps.tcl
save_stage
