# Capture paths of the memories

source [file join [file dirname [info script]] cell_kinds.tcl]

# Find the place of an instance pin or a port, in microns
proc capture_pin_place {block name} {
    set object [$block findITerm $name]
    if {$object eq "NULL"} {
        set object [$block findBTerm $name]
    }
    if {$object eq "NULL"} {
        error "no pin or port $name"
    }
    set box [$object getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Report, for each memory, the worst setup path from its capture flip-flops to a register's D pin at a corner:
# its slack, its ends, their distance and the wire of its nets, each net counted by its bounding box.
# The far ends of the bank channels have the longest way to the query logic at the inner corner.
proc report_capture_paths {corner} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst {}

    # End at the functional data pins, not at scan data pins or ports
    set data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set flops {}
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[[$load getMTerm] getName] eq "D"} {
                        lappend flops [$inst getName]
                    } elseif {[cell_kind [$inst getMaster]] eq "buffer"} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend nets [$output getNet]
                            }
                        }
                    }
                }
            }
        }
        if {![llength $flops]} continue
        set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack \
            -from [get_cells [lsort -unique $flops]] -to $data_pins]
        if {![llength $paths]} {
            error "no path from the capture flip-flops of [$macro getName] at $corner"
        }
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]

        # Add up the nets along the path by their bounding boxes
        # The path's pins run from its end back to its start and on into the clock tree.
        set wire 0
        set counted {}
        foreach pin [[$path path] pins] {
            if {[get_full_name $pin] eq [get_full_name $start]} break
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[dict exists $counted [$net getName]]} continue
            dict set counted [$net getName] 1
            set box [$net getTermBBox]
            incr wire [expr {[$box dx] + [$box dy]}]
        }
        lassign [capture_pin_place $block [get_full_name $start]] ax ay
        lassign [capture_pin_place $block [get_full_name $end]] bx by
        set slack [get_property $path slack]
        puts [format "capture_paths: %s %s slack %7.3f ns, %s (%.0f, %.0f) -> %s (%.0f, %.0f), %.0f um apart, %.0f um of wire in %d nets" \
            $corner [$macro getName] $slack [get_full_name $start] $ax $ay [get_full_name $end] $bx $by \
            [expr {abs($ax - $bx) + abs($ay - $by)}] [expr {double($wire) / $dbu}] [dict size $counted]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [$macro getName]]
        }
    }
    if {[llength $worst]} {
        puts [format "capture_paths: %s worst slack from capture flip-flops %.3f ns, behind %s" $corner {*}$worst]
    }
}
