# Functional change on the routed database of wgc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_change_in.odb 5_change_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed design with the grade, both corners loaded
set ::clock_tree_built 1
source $::env(WGC_MODE_SDC)
set_propagated_clock [all_clocks]

proc read_routed_parasitics {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}

proc report_change_timing {label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "change: %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
        $label $setup $hold $slew $capacitance $fanout]
}

read_routed_parasitics 5_change_in
report_change_timing before
report_tns -digits 3

# Note every cell's master, place and status before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Read the patch
source $::env(WGC_CHANGE_PATCH)
puts "change: patch of [llength $change_cells] cells, [llength $change_nets] nets, [llength $change_moves] pin moves,\
    [llength $change_removed] removed cells"

# Take the fill out, and open the incremental route
remove_fillers
global_route -start_incremental

# Make the new nets and cells
set touched {}
foreach name $change_nets {
    odb::dbNet_create $block $name
}
foreach entry $change_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "change: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "change: no net $net_name for $name/$pin"
        }
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
}

# Move the changed pins onto their new nets
foreach entry $change_moves {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "change: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [$block findNet $net_name]
}

# Remove the cells left driving nothing, and their nets once empty
foreach name $change_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net_name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "change: $emptied nets emptied and removed"

# Put each new cell at the middle of the cells that it connects to
# Cells that connect only to new cells take the place of their neighbours once those are placed.
set unplaced {}
foreach entry $change_cells {
    lappend unplaced [lindex $entry 0]
}
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [lsearch -exact $unplaced [$neighbour getName]] >= 0} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $name
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "change: [llength $unplaced] new cells have no placed neighbour, such as [lindex $unplaced 0]"
}

# Legalize the new cells only
# Every cell of the routed database is locked, so that none moves.
proc legalize_new_cells {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}
legalize_new_cells $block $before

# Repair, legalize and route the patched nets, in rounds until the routed design has no slew,
# capacitance or fanout violation
# The cells of the routed database are held, so that repair buffers and sizes only the new ones.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc repair_and_route {block before touched round} {
    if {$round > 1} {
        remove_fillers
        global_route -start_incremental
    }
    set masters [cell_masters $block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    # Sign-off scales the wire capacitance of the slow corner by 1.12 over the flow's nominal
    # extraction, so the new nets are repaired with a margin.
    set margin $::env(WGC_CHANGE_SLEW_MARGIN)
    repair_design -slew_margin $margin -cap_margin $margin
    set setup_margin $::env(WGC_ECO_SETUP_MARGIN)
    set hold_margin $::env(WGC_ECO_HOLD_MARGIN)
    if {[sta::worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    legalize_new_cells $block $before
    check_placement -verbose

    # Reroute the nets of the cells that this round added or resized
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    set rerouted 0
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "change: round $round: reroute $net_name"
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_change_$round.rpt
    puts "change: round $round: $rerouted nets to reroute"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_change_drc_$round.rpt -droute_end_iter 64 -verbose 1

    # Fill, connect the supplies and judge the round
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set markers 0
    set report [open $::env(REPORTS_DIR)/5_change_drc_$round.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
    puts "change: round $round: $markers routing markers"
    if {$markers > 0} {
        error "change: detailed routing left $markers markers"
    }
    if {![design_is_routed]} {
        error "change: nets left unrouted"
    }
    read_routed_parasitics 6_1_fill
    report_change_timing "round $round"
}

estimate_parasitics -placement
report_change_timing patched
set round 1
repair_and_route $block $before $touched $round
while {[electrical_violations] > 0 && $round < 3} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    incr round
    repair_and_route $block $before {} $round
}
if {[electrical_violations] > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "change: electrical violations remain after $round rounds"
}

# List the cells added, resized, moved and removed, fill aside
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[regexp {fill|decap} $master]} {
        continue
    }
    if {![dict exists $before $name]} {
        puts [format "change: added %s (%s) at %.2f %.2f um" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr added
        continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    if {$old_master ne $master} {
        puts "change: resized $name ($old_master to $master)"
        incr resized
    }
    if {$old_x != $x || $old_y != $y} {
        puts "change: moved $name"
        incr moved
    }
}
set removed 0
dict for {name entry} $before {
    if {![regexp {fill|decap} [lindex $entry 0]] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "change: $added cells added, $resized resized, $moved moved and $removed removed, in $round rounds"
if {$moved > 0 || $resized > 0} {
    error "change: cells of the routed database moved or were resized"
}
report_change_timing after
report_tns -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "change: done"
