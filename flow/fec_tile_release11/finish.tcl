# fec_tile release 1.1 final database, extraction, reports and netlist, as in release 1.0

source flow/fec_tile/finish.tcl
