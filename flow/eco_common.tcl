# Shared steps of the routed ECOs

source [file join [file dirname [info script]] eco_hold.tcl]
source [file join [file dirname [info script]] route_markers.tcl]

# Time the routed design with the grade, both corners loaded
# The flow has dropped SDC_FILE by now, so the mode SDC comes under a name of its own.
set ::clock_tree_built 1
source $::env(WGC_MODE_SDC)
set_propagated_clock [all_clocks]

# Bring the routed wires into timing
proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}

# Report worst slack and electrical violations on one line
proc report_routed_timing {prefix label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "%s: %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
        $prefix $label $setup $hold $slew $capacitance $fanout]
    return [list $setup $hold [expr {$slew + $capacitance + $fanout}]]
}

# Count the data pins whose slew is over the limit less the margin, and report the worst
# The flow's extraction read 0.793 ns where sign-off read 0.891 ns, on a buf_1 driving 486 um of wire
# into a capture channel, so a routed design is held to a margin under the limit.
proc data_slew_pins {block limit margin prefix} {
    set count 0
    set worst 0.0
    set worst_pin {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew / $limit > $worst} {
                set worst [expr {$slew / $limit}]
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit * (1.0 - $margin / 100.0)} {
                incr count
            }
        }
    }
    puts [format "%s: worst data pin slew %.0f%% of its limit at %s" $prefix [expr {$worst * 100}] $worst_pin]
    return $count
}
# Lock the held cells, and return their statuses to give back
proc lock_cells {block held} {
    set locked {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && [dict exists $held [$inst getName]]} {
            lappend locked [list $inst $status]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# Legalize all but the held cells, clear of the keep-out boxes
# The held cells are locked, so that their routed wires stay where they are. The keep-outs are
# placement blockages for this legalization only.
proc legalize_around {block held {keepouts {}}} {
    set locked [lock_cells $block $held]
    set blockages {}
    foreach box $keepouts {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    unlock_cells $locked
    check_placement -verbose
}

# Take the wires off nets that must be routed again
proc destroy_wires {block net_names} {
    set destroyed 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Route, fill and connect the supplies, and fail on any routing marker or open net
# held names the nets whose wires the router must leave as they are (see eco_hold.tcl).
proc route_and_fill {prefix drc_report {held {}}} {
    route_held $held $drc_report {} -droute_end_iter 64 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set markers [route_markers $drc_report]
    puts "$prefix: $markers routing markers"
    if {$markers > 0} {
        error "$prefix: detailed routing left $markers markers"
    }
    if {![design_is_routed]} {
        error "$prefix: nets left unrouted"
    }
}
