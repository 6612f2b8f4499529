# Functional change on the routed database of wgc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_change_in.odb 5_change_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] eco_common.tcl]
read_routed_parasitics 5_change_in
report_routed_timing change before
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

# Stop at the first step that moves or resizes a cell of the routed database
proc check_held {block before step} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [regexp {fill|decap} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] new_x new_y
        if {[[$inst getMaster] getName] ne $master || $new_x != $x || $new_y != $y} {
            lappend changed "$name ($master at $x $y, now [[$inst getMaster] getName] at $new_x $new_y)"
        }
    }
    if {[llength $changed] > 0} {
        error "change: $step moved or resized [llength $changed] cells of the routed database: [lrange $changed 0 4]"
    }
}

# Legalize the new cells only, clear of the clock wires
# Every cell of the routed database is locked, so that none moves.
set ::clock_keepouts [clock_wire_keepouts $block]
puts "change: [llength $::clock_keepouts] clock wire shapes on Metal1 and Metal2 kept clear of new cells"
legalize_around $block $before $::clock_keepouts
check_held $block $before "legalization"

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
    # The held cells are locked as well, since the repair makes room beside a cell that it sizes up by
    # moving a neighbour, held or not.
    set locked [lock_cells $block $before]

    # Sign-off scales the wire capacitance of the slow corner by 1.12 over the flow's nominal
    # extraction, so the new nets are repaired with a margin.
    set margin $::env(WGC_CHANGE_SLEW_MARGIN)
    repair_design -slew_margin $margin -cap_margin $margin
    check_held $block $before "round $round: electrical repair"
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
    unlock_cells $locked
    check_held $block $before "round $round: timing repair"
    legalize_around $block $before $::clock_keepouts
    check_held $block $before "round $round: legalization"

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
    set rerouted [destroy_wires $block [dict keys $touched]]
    drop_route_markers
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_change_$round.rpt
    puts "change: round $round: [dict size $touched] nets to route, $rerouted of them routed before"
    # The router would rewire clock leaf nets beside the patch, which sign-off's frozen clock tree
    # does not compare, so every clock net keeps its wires.
    route_and_fill "change: round $round" $::env(REPORTS_DIR)/5_change_drc_$round.rpt clock
    check_held $block $before "round $round: routing"
    read_routed_parasitics 6_1_fill
    report_routed_timing change "round $round"
}

estimate_parasitics -placement
report_routed_timing change patched
# A round is repeated while a data pin is over the limit less the margin on the extracted wires too:
# a new gate placed far from its loads read 0.780 ns here where sign-off read 0.862 ns.
proc margin_violations {block round} {
    set pins [data_slew_pins $block $::env(WGC_CHANGE_SLEW_LIMIT) $::env(WGC_CHANGE_SLEW_MARGIN) change]
    puts "change: round $round: $pins data pins over the slew limit less $::env(WGC_CHANGE_SLEW_MARGIN)%"
    return $pins
}
set round 1
repair_and_route $block $before $touched $round
while {([electrical_violations] > 0 || [margin_violations $block $round] > 0) && $round < 3} {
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
report_routed_timing change after
report_tns -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "change: done"
