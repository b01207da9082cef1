# Flat timing of pichincha_fec with the tiles as their own netlists, for one mode and one corner

set_thread_count [expr {min($::env(NUM_CORES), 4)}]

set mode   $::env(TIMING_MODE)
set corner $::env(FLAT_CORNER)
set tiles  {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

proc need {path} {
    if {![file isfile $path]} { error "flat timing: missing input $path" }
    return $path
}

# inputs, and the corner's cells
set tile_netlist [need $::env(FLAT_TILE_NETLIST)]
set tile_spef    [need $::env(FLAT_TILE_SPEF)]
set top_netlist  [need $::env(FLAT_TOP_NETLIST)]
set top_spef     [need $::env(FLAT_TOP_SPEF)]
set lib_files    [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]

# views
read_lef [need $::env(TECH_LEF)]
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef [need $lef]
}
foreach lib [concat $lib_files $::env(MACRO_LIBS)] {
    read_liberty [need $lib]
}

# netlists, linked with the tiles as modules
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier pichincha_fec
set block [ord::get_db_block]
foreach tile $tiles {
    if {[$block findModInst $tile] eq "NULL"} { error "flat timing: $tile is not a module of the linked top" }
}

# parasitics
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "flat timing: no annotation count in: $annotation"
}

# constraints
# Until the top has a clock tree its clock nets are ideal: the clock ports get
# no driving cell and the nets no wires, so they reach every pin at once. The
# data inputs keep the constraints' driver. The top's clock pins are then set
# to the mean insertion delay of the tiles' trees, which the top's tree will
# be balanced to, and the constraints are read again with that arrival, so
# that the port budgets count from it as they will after the tree.
set top_tree [expr {$::env(FLAT_TOP_TREE) eq "1"}]
set ::clock_tree_built $top_tree
if {!$top_tree} {
    set ::env(VIEWS_WITHOUT_DRIVERS) 1
}
read_sdc [need $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

set insertion ""
if {!$top_tree} {
    set tile_clock_pins [lmap pin [all_registers -clock_pins] {
        expr {[regexp {^u_tile\d/} [get_full_name $pin]] ? $pin : [continue]}
    }]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $tile_clock_pins]} {incr index 16} {
        with_output_to_variable text [list report_arrival -digits 3 [lindex $tile_clock_pins $index]]
        if {[regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} { error "flat timing: no clock arrival at the tiles' registers" }
    set insertion [format %.1f [expr {$sum / $count}]]

    set top_clock_pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]]] {
        expr {[regexp {^u_tile\d/} [get_full_name $pin]] ? [continue] : $pin}
    }]
    set_clock_latency $insertion $top_clock_pins
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)

    set clock_ports [get_ports {core_clk tck}]
    set data_inputs [lmap port [all_inputs] {
        expr {[lsearch -exact $clock_ports $port] < 0 ? $port : [continue]}
    }]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}

# paths by where they start and end
set tile_regs {}
set top_regs {}
foreach reg [all_registers -cells] {
    if {[regexp {^u_tile\d/} [get_full_name $reg]]} {
        lappend tile_regs $reg
    } else {
        lappend top_regs $reg
    }
}

proc worst {side args} {
    with_output_to_variable text [list report_checks -path_delay $side {*}$args -format end -group_path_count 1]
    set slack ""
    foreach {-> value} [regexp -all -inline {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text] {
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    return [expr {$slack eq "" ? "none" : $slack}]
}

proc total {side} {
    with_output_to_variable text [list report_tns -$side -digits 2]
    if {![regexp {(-?\d+\.\d+)\s*$} $text -> value]} { error "flat timing: no TNS in: $text" }
    return $value
}

set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set report $::env(FLAT_DIR)/${mode}_$corner.rpt
set out [open $report w]
puts $out "flat timing of pichincha_fec, mode $mode, corner $corner"
puts $out "top netlist: $top_netlist"
puts $out "top wires: $top_spef ([expr {$top_tree ? {extracted, clock tree propagated} : {estimated from placement, clock ideal}}])"
puts $out "tile netlist: $tile_netlist, wires $tile_spef at [join $tiles {, }]"
puts $out "nets: [llength [$block getNets]]"
puts $out "unannotated drivers: $unannotated"
puts $out "partially annotated drivers: $partial"
puts $out "registers: [llength $tile_regs] in tiles, [llength $top_regs] in the top"
puts $out "top clock: [expr {$top_tree ? {propagated} : "ideal, at the tiles' mean insertion of $insertion"}]"
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $out "$check worst: [worst $side]"
    puts $out "$check tns: [total $side]"
    puts $out "$check inside tiles: [worst $side -from $tile_regs -to $tile_regs]"
    puts $out "$check tile to top: [worst $side -from $tile_regs -to $top_regs]"
    puts $out "$check top to tile: [worst $side -from $top_regs -to $tile_regs]"
}
foreach side $sides {
    puts $out "\nten worst endpoints, [expr {$side eq "max" ? "setup" : "hold"}]"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end]
    puts $out $text
    puts $out "worst paths across a tile edge, [expr {$side eq "max" ? "setup" : "hold"}]"
    foreach {from to} [list $tile_regs $top_regs $top_regs $tile_regs] {
        with_output_to_variable text [list report_checks -path_delay $side -from $from -to $to -group_path_count 3 -format end]
        puts $out $text
    }
}
puts $out "end of report"
close $out
puts "flat timing: wrote $report"
