# pichincha_fec release 1.1: the released top's final database, with the
# release 1.1 tile's views, written, extracted and reported as in release 1.0.
# Nothing in the layout is changed: the tile's LEF keeps its pins and outline.

set ::env(IN_DB) $::env(ECO_BASE_DB)
source flow/pichincha_fec/finish.tcl
