# Abstract of a block for the level above: LEF, and a timing view of one corner

# A level with hardened blocks of its own names their views at each corner
# (SLOW_, TYPICAL_ and FAST_ADDITIONAL_LIBS), since ADDITIONAL_LIBS holds the
# slow ones only.
set corner_libs [string toupper $::env(VIEW_CORNER)]_ADDITIONAL_LIBS
if {[info exists ::env($corner_libs)]} {
    set ::env(ADDITIONAL_LIBS) $::env($corner_libs)
}

source flow/open.tcl
set base $::env(VIEW_DIR)/$::env(DESIGN_NAME)

proc microns {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .]
}

# Supply pins of a level whose upper layers carry only its grid: the special
# wires of each rail on those layers become the rail's pin, and those layers
# are left open, so that the parent's grid can land on them.
proc supply_pins {path layers} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        set terms [$net getBTerms]
        if {[llength $terms] != 1} {
            error "abstract: supply net [$net getName] has [llength $terms] pins"
        }
        set rects {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} continue
                lappend rects [list [lsearch $layers $layer] [$box yMin] [$box xMin] [$box xMax] [$box yMax] $layer]
            }
        }
        if {![llength $rects]} continue
        set text [list "  PIN [[lindex $terms 0] getName]" "    DIRECTION INOUT ;" \
            "    USE [$net getSigType] ;" "    PORT"]
        set layer ""
        foreach rect [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $rects]]] {
            lassign $rect -> y_low x_low x_high y_high rect_layer
            if {$rect_layer ne $layer} {
                set layer $rect_layer
                lappend text "      LAYER $layer ;"
            }
            lappend text "        RECT  [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high] ;"
        }
        lappend text "    END" "  END [[lindex $terms 0] getName]"
        dict set pins [[lindex $terms 0] getName] $text
    }
    if {![dict size $pins]} {
        error "abstract: no supply wires on $layers"
    }

    # The writer's own pins of these rails go, the new ones stand before the
    # obstructions, and the obstructions keep only the other layers.
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set kept {}
    set skipped_pin ""
    set in_obs 0
    set skipped_layer 0
    set placed 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$skipped_pin ne ""} {
            if {$first eq "END" && [lindex $words 1] eq $skipped_pin} {
                set skipped_pin ""
            }
            continue
        }
        if {$first eq "PIN" && [dict exists $pins [lindex $words 1]]} {
            set skipped_pin [lindex $words 1]
            continue
        }
        if {$first eq "OBS"} {
            foreach name [lsort [dict keys $pins]] {
                lappend kept {*}[dict get $pins $name]
            }
            set placed 1
            set in_obs 1
        } elseif {$in_obs && $first eq "LAYER"} {
            set skipped_layer [expr {[string trimright [lindex $words 1] " ;"] in $layers}]
        } elseif {$in_obs && $first eq "END"} {
            set in_obs 0
            set skipped_layer 0
        }
        if {$skipped_layer} continue
        lappend kept $line
    }
    if {!$placed} {
        error "abstract: $path has no obstructions to put the supply pins ahead of"
    }
    set file [open $path w]
    puts $file [join $kept \n]
    close $file
}

# A level whose views are committed names VIEW_HEADER. It takes the place of
# the writer's own first line, which names the layout tool, so that the built
# view and its committed copy carry the same generator line.
proc set_header {path open close} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[string match "$open generated-by:*" $text]} {
        set text [string range $text [expr {[string first \n $text] + 1}] end]
    }
    set file [open $path w]
    puts -nonewline $file "$open $::env(VIEW_HEADER)$close\n$text"
    close $file
}

# Layers that the block routes on are closed whole, so the top routes over it only above them.
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $base.lef
    if {[info exists ::env(VIEW_SUPPLY_LAYERS)]} {
        supply_pins $base.lef $::env(VIEW_SUPPLY_LAYERS)
    }
    if {[info exists ::env(VIEW_HEADER)]} {
        set_header $base.lef "#" ""
    }
}

# A routed block is timed on its extracted wires through its own tree, with the
# constraints read again so that the port budgets count from the tree.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# One corner a session, since with several loaded every view gets the slow clock-to-output.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) ${base}_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_HEADER)]} {
    set_header ${base}_$::env(VIEW_CORNER).lib "/*" " */"
}
