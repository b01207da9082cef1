# Scan swap: each plain flop of the scan clock becomes its scan twin

# OpenROAD's scan_replace fails on ASAP7, and swapMaster refuses a master with
# more pins, so each flop is rebuilt under its own name with the enable on scan_en.
set block [ord::get_db_block]
set db [ord::get_db]

set twin {}
foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    dict set twin $plain $scan
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach register [all_registers -clock [get_clocks $::env(SCAN_CLOCK)] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour] || ![dict exists $twin $base]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set scan_master [$db findMaster [dict get $twin $base]_ASAP7_75t_$flavour]
    set new [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
        [$new findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$new findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left plain"
