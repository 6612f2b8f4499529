# Metal-only change on the routed database of wgc_eco1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_in.odb 5_metal_in.sdc
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
read_routed_parasitics 5_metal_in
report_routed_timing metal before
report_tns -digits 3

# Note every cell's master and place, fill included
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Read the patch, and open the incremental route
source $::env(WGC_METAL_PATCH)
global_route -start_incremental
puts "metal: patch of [llength $metal_connect] spare pins, [llength $metal_nets] new nets, [llength $metal_moves] pin moves,\
    [llength $metal_changed] nets to route"

# Connect a pin to a net, with the cell's and the old net's hold lifted for the move only
proc move_pin {block inst_name pin net_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: no pin $pin on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal: no net $net_name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

# Make the new nets
foreach name $metal_nets {
    odb::dbNet_create $block $name
}

# Take the spares' inputs off their ties and wire them into the patch
foreach entry $metal_connect {
    move_pin $block {*}$entry
}

# Move the changed register inputs onto the patch
foreach entry $metal_moves {
    move_pin $block {*}$entry
}

# Check that no cell was added, removed, moved or resized
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "metal: added $name"
        incr changed_cells
        continue
    }
    lassign [dict get $before $name] master x y
    if {[[$inst getMaster] getName] ne $master || [lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
        puts "metal: moved or resized $name"
        incr changed_cells
    }
}
if {[dict size $before] != [llength [$block getInsts]] || $changed_cells > 0} {
    error "metal: cells changed: $changed_cells, [dict size $before] cells before and [llength [$block getInsts]] after"
}

# Route the changed nets, every other net held
# A changed net's wiring above the routed layers stays as it was, and its new route reaches it.
set top $::env(WGC_METAL_TOP_LAYER)
set kept [upper_wiring $block $metal_changed $top]
set kept_items 0
dict for {name items} $kept {
    incr kept_items [llength $items]
    puts "metal: $name keeps [llength $items] segments and vias above $top"
}
set rerouted [destroy_wires $block $metal_changed]
puts "metal: $rerouted of [llength $metal_changed] changed nets had wires"
set anchored [anchor_upper_wiring $block $kept $top]
drop_route_markers
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt
set drc_report $::env(REPORTS_DIR)/5_metal_drc.rpt
set markers [route_held others $drc_report $top -droute_end_iter 64 -verbose 1]
if {$markers > 0} {
    error "metal: detailed routing left $markers markers"
}
set restored [restore_upper_wiring $block $kept $anchored]
puts "metal: [dict size $kept] changed nets keep $restored of $kept_items segments and vias above $top, joined to their new route"
if {![design_is_routed]} {
    error "metal: nets left unrouted"
}

# Judge the timing and the electrical limits on the extracted wires
read_routed_parasitics 6_1_fill
lassign [report_routed_timing metal after] setup hold electrical
report_tns -digits 3
foreach net_name [lsort [concat $metal_nets]] {
    report_net -digits 3 $net_name
}
if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "metal: $electrical electrical violations, which a metal-only change cannot repair"
}
if {$setup < 0 || $hold < 0} {
    error "metal: timing missed: setup $setup ns, hold $hold ns"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal: done"
